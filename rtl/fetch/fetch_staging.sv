// Staging store control

module fetch_staging
  import dsc_pkg::*;
(
  input  logic              clk,
  input  logic              free_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              handout,
  input  logic [1:0]        handout_lane,

  input  logic              beat_valid,
  input  logic [2:0]        beat_ring,
  input  logic [119:0]      beat_data,
  input  logic              read_ready,
  output logic              queue_space,

  output logic [7:0][6:0]   ring_read_pointer,
  input  logic [7:0]        ring_room,
  output logic [7:0]        ring_grant,
  output logic [7:0]        ring_return,
  output logic [119:0]      return_data,

  output logic [1:0]        bank_request,
  output logic [1:0]        bank_write,
  output logic [1:0][7:0]   bank_address,
  output logic [127:0]      bank_write_data,
  input  logic [1:0][127:0] bank_read_data,

  output logic              busy
);

  logic              write_bank;

  logic [7:0][6:0]   written_pointer;
  logic [7:0][6:0]   read_pointer;

  logic [119:0]      entry_data [2];
  logic [2:0]        entry_ring [2];
  logic              queue_head;
  logic [1:0]        queue_count;
  logic [1:0]        queue_count_next;
  logic [2:0]        head_ring;
  logic              queue_write;
  logic              direct_write;
  logic              write_enable;
  logic [2:0]        write_ring;
  logic [119:0]      write_data;
  logic [7:0]        write_address;
  logic              enqueue;
  logic              tail;
  logic [2:0]        next_head_ring;
  logic              next_head_bank;
  logic              next_head_writes;

  logic [7:0]        ring_ready;
  logic [3:0]        lane_ready;
  logic [1:0]        lane_pointer;
  logic              read_enable;
  logic [1:0]        read_lane;
  logic [2:0]        read_ring;
  logic [7:0]        read_address;

  logic              request_valid;
  logic [7:0]        request_address;
  logic [2:0]        request_ring;
  logic              return_valid_1;
  logic [2:0]        return_ring_1;
  logic              return_bank_1;
  logic              return_valid_2;
  logic [2:0]        return_ring_2;
  logic              return_bank_2;

  logic [7:0]        ring_held;

  // Alternate the banks
  // Bank 0 is written in even cycles and read in odd ones, bank 1 the reverse. The phase runs on
  // the ungated clock, so that a sleep of the partition never shifts it.
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
    end else begin
      write_bank <= !write_bank;
    end
  end

  // Choose the write
  // The queue is in order, so the word it writes is always the ring's next one.
  assign head_ring = entry_ring[queue_head];
  assign queue_write = (queue_count != 2'd0) && (written_pointer[head_ring][0] == write_bank);
  assign direct_write = beat_valid && (queue_count == 2'd0) && (written_pointer[beat_ring][0] == write_bank);
  assign write_enable = queue_write || direct_write;
  assign write_ring = queue_write ? head_ring : beat_ring;
  assign write_data = queue_write ? entry_data[queue_head] : beat_data;
  assign write_address = {write_ring, written_pointer[write_ring][5:1]};
  assign enqueue = beat_valid && !direct_write;
  assign tail = queue_head ^ queue_count[0];
  assign queue_count_next = queue_count + 2'(enqueue) - 2'(queue_write);

  // Hold beats that arrive in the other bank's turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
      if (queue_write) begin
        queue_head <= !queue_head;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         slot_enable;
    logic         slot_clk;
    logic [119:0] slot_data;
    logic [2:0]   slot_ring;
    logic [119:0] slot_data_next;
    logic [2:0]   slot_ring_next;

    assign slot_enable = enqueue && (tail == 1'(entry));
    assign slot_data_next = slot_enable ? beat_data : slot_data;
    assign slot_ring_next = slot_enable ? beat_ring : slot_ring;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= slot_data_next;
      slot_ring <= slot_ring_next;
    end

    assign entry_data[entry] = slot_data;
    assign entry_ring[entry] = slot_ring;

    // Skip the first eight edges: a random start state is unreachable until the reset arrives.
    // Check that a closed gate never stops a write
    assert property (@(posedge clk) $past(1'b1, 8) && !slot_enable |-> {slot_data_next, slot_ring_next} === {slot_data, slot_ring});
  end

  // Predict room for the beat after next
  // Ready is a flop, so keep room for a beat in each of the next two cycles. Count a head
  // whose bank comes up next cycle as leaving, which keeps a stream one cycle out of phase at full rate.
  always_comb begin
    if (queue_write) begin
      next_head_ring = (queue_count == 2'd2) ? entry_ring[!queue_head] : beat_ring;
    end else begin
      next_head_ring = (queue_count != 2'd0) ? head_ring : beat_ring;
    end
  end

  assign next_head_bank = written_pointer[next_head_ring][0] ^ (write_enable && (write_ring == next_head_ring));
  assign next_head_writes = (queue_count_next != 2'd0) && (next_head_bank != write_bank);

  always_comb begin
    case (queue_count_next)
      2'd0: queue_space = 1'b1;
      2'd1: queue_space = !read_ready || next_head_writes;
      2'd2: queue_space = !read_ready && next_head_writes;
      default: queue_space = 1'b0;
    endcase
  end

  // Advance the ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int ring = 0; ring < 8; ring++) begin
        if (handout && (2'(ring / 2) == handout_lane)) begin
          written_pointer[ring] <= 7'd0;
          read_pointer[ring] <= 7'd0;
        end else begin
          if (write_enable && (write_ring == 3'(ring))) begin
            written_pointer[ring] <= written_pointer[ring] + 7'd1;
          end
          if (read_enable && (read_ring == 3'(ring))) begin
            read_pointer[ring] <= read_pointer[ring] + 7'd1;
          end
        end
      end
    end
  end

  assign ring_read_pointer = read_pointer;

  // Pick a lane to read in the next cycle
  // The request is registered in front of the banks, so it looks for words in the bank
  // that is written now and read next.
  always_comb begin
    for (int ring = 0; ring < 8; ring++) begin
      ring_ready[ring] = ring_room[ring]
                         && (written_pointer[ring] != read_pointer[ring])
                         && (read_pointer[ring][0] == write_bank);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ready[lane] = ring_ready[2*lane] || ring_ready[2*lane+1];
    end
  end

  always_comb begin
    read_enable = 1'b0;
    read_lane = lane_pointer;
    for (int step = LANES - 1; step >= 0; step--) begin
      if (lane_ready[2'(lane_pointer + 2'(step))]) begin
        read_enable = 1'b1;
        read_lane = 2'(lane_pointer + 2'(step));
      end
    end
  end

  assign read_ring = {read_lane, !ring_ready[{read_lane, 1'b0}]};
  assign read_address = {read_ring, read_pointer[read_ring][5:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pointer <= 2'd0;
    end else if (read_enable) begin
      lane_pointer <= read_lane + 2'd1;
    end
  end

  always_comb begin
    ring_grant = 8'h00;
    ring_grant[read_ring] = read_enable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= read_address;
    request_ring <= read_ring;
  end

  // Drive the banks
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_bank == 1'(bank)) begin
        bank_request[bank] = write_enable;
        bank_write[bank] = 1'b1;
        bank_address[bank] = write_address;
      end else begin
        bank_request[bank] = request_valid;
        bank_write[bank] = 1'b0;
        bank_address[bank] = request_address;
      end
    end
  end

  always_comb begin
    bank_write_data = 128'd0;
    for (int pixel = 0; pixel < 4; pixel++) begin
      bank_write_data[32*pixel +: 30] = write_data[30*pixel +: 30];
    end
  end

  // Return read data two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_1 <= 1'b0;
      return_valid_2 <= 1'b0;
    end else begin
      return_valid_1 <= request_valid;
      return_valid_2 <= return_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    return_ring_1 <= request_ring;
    return_ring_2 <= return_ring_1;
  end

  // Follow the bank phase on the ungated clock
  always_ff @(posedge free_clk) begin
    return_bank_1 <= !write_bank;
    return_bank_2 <= return_bank_1;
  end

  always_comb begin
    ring_return = 8'h00;
    ring_return[return_ring_2] = return_valid_2;
    for (int pixel = 0; pixel < 4; pixel++) begin
      return_data[30*pixel +: 30] = bank_read_data[return_bank_2][32*pixel +: 30];
    end
  end

  // Report activity to the partition gate
  always_comb begin
    for (int ring = 0; ring < 8; ring++) begin
      ring_held[ring] = (written_pointer[ring] != read_pointer[ring]);
    end
  end

  assign busy = (ring_held != 8'h00)
                || (queue_count != 2'd0)
                || request_valid
                || return_valid_1
                || return_valid_2;

endmodule
