// DSI stream sink and packet checker

module dsi_sink (
  input  logic        clk,
  input  logic        checks_on,
  input  logic        tvalid,
  output logic        tready,
  input  logic [63:0] tdata,
  input  logic        tlast
);

  import bench_pkg::*;

  localparam int MAX_SLICES = 64;
  localparam int RECORD_WORDS = 70;
  localparam int GRID = 255 * 8;

  // back-pressure
  int ready_percent = 100;
  int stall_period = 0;
  int stall_length = 0;

  // expected frame
  logic [63:0] expected [MAX_SLICES * 16 * RECORD_WORDS];
  logic [15:0] slice_index [GRID];
  int record [MAX_SLICES];
  string frame_name = "";
  int bpp = 8;
  int touched = 0;
  bit armed = 1'b0;
  int next_line [MAX_SLICES];
  longint last_word [MAX_SLICES];
  int packets = 0;
  int words_taken = 0;
  longint word_cycles [$];

  // packet being received
  logic [63:0] packet [RECORD_WORDS + 8];
  longint packet_cycle [RECORD_WORDS + 8];
  int packet_words = 0;
  longint cycle = 0;

  // core reset handling
  bit aborting = 1'b0;
  longint abort_cycle = 0;
  longint armed_cycle = 0;
  int cut_packets = 0;
  int cut_words = 0;
  logic [63:0] cut_header = '0;

  // Hold dsi_tready low once the port offers a chosen word, given as the words of its packet still to
  // leave. A negative hold_after turns the hold off.
  int hold_after = -1;
  int hold_left = 1;
  bit holding = 1'b0;

  logic ready_next = 1'b1;

  initial begin
    tready = 1'b0;
  end

  // load the expected packets of a frame
  task automatic arm(string name, int frame_bpp, int frame_touched);
    frame_name = name;
    bpp = frame_bpp;
    touched = frame_touched;
    for (int i = 0; i < GRID; i++) begin
      slice_index[i] = 16'hffff;
    end
    if (frame_touched > MAX_SLICES) begin
      fail($sformatf("case %s has %0d slices, the sink holds %0d", name, frame_touched, MAX_SLICES));
    end
    if (frame_touched > 0) begin
      $readmemh({"tests/cases/", name, ".exp.hex"}, expected, 0, frame_touched * 16 * RECORD_WORDS - 1);
      $readmemh({"tests/cases/", name, ".idx.hex"}, slice_index);
    end
    for (int i = 0; i < MAX_SLICES; i++) begin
      next_line[i] = 0;
      last_word[i] = 0;
      record[i] = i;
    end
    packets = 0;
    word_cycles.delete();
    armed_cycle = cycle;
    armed = 1'b1;
  endtask

  // Keep only some of the armed case's slices, renumbered in raster order. Each keeps its own
  // expected packets, because a slice is coded alone.
  function automatic void keep_slices(int positions [$]);
    logic [15:0] original [GRID];
    for (int i = 0; i < GRID; i++) begin
      original[i] = slice_index[i];
      slice_index[i] = 16'hffff;
    end
    foreach (positions[i]) begin
      if (original[positions[i]] === 16'hffff) begin
        fail($sformatf("slice row %0d column %0d is not touched in case %s", positions[i] / 8, positions[i] % 8,
                       frame_name));
      end
      slice_index[positions[i]] = 16'(i);
      record[i] = int'(original[positions[i]]);
    end
    touched = positions.size();
  endfunction

  // expect nothing more until the next frame
  function automatic void disarm();
    armed = 1'b0;
  endfunction

  // forget the link state at a power-on reset
  function automatic void flush();
    armed = 1'b0;
    aborting = 1'b0;
    packet_words = 0;
    release_hold();
  endfunction

  // stall after some whole packets, on the word that leaves a given count of its packet to go
  function automatic void hold_at(int after, int left);
    hold_after = after;
    hold_left = left;
    holding = 1'b0;
  endfunction

  function automatic void release_hold();
    hold_after = -1;
    holding = 1'b0;
  endfunction

  // allow the packet in flight to end in zeros
  function automatic void core_reset();
    aborting = 1'b1;
    abort_cycle = cycle;
  endfunction

  function automatic int chunk_words(int bits);
    return (45 * bits + 7) / 8;
  endfunction

  // The two slices of a pair share one drain, which alternates between them when both have a line.
  // Their lines complete a cycle apart, so neither may run more than two lines ahead of the other.
  function automatic void check_alternation(int index);
    int partner = index ^ 1;
    int lead;
    if (partner >= touched) begin
      return;
    end
    lead = next_line[index] - next_line[partner];
    if (lead > 2 || lead < -2) begin
      fail_rule("drain alternates", $sformatf("slice %0d of %s sent line %0d while its pair partner %0d has sent %0d lines",
                                              index, frame_name, next_line[index] - 1, partner, next_line[partner]));
    end
  endfunction

  // Check a whole packet against the model. A packet begun before a core reset may end in zeros.
  function automatic void check_packet();
    logic [63:0] header = packet[0];
    int row = header[55:48];
    int column = header[47:44];
    int line = header[43:40];
    int index;
    int base_word;
    bit late;
    bit cut;
    cut = aborting && packet_cycle[0] <= abort_cycle + 4 && packet_cycle[packet_words - 1] >= abort_cycle;
    late = aborting && packet_cycle[0] > abort_cycle + 4 && armed_cycle <= abort_cycle;
    if (!cut) begin
      packets++;
    end else begin
      cut_packets++;
      cut_words = packet_words;
      cut_header = header;
    end
    if ((!armed && !cut) || late) begin
      fail_rule("no packet unless expected", $sformatf("packet %h arrived when none was expected", header));
      return;
    end
    if (header[63:56] != 8'hd5 || header[31:16] != 16'h0000 || header[39:32] != 8'(bpp)
        || header[15:0] != 16'(45 * bpp)) begin
      fail($sformatf("packet header %h is malformed (bpp %0d)", header, bpp));
      return;
    end
    index = (row * 8 + column < GRID) ? int'(slice_index[row * 8 + column]) : 16'hffff;
    if (index == 16'hffff || index >= touched) begin
      fail($sformatf("packet for slice row %0d column %0d, which is not touched", row, column));
      return;
    end
    if (!cut) begin
      if (line != next_line[index]) begin
        fail($sformatf("slice row %0d column %0d sent line %0d, expected line %0d", row, column, line,
                       next_line[index]));
      end
      next_line[index] = line + 1;
      last_word[index] = packet_cycle[packet_words - 1];
      check_alternation(index);
    end
    if (packet_words != 1 + chunk_words(bpp)) begin
      fail($sformatf("packet of slice row %0d column %0d line %0d has %0d words, expected %0d",
                     row, column, line, packet_words, 1 + chunk_words(bpp)));
      return;
    end
    base_word = (record[index] * 16 + line) * RECORD_WORDS;
    for (int w = 1; w < packet_words; w++) begin
      logic [63:0] want = expected[base_word + w];
      bit zero_allowed = cut && packet_cycle[w] >= abort_cycle;
      if (packet[w] !== want && !(zero_allowed && packet[w] === 64'h0)) begin
        fail($sformatf("slice row %0d column %0d line %0d word %0d is %h, expected %h", row, column,
                       line, w, packet[w], want));
        return;
      end
    end
  endfunction

  // check that every touched slice sent all its lines
  function automatic int check_complete();
    int missing = 0;
    for (int i = 0; i < touched; i++) begin
      if (next_line[i] != 16) begin
        missing++;
        if (missing <= 4) begin
          fail($sformatf("touched slice %0d of %s sent %0d of 16 lines", i, frame_name, next_line[i]));
        end
      end
    end
    return missing;
  endfunction

  // take words and choose the next ready
  always @(posedge clk) begin
    bit stalled;
    cycle++;
    if (checks_on && tvalid === 1'b1 && tready === 1'b1) begin
      words_taken++;
      word_cycles.push_back(cycle);
      if (packet_words < RECORD_WORDS + 8) begin
        packet[packet_words] = tdata;
        packet_cycle[packet_words] = cycle;
      end
      packet_words++;
      if (tlast === 1'b1) begin
        check_packet();
        packet_words = 0;
      end else if (packet_words > RECORD_WORDS) begin
        fail($sformatf("packet %h has no dsi_tlast after %0d words", packet[0], packet_words));
        packet_words = 0;
      end
    end
    stalled = stall_length > 0 && (cycle % stall_period) < stall_length;
    ready_next = !stalled && chance(ready_percent);
  end

  always @(negedge clk) begin
    if (hold_after >= 0 && !holding && tvalid === 1'b1 && packets >= hold_after
        && packet_words == 1 + chunk_words(bpp) - hold_left) begin
      holding = 1'b1;
    end
    tready = ready_next && !holding;
  end

  // stream protocol
  assert property (@(posedge clk) disable iff (!checks_on)
                   tvalid && !tready |=> tvalid && $stable(tdata) && $stable(tlast))
    else fail("dsi_tvalid, dsi_tdata or dsi_tlast changed before dsi_tready");

  assert property (@(posedge clk) disable iff (!checks_on) !$isunknown(tvalid))
    else fail("dsi_tvalid unknown");

endmodule
