// Rate buffer drain

module enc_drain
  import dsc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [4:0]               bits_per_pixel,
  input  logic [9:0]               chunk_bytes,
  input  logic [6:0]               chunk_words,

  input  logic [SLICES-1:0]        line_ready,
  input  logic [SLICES-1:0][21:0]  line_entry,
  output logic [SLICES-1:0]        line_pop,

  input  logic [SLICES-1:0]        buffer_busy,
  output logic [SLICES-1:0]        buffer_read,
  output logic [SLICES-1:0][8:0]   buffer_address,
  input  logic [SLICES-1:0][127:0] buffer_rdata,

  output logic                     drain_valid,
  input  logic                     drain_ready,
  output logic [63:0]              drain_data,
  output logic                     drain_last,

  output logic                     active
);

  localparam int DEPTH = 6;
  localparam logic [2:0] LAST_INDEX = 3'(DEPTH - 1);

  logic                   busy;
  logic                   current;
  logic                   served;
  logic [6:0]             queued;
  logic [5:0]             reads_left;
  logic                   read_sent;
  logic                   read_landed;
  logic                   choice;
  logic                   start;
  logic [21:0]            entry;
  logic [63:0]            header;
  logic                   current_busy;
  logic [127:0]           landed;
  logic [3:0]             committed;
  logic                   room_one;
  logic                   room_two;
  logic                   read_issue;
  logic                   zero_fill;
  logic                   push_first;
  logic                   push_second;
  logic [63:0]            first_word;
  logic                   first_last;
  logic                   second_last;
  logic [6:0]             queued_next;

  logic [DEPTH-1:0][64:0] slot;
  logic [DEPTH-1:0][64:0] slot_next;
  logic                   slot_clk;
  logic [2:0]             head;
  logic [2:0]             tail;
  logic [2:0]             tail_next;
  logic [2:0]             head_next;
  logic [3:0]             count;
  logic                   moved;
  logic                   load;
  logic                   available;
  logic [2:0]             out_index;
  logic [64:0]            out_slot;

  function automatic logic [2:0] advance(input logic [2:0] index);
    advance = (index == LAST_INDEX) ? 3'd0 : index + 3'd1;
  endfunction

  // Count queue words, including those still being read
  // The committed count drops a taken word one cycle late, so the room tests allow for it.
  assign room_one = (committed < 4'(DEPTH)) | (moved & (committed == 4'(DEPTH)));
  assign room_two = (committed < 4'(DEPTH - 1)) | (moved & (committed == 4'(DEPTH - 1)));

  // Alternate between the slices when both have a line
  assign choice = (SLICES > 1) & line_ready[SLICES-1] & (!line_ready[0] | !served);

  always_comb begin
    entry = line_entry[0];
    current_busy = buffer_busy[0];
    landed = buffer_rdata[0];
    for (int s = 1; s < SLICES; s++) begin
      if (choice == s[0]) begin
        entry = line_entry[s];
      end
      if (current == s[0]) begin
        current_busy = buffer_busy[s];
        landed = buffer_rdata[s];
      end
    end
  end

  assign start = !busy & (|line_ready) & room_one;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      line_pop[s] = start & (choice == s[0]);
    end
  end

  // Packet header
  assign header = {PACKET_MARKER, entry[15:8], entry[7:4], entry[3:0], 3'b000, bits_per_pixel, 16'h0000, 6'd0, chunk_bytes};

  // Read the stored words when the packer leaves the port free
  assign read_issue = busy & (reads_left != 6'd0) & !current_busy & room_two;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      buffer_read[s] = read_issue & (current == s[0]);
    end
  end

  // Complete the chunk with zero words
  assign zero_fill = busy & (reads_left == 6'd0) & !read_sent & !read_landed & room_one;

  // Queue the header, the halves of a landed word or a zero word
  // Drop the lower half when a chunk of an odd word count (8 to 10 bits per pixel) ends on an upper half.
  always_comb begin
    push_first = 1'b0;
    push_second = 1'b0;
    first_word = 64'd0;
    first_last = 1'b0;
    second_last = 1'b0;
    if (start) begin
      push_first = 1'b1;
      first_word = header;
    end else if (read_landed) begin
      push_first = 1'b1;
      first_word = landed[127:64];
      first_last = (queued + 7'd1 == chunk_words);
      push_second = !first_last;
      second_last = (queued + 7'd2 == chunk_words);
    end else if (zero_fill) begin
      push_first = 1'b1;
      first_last = (queued + 7'd1 == chunk_words);
    end
  end

  assign queued_next = queued + {6'd0, push_first} + {6'd0, push_second};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      current <= 1'b0;
      served <= 1'b0;
      queued <= 7'd0;
      reads_left <= 6'd0;
      read_sent <= 1'b0;
      read_landed <= 1'b0;
      buffer_address <= '0;
    end else begin
      read_sent <= read_issue;
      read_landed <= read_sent;
      if (start) begin
        busy <= 1'b1;
        current <= choice;
        served <= choice;
        queued <= 7'd0;
        reads_left <= entry[21:16];
      end else begin
        if (first_last || second_last) begin
          busy <= 1'b0;
        end
        queued <= queued_next;
        if (read_issue) begin
          reads_left <= reads_left - 6'd1;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (buffer_read[s]) begin
          buffer_address[s] <= buffer_address[s] + 9'd1;
        end
      end
    end
  end

  // Word queue
  assign tail_next = push_second ? advance(advance(tail)) : (push_first ? advance(tail) : tail);
  assign head_next = moved ? advance(head) : head;

  // Write the slots on a clock of their own, which runs only for a push
  // A second push comes only with a first, so the first alone opens the gate.
  always_comb begin
    slot_next = slot;
    if (push_first) begin
      slot_next[tail] = {first_last, first_word};
    end
    if (push_second) begin
      slot_next[advance(tail)] = {second_last, landed[63:0]};
    end
  end

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (push_first),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot <= slot_next;
  end

  // Check that a closed gate never stops a write
  // Skip the first eight edges, whose state is arbitrary until the reset has passed the synchronizer.
  assert property (@(posedge clk) $past(1'b1, 8) && !push_first |-> slot_next === slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
      committed <= 4'd0;
    end else begin
      committed <= committed + {3'b000, start | zero_fill} + {2'b00, read_issue, 1'b0} - {3'b000, moved} - {3'b000, read_landed & !push_second};
      head <= head_next;
      tail <= tail_next;
      count <= count + {3'b000, push_first} + {3'b000, push_second} - {3'b000, moved};
    end
  end

  // Output register
  // drain_ready reaches only the load enable and the flop that marks a taken word,
  // so the queue lets a taken word go one cycle later and the register reads past it.
  assign load = drain_ready | !drain_valid;
  assign available = (count != {3'b000, moved});
  assign out_index = head_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      moved <= 1'b0;
    end else begin
      if (load) begin
        drain_valid <= available;
      end
      moved <= load & available;
    end
  end

  always_comb begin
    out_slot = slot[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (out_index == 3'(i)) begin
        out_slot = slot[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      drain_data <= out_slot[63:0];
      drain_last <= out_slot[64];
    end
  end

  // Report a chunk or a word in flight
  assign active = busy | read_sent | read_landed | moved | drain_valid | (count != 4'd0) | (committed != 4'd0);

endmodule
