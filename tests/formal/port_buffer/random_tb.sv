// Random co-simulation of the miter (miter.sv) with Verilator --assert: the
// miter's assertions compare both port_buffer forms every cycle, its
// assumptions are checked as assertions. Stimulus keeps the input contract
// (a beat into a full buffer only in a cycle that takes the head) and draws
// functions, tags and frozen bits from small ranges so marks, kills, UR
// replacement, cancels and returns occur often.
// Plusargs: +cycles=N (default 1000000), +seed=N (default 1).
module port_buffer_random_tb;
  parameter int NUM_FUNC = 4;
  parameter int DEPTH = 3;

  logic                clk = 1'b0;
  logic                rst;
  logic [NUM_FUNC-1:0] frozen;
  logic                in_valid;
  logic [511:0]        in_data;
  logic [127:0]        in_header;
  logic                in_sop;
  logic                in_eop;
  logic [7:0]          in_function;
  logic [9:0]          in_queue;
  logic [9:0]          in_handle;
  logic [8:0]          in_tag;
  logic                in_read;
  logic                in_host_completion;
  logic                in_ur;
  logic                in_tracked;
  logic                in_frozen;
  logic                issue_valid;
  logic [8:0]          issue_index;
  logic                out_ready;

  port_buffer_miter #(.NUM_FUNC(NUM_FUNC), .DEPTH(DEPTH)) u_miter (.*);

  int unsigned cycles;
  int unsigned seed;
  int unsigned counts[string];

  // one draw in [0, n)
  function automatic int unsigned pick(input int unsigned n);
    pick = $urandom % n;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    frozen = '0;
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      // inputs change away from the clock edge
      rst = cycle == 0 || pick(20000) == 0;
      // frozen bits flip now and then, so marks set while beats wait
      for (int f = 0; f < NUM_FUNC; f++) begin
        if (pick(frozen[f] ? 40 : 400) == 0) frozen[f] = !frozen[f];
      end
      out_ready = pick(4) != 0 ? pick(2) == 0 : 1'b1;
      in_valid = pick(3) != 0;
      for (int w = 0; w < 16; w++) in_data[w*32 +: 32] = $urandom;
      for (int w = 0; w < 4; w++) in_header[w*32 +: 32] = $urandom;
      in_sop = pick(3) == 0;
      in_eop = pick(3) == 0;
      in_function = pick(8) == 0 ? 8'($urandom) : 8'(pick(NUM_FUNC + 1));
      in_queue = 10'($urandom);
      in_handle = 10'($urandom);
      in_tag = 9'(pick(4));
      in_read = pick(2) == 0;
      in_host_completion = pick(3) == 0;
      in_ur = pick(6) == 0;
      in_tracked = pick(2) == 0;
      in_frozen = pick(6) == 0;
      issue_valid = pick(4) == 0;
      issue_index = 9'(pick(4));
      #1;
      // input contract: into a full buffer only when the head is taken
      if (int'(u_miter.control_ref.count) == DEPTH && !(u_miter.control_ref.out_valid && out_ready)) begin
        in_valid = 1'b0;
      end
      #4 clk = 1'b1;
      #5 clk = 1'b0;
      if (u_miter.control_ref.out_valid && out_ready) counts["taken"]++;
      if (u_miter.control_ref.killed) counts["killed"]++;
      if (u_miter.control_ref.return_valid) counts["returned"]++;
      if (u_miter.control_ref.tracked_made) counts["made_ur"]++;
      if (u_miter.content_ref.out_abort && u_miter.control_ref.out_valid) counts["abort_beats"]++;
      if (int'(u_miter.control_ref.count) == DEPTH) counts["full_cycles"]++;
    end
    $display("random DEPTH %0d NUM_FUNC %0d seed %0d: %0d cycles, taken %0d, killed %0d, returned %0d, made_ur %0d, abort beats %0d, full cycles %0d",
             DEPTH, NUM_FUNC, seed, cycles, counts["taken"], counts["killed"], counts["returned"],
             counts["made_ur"], counts["abort_beats"], counts["full_cycles"]);
    $display("RANDOM PASS");
    $finish;
  end
endmodule
