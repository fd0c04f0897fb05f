// ----------------------------------------------------------------------
// pbuf_tb_pkg.sv
// Testbench run state, reporting and cell patterns
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package pbuf_tb_pkg;

  // ---- Run state -----------------------------------------------------
  localparam int ERROR_LIMIT = 20;

  string       test_name    = "workload";
  int unsigned seed         = 1;
  int          clk_edges    = 0;
  int          error_count  = 0;
  int unsigned random_state = 32'h1234_5678;

  // ---- Reporting -----------------------------------------------------
  function automatic string now();
    return $sformatf("%0.1f ns (edge %0d)", $realtime, clk_edges);
  endfunction

  function automatic void fail(string what);
    error_count++;
    $display("BENCH FAIL %s at %s: %s", test_name, now(), what);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void note(string what);
    $display("%s at %s: %s", test_name, now(), what);
  endfunction

  // ---- Random numbers ------------------------------------------------
  // The bench keeps its own generator so that a run repeats exactly
  // whatever $urandom seeding the simulator applies.
  function automatic void random_seed(int unsigned value);
    random_state = value ^ 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 32'h1234_5678;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  // ---- Cell patterns -------------------------------------------------
  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [255:0] cell_data(int packet, int position);
    logic [255:0]    data;
    longint unsigned key;
    key = {16'(seed), 32'(packet), 16'(position)};
    for (int word = 0; word < 4; word++) begin
      key = mix64(key);
      data[64*word +: 64] = key;
    end
    return data;
  endfunction

  function automatic logic [255:0] junk256();
    return {random32(), random32(), random32(), random32(),
            random32(), random32(), random32(), random32()};
  endfunction

endpackage
