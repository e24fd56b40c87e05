// Settings copy

module top_settings_copy
  import dsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_edge,

  input  logic        copy_request,
  input  logic        request_aborted,
  input  logic        frame_active,
  input  logic [31:0] copy_word,
  output logic [5:0]  copy_index,
  output logic        copy_begin,
  output logic        copy_sending,
  output logic        copy_sent,

  input  logic        dsi_te,

  output logic        config_valid,
  output logic [7:0]  config_addr,
  output logic [31:0] config_data
);

  localparam logic [5:0] LAST_INDEX = 6'(CFG_BPP);

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT_TE
  } state_t;

  state_t      state;
  logic        te_sample;
  logic        te_last;
  logic        te_rise;
  logic        send_word;
  logic        send_start;
  logic        send_done;
  logic [7:0]  bus_next_addr;
  logic [31:0] bus_next_data;
  logic        bus_enable;
  logic        bus_clk;

  // sample the tearing effect input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      te_sample <= 1'b0;
      te_last <= 1'b0;
    end else begin
      te_sample <= dsi_te;
      te_last <= te_sample;
    end
  end

  assign te_rise = te_sample && !te_last;

  // step through the words, then wait for the tearing effect
  assign send_word = (state == SEND);
  assign send_start = (state == WAIT_TE) && te_rise;
  assign copy_begin = send_word && (copy_index == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      copy_index <= 6'd0;
    end else begin
      case (state)
        IDLE: begin
          copy_index <= 6'd0;
          if (copy_request && !request_aborted && !frame_active) begin
            state <= SEND;
          end
        end
        SEND: begin
          copy_index <= copy_index + 6'd1;
          if (copy_index == LAST_INDEX) begin
            state <= WAIT_TE;
          end
        end
        WAIT_TE: begin
          if (te_rise) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Keep send_done until the register block has dropped its request. Both
  // flags it reads change only on clk edges that are not reg_clk edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_done <= 1'b0;
    end else if (send_word && (copy_index == LAST_INDEX)) begin
      send_done <= 1'b1;
    end else if (!copy_request) begin
      send_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_sending <= 1'b0;
      copy_sent <= 1'b0;
    end else if (!reg_edge) begin
      copy_sending <= send_word;
      copy_sent <= send_done;
    end
  end

  // drive the configuration bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= send_word || send_start;
    end
  end

  // gate the bus word
  always_comb begin
    bus_next_addr = config_addr;
    bus_next_data = config_data;
    if (send_word) begin
      bus_next_addr = {2'b00, copy_index};
      bus_next_data = copy_word;
    end else if (send_start) begin
      bus_next_addr = CFG_START;
      bus_next_data = 32'd0;
    end
  end

  assign bus_enable = send_word || send_start;

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_enable),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    config_addr <= bus_next_addr;
    config_data <= bus_next_data;
  end

  // Skip the first eight edges: a random start state is unreachable until the reset arrives.
  // check that a closed gate never stops a write
  assert property (@(posedge clk) $past(1'b1, 8) && !bus_enable |-> {bus_next_addr, bus_next_data} === {config_addr, config_data});

endmodule
