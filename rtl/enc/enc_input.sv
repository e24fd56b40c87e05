// Pixel input and slot issue

module enc_input
  import dsc_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   pixel_valid,
  output logic                   pixel_ready,
  input  logic [31:0]            pixel_data,

  input  logic                   throttle,

  output logic [SLICES-1:0]      line_read,
  output logic [SLICES-1:0][7:0] line_read_address,

  output logic                   issue_valid,
  output logic                   issue_slice,
  output logic [8:0]             issue_x,
  output logic [1:0]             issue_phase,
  output logic [3:0]             issue_line,
  output logic [29:0]            issue_rgb,

  output logic [SLICES-1:0][7:0] slice_row,
  output logic [SLICES-1:0][3:0] slice_column,

  output logic                   word_waiting,
  output logic                   line_open
);

  localparam logic [8:0] LAST_COLUMN = 9'(SLICE_WIDTH - 1);

  logic [31:0]            head;
  logic                   head_valid;
  logic [31:0]            spare;
  logic                   spare_valid;
  logic                   spare_valid_next;
  logic                   accept;
  logic                   take;
  logic                   head_free;
  logic                   head_descriptor;
  logic                   take_descriptor;
  logic                   take_pixel;
  logic                   slot;
  logic                   next_slice;
  logic                   second_descriptor;
  logic                   second_present;
  logic [SLICES-1:0][8:0] column_count;
  logic [SLICES-1:0][1:0] phase_count;
  logic [SLICES-1:0][3:0] line_count;
  logic [8:0]             current_x;
  logic [1:0]             current_phase;
  logic [3:0]             current_line;
  logic                   position_enable;
  logic                   position_clk;
  logic [SLICES-1:0][7:0] slice_row_next;
  logic [SLICES-1:0][3:0] slice_column_next;

  // Hold a word in the head register, and one more in a spare after ready falls
  // The data flops load on enables from flops only, so pixel_valid reaches just the two valid flops.
  // These registers and the slot flop run on the free-running clock, so that a word offered while
  // the partition gate is closed is taken as before and wakes the partition a cycle later.
  assign accept = pixel_valid & pixel_ready;
  assign take = take_descriptor | take_pixel;
  assign head_free = !head_valid | take;
  assign spare_valid_next = spare_valid ? !head_free : (accept & !head_free);

  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= spare_valid ? spare : pixel_data;
    end
    if (!spare_valid) begin
      spare <= pixel_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      pixel_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | accept;
      end
      spare_valid <= spare_valid_next;
      pixel_ready <= !spare_valid_next;
    end
  end

  assign head_descriptor = (head[31:30] == TAG_DESCRIPTOR);

  // Issue a pixel only in its slice's slot
  assign take_descriptor = head_valid & head_descriptor;
  assign take_pixel = head_valid & !head_descriptor & (slot == next_slice) & !throttle;

  always_comb begin
    current_x = column_count[0];
    current_phase = phase_count[0];
    current_line = line_count[0];
    for (int s = 1; s < SLICES; s++) begin
      if (next_slice == s[0]) begin
        current_x = column_count[s];
        current_phase = phase_count[s];
        current_line = line_count[s];
      end
    end
  end

  // Read the line above at each even pixel
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      line_read[s] = take_pixel & (next_slice == s[0]) & !column_count[s][0] & (line_count[s] != 4'd0);
      line_read_address[s] = column_count[s][8:1];
    end
  end

  // Step through descriptors and slice positions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= !slot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      next_slice <= 1'b0;
      second_descriptor <= 1'b0;
      second_present <= 1'b0;
      column_count <= '0;
      phase_count <= '0;
      line_count <= '0;
    end else begin
      if (take_descriptor) begin
        second_descriptor <= !second_descriptor;
        next_slice <= 1'b0;
        if (second_descriptor) begin
          second_present <= (SLICES > 1) & head[29];
        end
        for (int s = 0; s < SLICES; s++) begin
          if (second_descriptor == s[0]) begin
            column_count[s] <= 9'd0;
            phase_count[s] <= 2'd0;
            line_count[s] <= 4'd0;
          end
        end
      end
      if (take_pixel) begin
        next_slice <= second_present & !next_slice;
        for (int s = 0; s < SLICES; s++) begin
          if (next_slice == s[0]) begin
            column_count[s] <= (column_count[s] == LAST_COLUMN) ? 9'd0 : column_count[s] + 9'd1;
            phase_count[s] <= (phase_count[s] == 2'd2) ? 2'd0 : phase_count[s] + 2'd1;
            line_count[s] <= line_count[s] + {3'b000, column_count[s] == LAST_COLUMN};
          end
        end
      end
    end
  end

  // Keep each slice's row and column for its packet headers
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_row_next[s] = slice_row[s];
      slice_column_next[s] = slice_column[s];
      if (take_descriptor && (second_descriptor == s[0])) begin
        slice_row_next[s] = head[27:20];
        slice_column_next[s] = head[19:16];
      end
    end
  end

  assign position_enable = take_descriptor;

  clock_gate u_position_gate (
    .clk         (core_clk),
    .enable      (position_enable),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    slice_row <= slice_row_next;
    slice_column <= slice_column_next;
  end

  // Check that a closed gate never stops a write
  // Skip the first eight edges, whose state is arbitrary until the reset has passed the synchronizer.
  assert property (@(posedge core_clk) $past(1'b1, 8) && !position_enable |-> {slice_row_next, slice_column_next} === {slice_row, slice_column});

  // Issued pixel
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= take_pixel;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_slice <= next_slice;
    issue_x <= current_x;
    issue_phase <= current_phase;
    issue_line <= current_line;
    issue_rgb <= head[29:0];
  end

  // Report a word held, and a slice in mid-line
  assign word_waiting = head_valid | spare_valid;

  always_comb begin
    line_open = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      line_open = line_open | (column_count[s] != 9'd0);
    end
  end

endmodule
