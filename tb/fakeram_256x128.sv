// Single-port SRAM model, 256 x 128

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

`ifdef SRAM_CLOCK_TO_OUTPUT_256X128
  timeunit 1ns;
  timeprecision 1ps;
`endif

  import sram_fault_pkg::*;

  logic [127:0] mem [256];
  logic [127:0] word;
  int number = -1;
  int epoch = -1;
  int reads = 0;

  // Read data after the clock-to-output delay of the Liberty view, in runs that annotate delays
  // The run defines the delay, derated as sign-off derates it. Zero-delay runs define nothing and see
  // the read data at the clock edge.
`ifdef SRAM_CLOCK_TO_OUTPUT_256X128
  localparam realtime CLOCK_TO_OUTPUT = `SRAM_CLOCK_TO_OUTPUT_256X128;
`endif

  // find the SRAM number from the instance path
  initial begin
    number = sram_number($sformatf("%m"));
    if (number >= 0) begin
      instances[number]++;
      instance_path[number] = $sformatf("%m");
      data_bits[number] = 128;
    end else begin
      $display("SRAM model %m has no SRAM number");
    end
  end

  // write, or read with the injected fault
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      word = mem[addr_in];
      if (number >= 0 && fault_enable[number] && addr_in == fault_address[number][7:0]) begin
        if (epoch != fault_epoch) begin
          epoch = fault_epoch;
          reads = 0;
        end
        reads++;
        if (reads >= fault_first_read[number]) begin
          word[fault_bit[number]] = fault_value[number];
        end
      end
`ifdef SRAM_CLOCK_TO_OUTPUT_256X128
      rd_out <= #(CLOCK_TO_OUTPUT) word;
`else
      rd_out <= word;
`endif
    end
  end

endmodule
