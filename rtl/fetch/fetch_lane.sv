// Lane unpacker

module fetch_lane
  import dsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         second_present,
  input  logic [7:0]   first_row,
  input  logic [2:0]   first_column,
  input  logic [7:0]   second_row,
  input  logic [2:0]   second_column,
  output logic         lane_free,

  output logic [1:0]   room,
  input  logic [1:0]   grant,
  input  logic [1:0]   ring_return,
  input  logic [119:0] return_data,

  output logic         pixel_valid,
  input  logic         pixel_ready,
  output logic [31:0]  pixel_data
);

  localparam int SLICE_WORDS = SLICE_WIDTH * SLICE_HEIGHT / 4;

  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    SECOND,
    PIXELS,
    LAST
  } state_t;

  state_t        state;
  logic          present;
  logic          turn;
  logic [1:0]    pixel;
  logic [10:0]   words;

  logic [119:0]  entry_data [2][2];
  logic [1:0]    head;
  logic [1:0][1:0] count;
  logic [1:0][1:0] reserved;

  logic          advance;
  logic          available;
  logic [31:0]   next_word;
  logic          step;
  logic          word_done;
  logic          turn_done;
  logic [1:0]    pop;
  logic [29:0]   pixel_value;

  // Build the next stream word
  assign pixel_value = entry_data[turn][head[turn]][30*pixel +: 30];

  always_comb begin
    available = 1'b0;
    next_word = {TAG_PIXEL, pixel_value};
    case (state)
      FIRST: begin
        available = 1'b1;
        next_word = {TAG_DESCRIPTOR, 1'b1, 1'b0, first_row, 1'b0, first_column, 16'h0000};
      end
      SECOND: begin
        available = 1'b1;
        next_word = {TAG_DESCRIPTOR, present, 1'b0, second_row, 1'b0, second_column, 16'h0000};
      end
      PIXELS: begin
        available = (count[turn] != 2'd0);
      end
      default: ;
    endcase
  end

  // Load the output register
  assign advance = !pixel_valid || pixel_ready;
  assign step = advance && available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else if (advance) begin
      pixel_valid <= available;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      pixel_data <= next_word;
    end
  end

  // Step through the pair
  assign turn_done = !present || turn;
  assign word_done = (pixel == 2'd3);
  assign pop[0] = step && (state == PIXELS) && word_done && !turn;
  assign pop[1] = step && (state == PIXELS) && word_done && turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      lane_free <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= FIRST;
            lane_free <= 1'b0;
          end
        end
        FIRST: begin
          if (step) begin
            state <= SECOND;
          end
        end
        SECOND: begin
          if (step) begin
            state <= PIXELS;
          end
        end
        PIXELS: begin
          if (step && word_done && turn_done && (words == 11'(SLICE_WORDS - 1))) begin
            state <= LAST;
          end
        end
        LAST: begin
          if (advance) begin
            state <= IDLE;
            lane_free <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      turn <= 1'b0;
      pixel <= 2'd0;
      words <= 11'd0;
    end else if (step && (state == PIXELS)) begin
      turn <= !turn_done;
      if (turn_done) begin
        pixel <= pixel + 2'd1;
        if (word_done) begin
          words <= words + 11'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      present <= second_present;
    end
  end

  // Buffer two words of each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'b00;
      count <= '0;
      reserved <= '0;
    end else begin
      for (int slice = 0; slice < 2; slice++) begin
        count[slice] <= count[slice] + 2'(ring_return[slice]) - 2'(pop[slice]);
        reserved[slice] <= reserved[slice] + 2'(grant[slice]) - 2'(pop[slice]);
        if (pop[slice]) begin
          head[slice] <= !head[slice];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 2; slice++) begin
      if (ring_return[slice]) begin
        entry_data[slice][head[slice] ^ count[slice][0]] <= return_data;
      end
    end
  end

  assign room[0] = (reserved[0] != 2'd2) && (state != IDLE);
  assign room[1] = (reserved[1] != 2'd2) && (state != IDLE);

endmodule
