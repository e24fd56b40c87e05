// Testbench reporting, random numbers and memory image

package bench_pkg;

  int errors = 0;
  int error_limit = 20;
  bit [31:0] random_state = 32'h1234_5678;

  // report a failed check and stop once too many have failed
  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %0d checks failed, stopping", errors);
      $finish;
    end
  endfunction

  // Report the first few breaches of one rule and count the rest.
  int rule_count [string];

  function automatic void fail_rule(string rule, string message);
    if (!rule_count.exists(rule)) begin
      rule_count[rule] = 0;
    end
    rule_count[rule]++;
    if (rule_count[rule] <= 3) begin
      fail(message);
    end else if (rule_count[rule] == 4) begin
      $display("ERROR %0.3f ns: more breaches of rule '%s' are counted, not shown", $realtime, rule);
    end
  endfunction

  function automatic void report_rules();
    foreach (rule_count[rule]) begin
      if (rule_count[rule] > 3) begin
        $display("rule '%s' broken %0d times", rule, rule_count[rule]);
      end
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // seed the generator
  function automatic void seed_random(int seed);
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  endfunction

  // Draw from a xorshift generator, so that every simulator draws the same numbers.
  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (limit == 0) ? 0 : random_state % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // memory word of frame pixel (x, y)
  function automatic logic [31:0] image_word(int unsigned x, int unsigned y, int unsigned seed, int noise_bits);
    logic [31:0] h;
    logic [31:0] mask;
    logic [31:0] red;
    logic [31:0] green;
    logic [31:0] blue;
    h = x * 32'h9E37_79B1 + y * 32'h85EB_CA77 + seed * 32'hC2B2_AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    mask = (32'd1 << noise_bits) - 32'd1;
    red = (2 * x + y + 64 * seed + (h & mask)) % 1024;
    green = (x + 3 * y + 32 * seed + ((h >> 10) & mask)) % 1024;
    blue = (x + 2 * y + 16 * seed + ((h >> 20) & mask)) % 1024;
    return (red << 20) | (green << 10) | blue;
  endfunction

endpackage
