// AXI4 read slave with the frame's memory image

module axi_read_slave (
  input  logic         clk,
  input  logic         fabric_rst_n,
  input  logic         core_rst_n,
  input  logic         checks_on,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import bench_pkg::*;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // fabric behaviour
  int latency = 300;
  int arready_percent = 100;
  int rvalid_percent = 100;
  int stall_period = 0;
  int stall_length = 0;
  bit junk_top_bits = 1'b0;

  // With idle_junk, RDATA, RRESP and RLAST take new values from a generator of the slave's own in every
  // cycle with RVALID low, so that the bench's shared random draws are the same with and without it.
  bit idle_junk = 1'b0;
  logic [31:0] junk_state = 32'h2545_F491;
  longint junk_cycles = 0;
  longint junk_last_cycles = 0;

  // memory image
  longint base = 0;
  longint stride = 1440;
  int seed = 0;
  int noise_bits = 0;
  int error_count = 0;
  int error_line [8];

  // burst queue
  longint burst_address [$];
  int burst_length [$];
  longint burst_ready [$];
  bit burst_old [$];
  int beat_index = 0;

  // frame tracking
  longint cycle = 0;
  int beat_seen [longint];
  longint first_beat [int];
  longint first_request [int];
  longint request_cycles [$];
  bit bursts_allowed = 1'b1;
  bit old_offer = 1'b0;
  logic [39:0] old_offer_address = '0;
  longint reset_grace_end = -1;
  longint beats_taken = 0;
  longint bursts_taken = 0;
  int outstanding = 0;
  int old_outstanding = 0;

  // best window of 256 cycles
  bit window [256];
  int window_sum = 0;
  int window_position = 0;
  int window_peak = 0;

  // next outputs and the previous sample
  logic         arready_next = 1'b0;
  logic         rvalid_next = 1'b0;
  logic [127:0] rdata_next = '0;
  logic [1:0]   rresp_next = OKAY;
  logic         rlast_next = 1'b0;
  logic         core_rst_seen = 1'b1;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = OKAY;
    rlast = 1'b0;
    for (int i = 0; i < 8; i++) begin
      error_line[i] = -1;
    end
    for (int i = 0; i < 256; i++) begin
      window[i] = 1'b0;
    end
  end

  // draw the next junk word
  function automatic logic [31:0] junk_word();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 17;
    junk_state ^= junk_state << 5;
    return junk_state;
  endfunction

  // fill the payload of a cycle with RVALID low
  function automatic void junk_payload();
    logic [31:0] control;
    for (int i = 0; i < 4; i++) begin
      rdata_next[32*i +: 32] = junk_word();
    end
    control = junk_word();
    rresp_next = control[1:0];
    rlast_next = control[2];
    junk_cycles++;
    if (control[2]) begin
      junk_last_cycles++;
    end
  endfunction

  // set the image of the next frame
  function automatic void set_image(longint frame_base, longint frame_stride, int frame_seed, int frame_noise);
    base = frame_base;
    stride = frame_stride;
    seed = frame_seed;
    noise_bits = frame_noise;
    error_count = 0;
  endfunction

  function automatic void add_error_line(int line);
    error_line[error_count] = line;
    error_count++;
  endfunction

  // clear the frame's tracking when a frame is started
  function automatic void start_frame();
    beat_seen.delete();
    first_beat.delete();
    first_request.delete();
    request_cycles.delete();
    beats_taken = 0;
    bursts_taken = 0;
    window_sum = 0;
    window_peak = 0;
    for (int i = 0; i < 256; i++) begin
      window[i] = 1'b0;
    end
    bursts_allowed = 1'b1;
  endfunction

  // Answer lines at even places of the error list with SLVERR and odd ones with DECERR.
  function automatic logic [1:0] line_response(longint y);
    for (int i = 0; i < error_count; i++) begin
      if (error_line[i] == y) begin
        return (i % 2 == 0) ? SLVERR : DECERR;
      end
    end
    return OKAY;
  endfunction

  // data and response of one beat
  function automatic void beat_data(longint address, output logic [127:0] data, output logic [1:0] response);
    longint offset = address - base;
    longint y = offset / stride;
    longint x = (offset % stride) / 4;
    for (int p = 0; p < 4; p++) begin
      data[32*p +: 32] = image_word(32'(x + p), 32'(y), 32'(seed), noise_bits);
      if (junk_top_bits) begin
        data[32*p + 30 +: 2] = 2'(x + y + p + 1);
      end
    end
    response = line_response(y);
  endfunction

  // grid position of a beat
  function automatic int grid_position(longint address);
    longint offset = address - base;
    longint y = offset / stride;
    longint x = (offset % stride) / 4;
    return int'((y / 16) * 8 + x / 360);
  endfunction

  // check and queue a burst at its address handshake
  function automatic void take_burst(logic [39:0] address, logic [7:0] length);
    bit old = 1'b0;
    if (old_offer && address == old_offer_address) begin
      old = 1'b1;
      old_offer = 1'b0;
    end else if (cycle <= reset_grace_end) begin
      old = 1'b1;
    end else begin
      if (!bursts_allowed) begin
        fail_rule("no burst after a core reset",
                  $sformatf("burst at %h requested after a core reset and before the next start", address));
      end
      if (old_outstanding > 0) begin
        fail_rule("no burst while old bursts are outstanding",
                  $sformatf("burst at %h requested while %0d bursts from before the core reset are outstanding",
                            address, old_outstanding));
      end
    end
    if (length > 8'd15) begin
      fail($sformatf("burst at %h has arlen %0d", address, length));
    end
    if (address[3:0] != 4'h0) begin
      fail($sformatf("burst address %h is not 16-byte aligned", address));
    end
    if ({1'b0, address[11:0]} + 13'((length + 1) * 16) > 13'h1000) begin
      fail($sformatf("burst at %h with arlen %0d crosses a 4 KB boundary", address, length));
    end
    if (!old) begin
      for (int k = 0; k <= int'(length); k++) begin
        longint beat = (longint'(address) >> 4) + k;
        if (beat_seen.exists(beat)) begin
          fail_rule("no beat requested twice", $sformatf("beat at %h requested twice (burst at %h)", beat << 4, address));
          beat_seen[beat]++;
        end else begin
          beat_seen[beat] = 1;
        end
      end
      bursts_taken++;
      request_cycles.push_back(cycle);
      if (!first_request.exists(grid_position(longint'(address)))) begin
        first_request[grid_position(longint'(address))] = cycle;
      end
    end
    burst_address.push_back(longint'(address));
    burst_length.push_back(int'(length));
    burst_ready.push_back(cycle + latency);
    burst_old.push_back(old);
    outstanding++;
    if (old) begin
      old_outstanding++;
    end
  endfunction

  // count a beat at its data handshake
  function automatic void take_beat();
    longint address = burst_address[0] + 16 * beat_index;
    int position;
    if (!burst_old[0]) begin
      beats_taken++;
      position = grid_position(address);
      if (!first_beat.exists(position)) begin
        first_beat[position] = cycle;
      end
    end
    if (beat_index == burst_length[0]) begin
      if (burst_old[0]) begin
        old_outstanding--;
      end
      void'(burst_address.pop_front());
      void'(burst_length.pop_front());
      void'(burst_ready.pop_front());
      void'(burst_old.pop_front());
      beat_index = 0;
      outstanding--;
    end else begin
      beat_index++;
    end
  endfunction

  // Mark the bursts in flight as old when the core reset asserts. Bursts taken in the next
  // four cycles count as old too, since the reset reaches the read master through boundary flops.
  function automatic void core_reset();
    for (int i = 0; i < burst_old.size(); i++) begin
      if (!burst_old[i]) begin
        burst_old[i] = 1'b1;
        old_outstanding++;
      end
    end
    old_offer = arvalid && !arready;
    old_offer_address = araddr;
    bursts_allowed = 1'b0;
    reset_grace_end = cycle + 4;
  endfunction

  // sample the handshakes and choose the next outputs
  always @(posedge clk) begin
    bit stalled;
    bit beat;
    cycle++;
    stalled = stall_length > 0 && (cycle % stall_period) < stall_length;
    beat = 1'b0;
    if (!fabric_rst_n) begin
      burst_address.delete();
      burst_length.delete();
      burst_ready.delete();
      burst_old.delete();
      beat_index = 0;
      outstanding = 0;
      old_outstanding = 0;
      old_offer = 1'b0;
      reset_grace_end = -1;
      bursts_allowed = 1'b1;
      arready_next = 1'b0;
      rvalid_next = 1'b0;
      rlast_next = 1'b0;
      core_rst_seen = 1'b1;
      if (idle_junk) begin
        junk_payload();
      end
    end else begin
      if (core_rst_seen && !core_rst_n) begin
        core_reset();
      end
      core_rst_seen = core_rst_n;

      // take an address
      if (arvalid === 1'b1 && arready === 1'b1) begin
        take_burst(araddr, arlen);
      end

      // take a beat
      if (rvalid === 1'b1 && rready === 1'b1) begin
        take_beat();
        beat = 1'b1;
      end else if (rvalid === 1'b1 && checks_on && old_outstanding > 0 && rready !== 1'b1) begin
        fail_rule("rready high while discarding", "m_axi_rready low while beats from before the core reset are discarded");
      end

      // accept addresses
      arready_next = checks_on && !stalled && chance(arready_percent);

      // offer the next beat, or hold the one not taken
      if (rvalid === 1'b1 && rready !== 1'b1) begin
        rvalid_next = 1'b1;
      end else if (burst_address.size() > 0 && burst_ready[0] <= cycle + 1 && !stalled && chance(rvalid_percent)) begin
        rvalid_next = 1'b1;
        beat_data(burst_address[0] + 16 * beat_index, rdata_next, rresp_next);
        rlast_next = (beat_index == burst_length[0]);
      end else begin
        rvalid_next = 1'b0;
        rlast_next = 1'b0;
        if (idle_junk) begin
          junk_payload();
        end
      end
    end

    // track the best window
    window_sum += int'(beat) - int'(window[window_position]);
    window[window_position] = beat;
    window_position = (window_position + 1) % 256;
    if (window_sum > window_peak) begin
      window_peak = window_sum;
    end
  end

  // drive between the edges
  always @(negedge clk) begin
    arready = arready_next;
    rvalid = rvalid_next;
    rdata = rdata_next;
    rresp = rresp_next;
    rlast = rlast_next;
  end

  // check every expected beat once and nothing else
  function automatic int check_beats(int positions [$], int report_limit);
    int missing = 0;
    int expected = 0;
    foreach (positions[i]) begin
      int row = positions[i] / 8;
      int column = positions[i] % 8;
      for (int line = 0; line < 16; line++) begin
        longint start = (base + (16 * row + line) * stride + 1440 * column) >> 4;
        for (int k = 0; k < 90; k++) begin
          expected++;
          if (!beat_seen.exists(start + k)) begin
            missing++;
            if (missing <= report_limit) begin
              fail($sformatf("beat at %h of slice row %0d column %0d line %0d was never requested",
                             (start + k) << 4, row, column, line));
            end
          end
        end
      end
    end
    if (beat_seen.num() != expected) begin
      fail($sformatf("%0d beats requested, the frame has %0d", beat_seen.num(), expected));
    end
    return missing;
  endfunction

  // address channel protocol
  property address_held;
    @(posedge clk) disable iff (!fabric_rst_n || !checks_on)
      arvalid && !arready |=> arvalid && $stable(araddr) && $stable(arlen);
  endproperty

  assert property (address_held)
    else fail("m_axi_arvalid or its payload changed before m_axi_arready");

  assert property (@(posedge clk) disable iff (!fabric_rst_n || !checks_on) !$isunknown(arvalid) && !$isunknown(rready))
    else fail("m_axi_arvalid or m_axi_rready unknown");

endmodule
