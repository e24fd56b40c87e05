// March C- sequencer for 256-word SRAMs

module mbist_march (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_mode,
  input  logic       start,
  output logic       bist_req,
  output logic       bist_write,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       compare,
  output logic       expect_data,
  output logic       clear,
  output logic       done
);

  // elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic       running;
  logic [2:0] element;
  logic       write_phase;
  logic [7:0] address;
  logic       last_address;
  logic       element_reads;
  logic       element_writes;
  logic       read_value;
  logic       element_down;
  logic       step_done;
  logic       read_now;
  logic [1:0] read_delay;
  logic [1:0] expect_delay;
  logic       finishing;
  logic [2:0] finish_delay;

  assign element_reads = (element != 3'd0);
  assign element_writes = (element != 3'd5);
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign last_address = element_down ? (address == 8'd0) : (address == 8'd255);
  assign read_now = running && element_reads && !write_phase;
  assign step_done = running && (write_phase || !element_writes);

  // drive the collars
  assign bist_req = running;
  assign bist_write = running && (write_phase || !element_reads);
  assign bist_addr = address;
  assign bist_data = (element == 3'd1) || (element == 3'd3);

  // step through the elements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      write_phase <= 1'b0;
      address <= 8'd0;
    end else if (start && mbist_mode && !running) begin
      running <= 1'b1;
      element <= 3'd0;
      write_phase <= 1'b0;
      address <= 8'd0;
    end else if (running) begin
      if (element_reads && element_writes && !write_phase) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        if (last_address) begin
          if (element == 3'd5) begin
            running <= 1'b0;
          end else begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
          end
        end else if (element_down) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  // align the compare with the wrapper's read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay <= 2'b00;
      expect_delay <= 2'b00;
    end else begin
      read_delay <= {read_delay[0], read_now};
      expect_delay <= {expect_delay[0], read_value};
    end
  end

  assign compare = read_delay[1];
  assign expect_data = expect_delay[1];
  assign clear = start && mbist_mode && !running;

  // raise done once the last compare is registered
  assign finishing = running && step_done && last_address && (element == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_delay <= 3'b000;
      done <= 1'b0;
    end else begin
      finish_delay <= {finish_delay[1:0], finishing};
      if (clear) begin
        done <= 1'b0;
      end else if (finish_delay[2]) begin
        done <= 1'b1;
      end
    end
  end

endmodule
