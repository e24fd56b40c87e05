// AXI4-Lite master on the register clock phase

module axil_master (
  input  logic        clk,
  input  logic        phase,
  input  logic        reg_rst_n,
  input  logic        checks_on,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        irq
);

  import bench_pkg::*;

  // With a nonzero limit, hold bready and rready back by up to this many register cycles and offer AW and W apart.
  int ready_delay_limit = 0;
  int timeout_cycles = 2000;
  longint register_cycle = 0;
  int resets_seen = 0;
  int writes_taken = 0;

  // port outputs seen at the previous falling clk edge
  logic        phase_seen = 1'b0;
  logic [41:0] outputs_seen = '0;
  logic [41:0] outputs_now;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  assign outputs_now = {awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp, irq};

  // Wait for the middle of a reg_clk_phase-high cycle, whose closing clk edge samples the port.
  task automatic wait_sample();
    do begin
      @(negedge clk);
    end while (phase !== 1'b1);
  endtask

  // Wait for the middle of the cycle after a sampling edge, where the master drives.
  task automatic wait_drive();
    do begin
      @(negedge clk);
    end while (phase !== 1'b0);
  endtask

  task automatic drop_all();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  // one write, both channels at once or in either order
  task automatic do_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                          output logic [1:0] response, output bit done);
    bit aw_open = 1'b1;
    bit w_open = 1'b1;
    bit b_open = 1'b1;
    bit aw_shake;
    bit w_shake;
    bit b_shake;
    bit b_seen = 1'b0;
    logic [1:0] b_held = '0;
    int ready_wait = (ready_delay_limit > 0) ? random_below(ready_delay_limit + 1) : 0;
    int aw_wait = (ready_delay_limit > 0) ? random_below(3) : 0;
    int w_wait = (ready_delay_limit > 0 && aw_wait == 0) ? random_below(3) : 0;
    int waited = 0;
    int resets;
    response = 2'b11;
    done = 1'b0;
    wait_drive();
    if (!reg_rst_n) begin
      return;
    end
    resets = resets_seen;
    awaddr = address;
    wdata = data;
    wstrb = strobes;
    awvalid = (aw_wait == 0);
    wvalid = (w_wait == 0);
    bready = (ready_wait == 0);
    while (b_open) begin
      wait_sample();
      if (!reg_rst_n || resets_seen != resets) begin
        drop_all();
        return;
      end
      aw_shake = awvalid && awready === 1'b1;
      w_shake = wvalid && wready === 1'b1;
      b_shake = bready && bvalid === 1'b1;
      if (bvalid === 1'b1 && (aw_open || w_open)) begin
        fail($sformatf("s_axil_bvalid before the write to %h was taken", address));
      end
      if (b_seen && bvalid !== 1'b1) begin
        fail("s_axil_bvalid dropped before s_axil_bready");
      end
      if (b_seen && bresp !== b_held) begin
        fail("s_axil_bresp changed before s_axil_bready");
      end
      b_seen = bvalid === 1'b1 && !b_shake;
      b_held = bresp;
      if (b_shake) begin
        response = bresp;
      end
      wait_drive();
      waited++;
      if (aw_shake) begin
        aw_open = 1'b0;
      end
      if (w_shake) begin
        w_open = 1'b0;
      end

      // Raise a delayed valid after its own count, never in answer to the other channel's ready.
      awvalid = aw_open && waited >= aw_wait;
      wvalid = w_open && waited >= w_wait;
      if ((aw_shake || w_shake) && !aw_open && !w_open) begin
        writes_taken++;
      end
      if (b_shake) begin
        bready = 1'b0;
        b_open = 1'b0;
      end else if (waited >= ready_wait) begin
        bready = 1'b1;
      end
      if (waited > timeout_cycles) begin
        fail($sformatf("write to %h not answered in %0d register cycles", address, timeout_cycles));
        drop_all();
        return;
      end
    end
    done = 1'b1;
  endtask

  // one read
  task automatic do_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                         output bit done);
    bit ar_open = 1'b1;
    bit r_open = 1'b1;
    bit ar_shake;
    bit r_shake;
    bit r_seen = 1'b0;
    logic [33:0] r_held = '0;
    int ready_wait = (ready_delay_limit > 0) ? random_below(ready_delay_limit + 1) : 0;
    int waited = 0;
    int resets;
    data = '0;
    response = 2'b11;
    done = 1'b0;
    wait_drive();
    if (!reg_rst_n) begin
      return;
    end
    resets = resets_seen;
    araddr = address;
    arvalid = 1'b1;
    rready = (ready_wait == 0);
    while (r_open) begin
      wait_sample();
      if (!reg_rst_n || resets_seen != resets) begin
        drop_all();
        return;
      end
      ar_shake = arvalid && arready === 1'b1;
      r_shake = rready && rvalid === 1'b1;
      if (rvalid === 1'b1 && ar_open) begin
        fail($sformatf("s_axil_rvalid before the read of %h was taken", address));
      end
      if (r_seen && (rvalid !== 1'b1 || {rdata, rresp} !== r_held)) begin
        fail("s_axil_rvalid, s_axil_rdata or s_axil_rresp changed before s_axil_rready");
      end
      r_seen = rvalid === 1'b1 && !r_shake;
      r_held = {rdata, rresp};
      if (r_shake) begin
        data = rdata;
        response = rresp;
      end
      wait_drive();
      waited++;
      if (ar_shake) begin
        arvalid = 1'b0;
        ar_open = 1'b0;
      end
      if (r_shake) begin
        rready = 1'b0;
        r_open = 1'b0;
      end else if (waited >= ready_wait) begin
        rready = 1'b1;
      end
      if (waited > timeout_cycles) begin
        fail($sformatf("read of %h not answered in %0d register cycles", address, timeout_cycles));
        drop_all();
        return;
      end
    end
    done = 1'b1;
  endtask

  // A write and a read offered together; tell which address handshake came first.
  task automatic do_write_and_read(input logic [11:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, output int order);
    longint aw_cycle = -1;
    longint ar_cycle = -1;
    bit b_open = 1'b1;
    bit r_open = 1'b1;
    int waited = 0;
    read_data = '0;
    wait_drive();
    awaddr = address;
    wdata = data;
    wstrb = 4'hf;
    araddr = address;
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    bready = 1'b1;
    rready = 1'b1;
    while (b_open || r_open) begin
      bit aw_shake;
      bit w_shake;
      bit ar_shake;
      bit b_shake;
      bit r_shake;
      wait_sample();
      aw_shake = awvalid && awready === 1'b1;
      w_shake = wvalid && wready === 1'b1;
      ar_shake = arvalid && arready === 1'b1;
      b_shake = bready && bvalid === 1'b1;
      r_shake = rready && rvalid === 1'b1;
      if (aw_shake) aw_cycle = register_cycle;
      if (ar_shake) ar_cycle = register_cycle;
      if (r_shake) read_data = rdata;
      wait_drive();
      waited++;
      if (aw_shake) awvalid = 1'b0;
      if (w_shake) wvalid = 1'b0;
      if (ar_shake) arvalid = 1'b0;
      if (b_shake) begin
        bready = 1'b0;
        b_open = 1'b0;
      end
      if (r_shake) begin
        rready = 1'b0;
        r_open = 1'b0;
      end
      if (waited > timeout_cycles) begin
        fail("write and read together not answered");
        drop_all();
        return;
      end
    end
    order = (aw_cycle < ar_cycle) ? -1 : (aw_cycle == ar_cycle) ? 0 : 1;
  endtask

  // Requests queue up for one engine process, so that callers stay small and never share the port.
  // Callers and the engine poll on clock edges, because a wait on a variable that a class writes is not seen everywhere.
  localparam int WRITE = 0;
  localparam int READ = 1;
  localparam int WRITE_AND_READ = 2;

  int request_kind [$];
  logic [11:0] request_address [$];
  logic [31:0] request_data [$];
  logic [3:0] request_strobes [$];
  int tickets_posted = 0;
  int tickets_done = 0;
  logic [31:0] answer_data [int];
  logic [1:0] answer_response [int];
  bit answer_done [int];
  int answer_order [int];

  function automatic int post(int kind, logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
    request_kind.push_back(kind);
    request_address.push_back(address);
    request_data.push_back(data);
    request_strobes.push_back(strobes);
    tickets_posted++;
    return tickets_posted;
  endfunction

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output logic [1:0] response, output bit done);
    int ticket = post(WRITE, address, data, strobes);
    while (tickets_done < ticket) @(negedge clk);
    response = answer_response[ticket];
    done = answer_done[ticket];
    forget(ticket);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit done);
    int ticket = post(READ, address, '0, '0);
    while (tickets_done < ticket) @(negedge clk);
    data = answer_data[ticket];
    response = answer_response[ticket];
    done = answer_done[ticket];
    forget(ticket);
  endtask

  task automatic write_and_read(input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output int order);
    int ticket = post(WRITE_AND_READ, address, data, 4'hf);
    while (tickets_done < ticket) @(negedge clk);
    read_data = answer_data[ticket];
    order = answer_order[ticket];
    forget(ticket);
  endtask

  function automatic void forget(int ticket);
    answer_data.delete(ticket);
    answer_response.delete(ticket);
    answer_done.delete(ticket);
    answer_order.delete(ticket);
  endfunction

  // serve the requests in order
  initial begin
    forever begin
      int kind;
      logic [11:0] address;
      logic [31:0] data;
      logic [3:0] strobes;
      logic [31:0] read_data;
      logic [1:0] response;
      bit done;
      int order;
      while (request_kind.size() == 0) @(posedge clk);
      kind = request_kind.pop_front();
      address = request_address.pop_front();
      data = request_data.pop_front();
      strobes = request_strobes.pop_front();
      read_data = '0;
      response = 2'b11;
      done = 1'b0;
      order = 0;
      case (kind)
        WRITE: do_write(address, data, strobes, response, done);
        READ: do_read(address, read_data, response, done);
        default: do_write_and_read(address, data, read_data, order);
      endcase
      answer_data[tickets_done + 1] = read_data;
      answer_response[tickets_done + 1] = response;
      answer_done[tickets_done + 1] = done;
      answer_order[tickets_done + 1] = order;
      tickets_done++;
    end
  end

  // Count register resets, which drop a transfer even while reg_clk stands still.
  always @(negedge clk) begin
    if (!reg_rst_n) begin
      resets_seen++;
    end
  end

  // Check that reg_clk_phase alternates and that the port only moves on the edges it marks.
  always @(negedge clk) begin
    if (phase_seen === 1'b1) begin
      register_cycle++;
    end
    if (checks_on) begin
      if (phase === phase_seen || $isunknown(phase)) begin
        fail_rule("reg_clk_phase alternates", $sformatf("reg_clk_phase is %b in two clk cycles running", phase));
      end
      if (phase_seen === 1'b0 && outputs_now !== outputs_seen) begin
        fail_rule("register port moves on reg_clk",
                  $sformatf("register port outputs changed on a clk edge that ends a reg_clk_phase-low cycle (%h to %h)",
                            outputs_seen, outputs_now));
      end
    end
    phase_seen = phase;
    outputs_seen = outputs_now;
  end

endmodule
