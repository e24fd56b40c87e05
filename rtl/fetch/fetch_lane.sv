// Lane unpacker

module fetch_lane
  import dsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         second_present,
  input  logic [7:0]   first_row,
  input  logic [2:0]   first_column,
  input  logic [7:0]   second_row,
  input  logic [2:0]   second_column,
  output logic         lane_free,

  output logic [1:0]   room,
  input  logic [1:0]   grant,
  input  logic [1:0]   ring_return,
  input  logic [119:0] return_data,

  output logic         pixel_valid,
  input  logic         pixel_ready,
  output logic [31:0]  pixel_data
);

  localparam int SLICE_WORDS = SLICE_WIDTH * SLICE_HEIGHT / 4;

  typedef enum logic [1:0] {
    IDLE,
    FIRST,
    SECOND,
    PIXELS
  } state_t;

  state_t          state;
  state_t          state_next;
  logic            present;
  logic            turn;
  logic [1:0]      pixel;
  logic [10:0]     words;

  logic [119:0]    entry_data [2][2];
  logic [1:0]      head;
  logic [1:0][1:0] count;
  logic [1:0][1:0] reserved;

  logic            output_parity;
  logic            position_parity;
  logic            loaded;
  logic            pixel_loaded;
  logic            turn_done;
  logic            word_done;
  logic            slice_done;
  logic [1:0]      pop;

  logic            offer_turn;
  logic [1:0]      offer_pixel;
  logic [1:0]      offer_head;
  logic [1:0][1:0] offer_count;
  logic [29:0]     pixel_value;
  logic            available;
  logic [31:0]     next_word;
  logic            advance;
  logic            load;

  // Follow the output register
  // The position registers name the oldest word not yet seen in the output register, and a parity
  // flop loaded with the data tells whether the last offer went in. pixel_ready thus reaches only
  // the output register's enables, and an offer that did not go in is made again from the buffer.
  assign position_parity = (state == SECOND) || ((state == PIXELS) && (present ? turn : pixel[0]));
  assign loaded = pixel_valid && (output_parity == position_parity);
  assign pixel_loaded = loaded && (state == PIXELS);

  assign turn_done = !present || turn;
  assign word_done = (pixel == 2'd3);
  assign slice_done = (words == 11'(SLICE_WORDS - 1));
  assign pop[0] = pixel_loaded && word_done && !turn;
  assign pop[1] = pixel_loaded && word_done && turn;

  // Step past a loaded word
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = FIRST;
        end
      end
      FIRST: begin
        if (loaded) begin
          state_next = SECOND;
        end
      end
      SECOND: begin
        if (loaded) begin
          state_next = PIXELS;
        end
      end
      PIXELS: begin
        if (pixel_loaded && word_done && turn_done && slice_done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_comb begin
    offer_turn = turn;
    offer_pixel = pixel;
    if (pixel_loaded) begin
      offer_turn = !turn_done;
      offer_pixel = pixel + 2'(turn_done);
    end
  end

  always_comb begin
    for (int slice = 0; slice < 2; slice++) begin
      offer_head[slice] = head[slice] ^ pop[slice];
      offer_count[slice] = count[slice] - 2'(pop[slice]);
    end
  end

  // Build the offered word
  // The slot registers load on start, so the first descriptor is offered a cycle later.
  assign pixel_value = entry_data[offer_turn][offer_head[offer_turn]][30*offer_pixel +: 30];

  always_comb begin
    available = 1'b0;
    next_word = {TAG_PIXEL, pixel_value};
    case (state_next)
      FIRST: begin
        available = (state == FIRST);
        next_word = {TAG_DESCRIPTOR, 1'b1, 1'b0, first_row, 1'b0, first_column, 16'h0000};
      end
      SECOND: begin
        available = 1'b1;
        next_word = {TAG_DESCRIPTOR, present, 1'b0, second_row, 1'b0, second_column, 16'h0000};
      end
      PIXELS: begin
        available = (offer_count[offer_turn] != 2'd0);
      end
      default: ;
    endcase
  end

  // Load the output register
  assign advance = !pixel_valid || pixel_ready;
  assign load = advance && available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else if (advance) begin
      pixel_valid <= available;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      pixel_data <= next_word;
      output_parity <= position_parity ^ loaded;
    end
  end

  // Advance the position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      lane_free <= 1'b1;
    end else begin
      state <= state_next;
      lane_free <= (state_next == IDLE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      turn <= 1'b0;
      pixel <= 2'd0;
      words <= 11'd0;
    end else begin
      turn <= offer_turn;
      pixel <= offer_pixel;
      if (pixel_loaded && word_done && turn_done) begin
        words <= words + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      present <= second_present;
    end
  end

  // Buffer two words of each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'b00;
      count <= '0;
      reserved <= '0;
    end else begin
      for (int slice = 0; slice < 2; slice++) begin
        head[slice] <= offer_head[slice];
        count[slice] <= offer_count[slice] + 2'(ring_return[slice]);
        reserved[slice] <= reserved[slice] + 2'(grant[slice]) - 2'(pop[slice]);
      end
    end
  end

  // Hold each entry behind a gate of its own
  for (genvar slice = 0; slice < 2; slice++) begin : g_slice
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic         word_enable;
      logic         word_clk;
      logic [119:0] word;
      logic [119:0] word_next;

      assign word_enable = ring_return[slice] && ((head[slice] ^ count[slice][0]) == 1'(entry));
      assign word_next = word_enable ? return_data : word;

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_enable),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= word_next;
      end

      assign entry_data[slice][entry] = word;

      // Skip the first eight edges: a random start state is unreachable until the reset arrives.
      // Check that a closed gate never stops a write
      assert property (@(posedge clk) $past(1'b1, 8) && !word_enable |-> word_next === word);
    end
  end

  // Grant a refill in the cycle that frees its slot
  // A slot frees only when its last word is seen in the output register, a cycle after that word
  // was loaded. Counting that pop here keeps a lone slice at one word a cycle.
  assign room[0] = ((reserved[0] != 2'd2) || pop[0]) && (state != IDLE);
  assign room[1] = ((reserved[1] != 2'd2) || pop[1]) && (state != IDLE);

endmodule
