// 256x64 SRAM with BIST collar

module sram_256x64 (
  input  logic        clk,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic        read_pending;

  // collar: one mux level at every input
  assign ram_ce = bist_mode ? bist_req : req;
  assign ram_we = bist_mode ? bist_write : write;
  assign ram_addr = bist_mode ? bist_addr : addr;
  assign ram_wdata = bist_mode ? {64{bist_data}} : wdata;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  // load read data after every read, functional or BIST
  always_ff @(posedge clk) begin
    read_pending <= ram_ce & ~ram_we;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= ram_rdata;
    end
  end

endmodule
