// SRAM fault injection

package sram_fault_pkg;

  localparam int SRAMS = 20;

  // fault settings, one set per SRAM number
  bit fault_enable [SRAMS] = '{default: 1'b0};
  int fault_address [SRAMS] = '{default: 0};
  int fault_bit [SRAMS] = '{default: 0};
  bit fault_value [SRAMS] = '{default: 1'b0};
  int fault_first_read [SRAMS] = '{default: 1};

  // The models restart their read counts whenever the epoch changes.
  int fault_epoch = 0;

  // instances found per SRAM number, with the path and word width of the last one
  int instances [SRAMS] = '{default: 0};
  string instance_path [SRAMS];
  int data_bits [SRAMS] = '{default: 0};

  // clear every fault
  function automatic void clear_faults();
    for (int i = 0; i < SRAMS; i++) begin
      fault_enable[i] = 1'b0;
      fault_address[i] = 0;
      fault_bit[i] = 0;
      fault_value[i] = 1'b0;
      fault_first_read[i] = 1;
    end
    fault_epoch++;
  endfunction

  // stick one bit of one word from the given read of that word on
  function automatic void set_fault(int sram, int address, int bit_index, bit value, int first_read);
    fault_enable[sram] = 1'b1;
    fault_address[sram] = address;
    fault_bit[sram] = bit_index;
    fault_value[sram] = value;
    fault_first_read[sram] = first_read;
    fault_epoch++;
  endfunction

  // find a name inside an instance path
  function automatic bit path_has(string path, string name);
    int n = name.len();
    for (int i = 0; i + n <= path.len(); i++) begin
      if (path.substr(i, i + n - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // map an instance path to its SRAM number
  function automatic int sram_number(string path);
    string wrappers [4] = '{"u_line_a", "u_line_b", "u_rate_a", "u_rate_b"};
    if (path_has(path, "u_fetch")) begin
      if (path_has(path, "u_bank0")) return 0;
      if (path_has(path, "u_bank1")) return 1;
      return -1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (path_has(path, $sformatf("u_enc%0d", lane))) begin
        for (int w = 0; w < 4; w++) begin
          if (path_has(path, wrappers[w])) return 2 + 4 * lane + w;
        end
        return -1;
      end
    end
    if (path_has(path, "u_packet_buf0")) return 18;
    if (path_has(path, "u_packet_buf1")) return 19;
    return -1;
  endfunction

endpackage
