// Four-state (Icarus) run of an isolation case: no control output may be
// unknown (X or Z) at any edge of its clock after that clock's reset has
// ended. Every flop of the design starts at X (power-up).
//
// Case, NUM_VF = 32: PF 0 with four VFs; host writes and reads to PF 0
// (function 0) and VF 1 (function 4) on pcie_rx; engine writes and reads of
// both functions on qe_tx; the host answers device reads after 30 cycles and
// the engines answer host reads after 15; pcie_tx_ready and qe_rx_ready fall
// now and then. FLR of function 4 and later of function 0, each
// acknowledged 40 cycles after its freeze notice, each scrubbed and released
// under traffic.
//
// Control outputs checked at every core edge (clk_out_w) after core reset:
// every valid, ready, np_ok, sop, eop and abort, qe_frz_*, iso_done_*,
// iso_release_*, and qe_rx_function, _queue, _handle while qe_rx_valid is 1;
// ring_out_* at every ring edge after ring reset. Also the isolation
// controls between the blocks (scan results of the tag and host tables,
// walker pass, stale-window start, frozen vector): an X there reaches the
// ports in a netlist, where no if/else takes it as 0. The walker's scan set
// is data that the scans read only during a pass, so it is not checked.
// Last line: FOUR STATE PASS or FOUR STATE FAIL with the reason.
`timescale 1ns/1ps

module four_state_tb;

  // PORTS
  logic ref_clk;
  logic ring_clk;
  logic test_clk;
  logic rst_n;
  logic clk_out_w;
  logic clk_out_e;
  logic pcie_rx_valid;
  logic pcie_rx_sop;
  logic pcie_rx_eop;
  logic [511:0] pcie_rx_data;
  logic [127:0] pcie_rx_hdr;
  logic pcie_rx_ready;
  logic pcie_rx_np_ok;
  logic pcie_tx_valid;
  logic pcie_tx_sop;
  logic pcie_tx_eop;
  logic pcie_tx_abort;
  logic [511:0] pcie_tx_data;
  logic [127:0] pcie_tx_hdr;
  logic pcie_tx_ready;
  logic pcie_tx_np_ok;
  logic qe_rx_valid;
  logic qe_rx_sop;
  logic qe_rx_eop;
  logic qe_rx_abort;
  logic [511:0] qe_rx_data;
  logic [127:0] qe_rx_hdr;
  logic [7:0] qe_rx_function;
  logic [9:0] qe_rx_queue;
  logic [9:0] qe_rx_handle;
  logic qe_rx_ready;
  logic qe_tx_valid;
  logic qe_tx_sop;
  logic qe_tx_eop;
  logic [511:0] qe_tx_data;
  logic [127:0] qe_tx_hdr;
  logic [7:0] qe_tx_function;
  logic [9:0] qe_tx_queue;
  logic [9:0] qe_tx_handle;
  logic qe_tx_ready;
  logic qe_tx_np_ok;
  logic qe_frz_valid;
  logic [7:0] qe_frz_function;
  logic [1:0] qe_frz_kind;
  logic qe_frz_ack_valid;
  logic [7:0] qe_frz_ack_function;
  logic iso_event_valid;
  logic [7:0] iso_event_function;
  logic iso_event_kind;
  logic iso_done_valid;
  logic [7:0] iso_done_function;
  logic iso_release_valid;
  logic [7:0] iso_release_function;
  logic ring_in_valid;
  logic [1:0] ring_in_cmd;
  logic [3:0] ring_in_node;
  logic [11:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [1:0] ring_out_cmd;
  logic [3:0] ring_out_node;
  logic [11:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  okabena_flr dut (
    .ref_clk(ref_clk), .ring_clk(ring_clk), .test_clk(test_clk), .rst_n(rst_n),
    .clk_out_w(clk_out_w), .clk_out_e(clk_out_e),
    .pcie_rx_valid(pcie_rx_valid), .pcie_rx_sop(pcie_rx_sop), .pcie_rx_eop(pcie_rx_eop),
    .pcie_rx_data(pcie_rx_data), .pcie_rx_hdr(pcie_rx_hdr),
    .pcie_rx_ready(pcie_rx_ready), .pcie_rx_np_ok(pcie_rx_np_ok),
    .pcie_tx_valid(pcie_tx_valid), .pcie_tx_sop(pcie_tx_sop), .pcie_tx_eop(pcie_tx_eop), .pcie_tx_abort(pcie_tx_abort),
    .pcie_tx_data(pcie_tx_data), .pcie_tx_hdr(pcie_tx_hdr),
    .pcie_tx_ready(pcie_tx_ready), .pcie_tx_np_ok(pcie_tx_np_ok),
    .qe_rx_valid(qe_rx_valid), .qe_rx_sop(qe_rx_sop), .qe_rx_eop(qe_rx_eop), .qe_rx_abort(qe_rx_abort),
    .qe_rx_data(qe_rx_data), .qe_rx_hdr(qe_rx_hdr),
    .qe_rx_function(qe_rx_function), .qe_rx_queue(qe_rx_queue), .qe_rx_handle(qe_rx_handle),
    .qe_rx_ready(qe_rx_ready),
    .qe_tx_valid(qe_tx_valid), .qe_tx_sop(qe_tx_sop), .qe_tx_eop(qe_tx_eop),
    .qe_tx_data(qe_tx_data), .qe_tx_hdr(qe_tx_hdr),
    .qe_tx_function(qe_tx_function), .qe_tx_queue(qe_tx_queue), .qe_tx_handle(qe_tx_handle),
    .qe_tx_ready(qe_tx_ready), .qe_tx_np_ok(qe_tx_np_ok),
    .qe_frz_valid(qe_frz_valid), .qe_frz_function(qe_frz_function), .qe_frz_kind(qe_frz_kind),
    .qe_frz_ack_valid(qe_frz_ack_valid), .qe_frz_ack_function(qe_frz_ack_function),
    .iso_event_valid(iso_event_valid), .iso_event_function(iso_event_function), .iso_event_kind(iso_event_kind),
    .iso_done_valid(iso_done_valid), .iso_done_function(iso_done_function),
    .iso_release_valid(iso_release_valid), .iso_release_function(iso_release_function),
    .ring_in_valid(ring_in_valid), .ring_in_cmd(ring_in_cmd), .ring_in_node(ring_in_node),
    .ring_in_addr(ring_in_addr), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_cmd(ring_out_cmd), .ring_out_node(ring_out_node),
    .ring_out_addr(ring_out_addr), .ring_out_data(ring_out_data),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // SETTINGS
  localparam int RING_NODE = 2;
  localparam logic [63:0] PF0_BASE = 64'h0000_0040_0000_0000;
  localparam int PF0_STRIDE_LOG2 = 20;
  localparam logic [15:0] PF0_RID = 16'h0100;
  localparam int VF1 = 4;             // function number of VF 1 of PF 0 at NUM_VF = 32
  localparam int MAX_ERRORS = 10;     // unknown outputs printed before the run stops
  localparam int TRAFFIC_CYCLES = 3000;

  // CLOCKS: ref_clk 100 MHz, ring_clk 250 MHz, test_clk held low
  initial begin
    ref_clk = 0;
    forever #5.0 ref_clk = ~ref_clk;
  end

  initial begin
    ring_clk = 0;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // FAILURE
  int errors;
  int first_error_cycle = -1;
  int cycle;          // core edges since core reset ended
  bit checking_core;
  bit checking_ring;

  task automatic finish_fail(input string reason);
    $display("FOUR STATE FAIL: %s", reason);
    $finish;
  endtask

  function automatic bit unknown(input logic [511:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic note_unknown(input string name, input logic [511:0] value, input string clock);
    if (unknown(value)) begin
      errors++;
      if (first_error_cycle < 0)
        first_error_cycle = cycle;
      if (errors <= MAX_ERRORS)
        $display("unknown: %s = %0h at %s edge %0d (%0t ps)", name, value, clock, cycle, $time);
      if (errors == MAX_ERRORS)
        finish_fail($sformatf("%0d unknown control outputs, the first at core edge %0d", errors, first_error_cycle));
    end
  endtask

  // CONTROL OUTPUTS AT CORE EDGES
  always @(posedge clk_out_w) begin
    if (!checking_core && dut.core_reset === 1'b0 && rst_n === 1'b1) begin
      checking_core = 1;
      cycle = 0;
    end
    if (checking_core) begin
      cycle++;
      note_unknown("pcie_rx_ready", pcie_rx_ready, "core");
      note_unknown("pcie_rx_np_ok", pcie_rx_np_ok, "core");
      note_unknown("pcie_tx_valid", pcie_tx_valid, "core");
      note_unknown("pcie_tx_sop", pcie_tx_sop, "core");
      note_unknown("pcie_tx_eop", pcie_tx_eop, "core");
      note_unknown("pcie_tx_abort", pcie_tx_abort, "core");
      note_unknown("qe_rx_valid", qe_rx_valid, "core");
      note_unknown("qe_rx_sop", qe_rx_sop, "core");
      note_unknown("qe_rx_eop", qe_rx_eop, "core");
      note_unknown("qe_rx_abort", qe_rx_abort, "core");
      if (qe_rx_valid === 1'b1) begin
        note_unknown("qe_rx_function", qe_rx_function, "core");
        note_unknown("qe_rx_queue", qe_rx_queue, "core");
        note_unknown("qe_rx_handle", qe_rx_handle, "core");
      end
      note_unknown("qe_tx_ready", qe_tx_ready, "core");
      note_unknown("qe_tx_np_ok", qe_tx_np_ok, "core");
      note_unknown("qe_frz_valid", qe_frz_valid, "core");
      note_unknown("qe_frz_function", qe_frz_function, "core");
      note_unknown("qe_frz_kind", qe_frz_kind, "core");
      note_unknown("iso_done_valid", iso_done_valid, "core");
      note_unknown("iso_done_function", iso_done_function, "core");
      note_unknown("iso_release_valid", iso_release_valid, "core");
      note_unknown("iso_release_function", iso_release_function, "core");
      // isolation controls between the blocks
      note_unknown("u_dpath.tag_scan_done", dut.u_dpath.tag_scan_done, "core");
      note_unknown("u_dpath.host_scan_done", dut.u_dpath.host_scan_done, "core");
      note_unknown("scrub_request", dut.scrub_request, "core");
      note_unknown("scrub_start", dut.scrub_start, "core");
      note_unknown("scrub_finish", dut.scrub_finish, "core");
      note_unknown("stale_mark", dut.stale_mark, "core");
      note_unknown("frozen", dut.frozen, "core");
    end
  end

  // RING OUTPUTS AT RING EDGES
  always @(posedge ring_clk) begin
    if (!checking_ring && dut.ring_reset === 1'b0 && rst_n === 1'b1)
      checking_ring = 1;
    if (checking_ring) begin
      note_unknown("ring_out_valid", ring_out_valid, "ring");
      note_unknown("ring_out_cmd", ring_out_cmd, "ring");
      note_unknown("ring_out_node", ring_out_node, "ring");
      note_unknown("ring_out_addr", ring_out_addr, "ring");
      note_unknown("ring_out_data", ring_out_data, "ring");
    end
  end

  // RING MASTER
  // One flit at a time; the answer (same node and address, cmd + 2) comes
  // back on ring_out one ring cycle later.
  task automatic ring_access(input logic [1:0] cmd, input logic [11:0] addr, input logic [31:0] data,
                             output logic [31:0] result);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_cmd = cmd;
    ring_in_node = 4'(RING_NODE);
    ring_in_addr = addr;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_cmd = 0;
    waited = 0;
    while (!(ring_out_valid === 1'b1 && ring_out_cmd === cmd + 2'd2 && ring_out_addr === addr)) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 20)
        finish_fail($sformatf("no ring answer for address %03h", addr));
    end
    result = ring_out_data;
  endtask

  task automatic ring_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] result;
    ring_access(2'd0, addr, data, result);
  endtask

  task automatic ring_read(input logic [11:0] addr, output logic [31:0] data);
    ring_access(2'd1, addr, 32'd0, data);
  endtask

  // Poll STATUS until the bit is 1
  task automatic wait_status(input int bit_index, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 0;
    while (status[bit_index] !== 1'b1) begin
      ring_read(12'h014, status);
      polls++;
      if (polls > 2000)
        finish_fail($sformatf("STATUS.%s stays 0", what));
    end
  endtask

  // TLP HEADERS (doc/interface.rst, Beats and TLPs)
  function automatic logic [127:0] request(input bit write, input logic [63:0] address, input int length_dw,
                                           input logic [15:0] requester, input logic [9:0] tag);
    logic [127:0] hdr;
    hdr = '0;
    hdr[31:29] = write ? 3'b011 : 3'b001;
    hdr[9:0] = 10'(length_dw);
    hdr[63:48] = requester;
    hdr[47:40] = tag[7:0];
    hdr[23] = tag[9];
    hdr[19] = tag[8];
    hdr[39:32] = 8'hFF;
    hdr[95:64] = address[63:32];
    hdr[127:98] = address[31:2];
    return hdr;
  endfunction

  function automatic bit is_read(input logic [127:0] hdr);
    return hdr[31:30] == 2'b00 && hdr[28:24] == 5'b00000;
  endfunction

  // CplD to a request header
  function automatic logic [127:0] completion(input logic [127:0] req);
    logic [127:0] hdr;
    hdr = '0;
    hdr[31:29] = 3'b010;
    hdr[28:24] = 5'b01010;
    hdr[23] = req[23];
    hdr[19] = req[19];
    hdr[9:0] = req[9:0];
    hdr[43:32] = 12'(4 * req[9:0]);
    hdr[95:80] = req[63:48];
    hdr[79:72] = req[47:40];
    hdr[70:64] = {req[102:98], 2'b00};
    return hdr;
  endfunction

  function automatic logic [63:0] function_address(input int f, input int offset);
    int slot;
    slot = (f == 0) ? 0 : f - VF1 + 1;
    return PF0_BASE + (64'(slot) << PF0_STRIDE_LOG2) + 64'(offset * 64);
  endfunction

  // RANDOM NUMBERS: one xorshift, so the run repeats
  logic [31:0] random_state = 32'h1234_5678;
  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  // PENDING ANSWERS
  // Host: completions to device reads seen on pcie_tx. Engines: completions
  // to host reads seen on qe_rx.
  localparam int SLOTS = 64;
  bit           host_pending [SLOTS];
  logic [127:0] host_pending_hdr [SLOTS];
  int           host_pending_due [SLOTS];
  bit           qe_pending [SLOTS];
  logic [127:0] qe_pending_hdr [SLOTS];
  logic [7:0]   qe_pending_function [SLOTS];
  logic [9:0]   qe_pending_handle [SLOTS];
  int           qe_pending_due [SLOTS];
  int           ack_due [8];            // acknowledgement due per function 0 to 7, -1 none
  int           ack_function;
  bit           traffic_on;
  int           next_kind;
  int           events_done;
  int           releases;
  int           event_cycle [2];
  int           event_function [2];

  function automatic int free_slot(input bit host);
    for (int i = 0; i < SLOTS; i++)
      if (host ? !host_pending[i] : !qe_pending[i])
        return i;
    return -1;
  endfunction

  // CORE-SIDE NEIGHBOURS
  // Outputs are sampled at the edge; inputs are driven with nonblocking
  // assignments at the same edge, so the block sees them at the next one.
  always @(posedge clk_out_w) begin
    if (checking_core) begin
      int slot;
      int f;

      // host: answers to device reads
      if (pcie_tx_valid === 1'b1 && pcie_tx_ready && pcie_tx_sop === 1'b1 && is_read(pcie_tx_hdr)) begin
        slot = free_slot(1);
        if (slot >= 0) begin
          host_pending[slot] = 1;
          host_pending_hdr[slot] = completion(pcie_tx_hdr);
          host_pending_due[slot] = cycle + 30;
        end
      end
      // engines: answers to host reads
      if (qe_rx_valid === 1'b1 && qe_rx_ready && qe_rx_sop === 1'b1 && is_read(qe_rx_hdr)) begin
        slot = free_slot(0);
        if (slot >= 0) begin
          qe_pending[slot] = 1;
          qe_pending_hdr[slot] = completion(qe_rx_hdr);
          qe_pending_function[slot] = qe_rx_function;
          qe_pending_handle[slot] = qe_rx_handle;
          qe_pending_due[slot] = cycle + 15;
        end
      end
      // engines: acknowledge a freeze notice 40 cycles later
      if (qe_frz_valid === 1'b1 && qe_frz_kind != 2'd2 && qe_frz_function < 8)
        ack_due[qe_frz_function] = cycle + 40;
      if (qe_frz_valid === 1'b1 && qe_frz_kind == 2'd2)
        releases++;
      if (iso_done_valid === 1'b1)
        events_done++;

      // pcie_rx: the presented beat stays until taken
      if (!(pcie_rx_valid && !pcie_rx_ready)) begin
        pcie_rx_valid <= 0;
        slot = -1;
        for (int i = 0; i < SLOTS; i++)
          if (slot < 0 && host_pending[i] && host_pending_due[i] <= cycle)
            slot = i;
        if (slot >= 0) begin
          host_pending[slot] = 0;
          pcie_rx_valid <= 1;
          pcie_rx_hdr <= host_pending_hdr[slot];
          pcie_rx_data <= {16{32'(cycle)}};
        end else if (traffic_on && random_below(100) < 70) begin
          f = random_below(2) ? VF1 : 0;
          pcie_rx_valid <= 1;
          pcie_rx_data <= {16{32'hA5A5_0000 | 32'(cycle)}};
          if (pcie_rx_np_ok && random_below(3) == 0)
            pcie_rx_hdr <= request(0, function_address(f, random_below(16)), 1 + random_below(16), 16'h0000,
                                   10'(random_below(256)));
          else
            pcie_rx_hdr <= request(1, function_address(f, random_below(16)), 16, 16'h0000, 10'd0);
        end
      end

      // qe_tx: the presented beat stays until taken
      if (!(qe_tx_valid && !qe_tx_ready)) begin
        qe_tx_valid <= 0;
        slot = -1;
        for (int i = 0; i < SLOTS; i++)
          if (slot < 0 && qe_pending[i] && qe_pending_due[i] <= cycle)
            slot = i;
        if (slot >= 0) begin
          qe_pending[slot] = 0;
          qe_tx_valid <= 1;
          qe_tx_hdr <= qe_pending_hdr[slot];
          qe_tx_function <= qe_pending_function[slot];
          qe_tx_handle <= qe_pending_handle[slot];
          qe_tx_queue <= 10'd0;
          qe_tx_data <= {16{32'h5A5A_0000 | 32'(cycle)}};
        end else if (traffic_on && random_below(100) < 70) begin
          f = random_below(2) ? VF1 : 0;
          qe_tx_valid <= 1;
          qe_tx_function <= 8'(f);
          qe_tx_queue <= 10'(random_below(1024));
          qe_tx_handle <= 10'(random_below(1024));
          qe_tx_data <= {16{32'h0F0F_0000 | 32'(cycle)}};
          if (qe_tx_np_ok && random_below(3) == 0)
            qe_tx_hdr <= request(0, {32'h0000_0001, 32'(cycle) << 6}, 1 + random_below(16), 16'h0000, 10'd0);
          else
            qe_tx_hdr <= request(1, {32'h0000_0002, 32'(cycle) << 6}, 16, 16'h0000, 10'd0);
        end
      end

      // acknowledgements, one a cycle
      qe_frz_ack_valid <= 0;
      for (int g = 0; g < 8; g++)
        if (ack_due[g] >= 0 && ack_due[g] <= cycle) begin
          ack_due[g] = -1;
          qe_frz_ack_valid <= 1;
          qe_frz_ack_function <= 8'(g);
          // the engines drop their pending answers of the function
          for (int i = 0; i < SLOTS; i++)
            if (qe_pending[i] && qe_pending_function[i] == 8'(g))
              qe_pending[i] = 0;
          break;
        end

      // isolation events
      iso_event_valid <= 0;
      for (int e = 0; e < 2; e++)
        if (traffic_on && cycle == event_cycle[e]) begin
          iso_event_valid <= 1;
          iso_event_function <= 8'(event_function[e]);
          iso_event_kind <= 0;
        end

      // sinks fall now and then
      pcie_tx_ready <= random_below(100) < 80;
      qe_rx_ready <= random_below(100) < 80;
    end
  end

  // MAIN
  initial begin
    logic [31:0] status;
    int start;
    errors = 0;
    checking_core = 0;
    checking_ring = 0;
    traffic_on = 0;
    releases = 0;
    events_done = 0;
    cycle = 0;
    for (int g = 0; g < 8; g++)
      ack_due[g] = -1;
    for (int i = 0; i < SLOTS; i++) begin
      host_pending[i] = 0;
      qe_pending[i] = 0;
    end
    test_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    rst_n = 0;
    pcie_rx_valid = 0;
    pcie_rx_sop = 1;
    pcie_rx_eop = 1;
    pcie_rx_hdr = 0;
    pcie_rx_data = 0;
    pcie_tx_ready = 1;
    pcie_tx_np_ok = 1;
    qe_rx_ready = 1;
    qe_tx_valid = 0;
    qe_tx_sop = 1;
    qe_tx_eop = 1;
    qe_tx_hdr = 0;
    qe_tx_data = 0;
    qe_tx_function = 0;
    qe_tx_queue = 0;
    qe_tx_handle = 0;
    qe_frz_ack_valid = 0;
    qe_frz_ack_function = 0;
    iso_event_valid = 0;
    iso_event_function = 0;
    iso_event_kind = 0;
    ring_in_valid = 0;
    ring_in_cmd = 0;
    ring_in_node = 0;
    ring_in_addr = 0;
    ring_in_data = 0;
    #100;
    rst_n = 1;
    // the ring node leaves reset 2 ring edges later
    repeat (4) @(posedge ring_clk);

    // configuration: PF 0 with 4 VFs, CPL_TIMEOUT 1 (64 cycles)
    wait_status(2, "CORE_READY");
    ring_write(12'h100, PF0_BASE[31:0]);
    ring_write(12'h104, PF0_BASE[63:32]);
    ring_write(12'h108, {8'd0, 8'd4, 6'd0, 1'b1, 1'b1, 2'd0, 6'(PF0_STRIDE_LOG2)});
    ring_write(12'h10C, {16'd0, PF0_RID});
    ring_write(12'h110, {16'h0002, 16'h0010});
    ring_write(12'h008, 32'd1);
    ring_write(12'h004, 32'd1);
    wait_status(3, "TAGS_ENABLED");
    $display("configured at core edge %0d", cycle);

    // traffic, FLR of VF 1 after 300 cycles and of PF 0 after 1500
    start = cycle;
    event_cycle[0] = start + 300;
    event_function[0] = VF1;
    event_cycle[1] = start + 1500;
    event_function[1] = 0;
    traffic_on = 1;
    while (cycle < start + TRAFFIC_CYCLES)
      @(posedge clk_out_w);
    traffic_on = 0;
    repeat (200) @(posedge clk_out_w);

    if (errors > 0)
      finish_fail($sformatf("%0d unknown control outputs, the first at core edge %0d", errors, first_error_cycle));
    if (events_done != 2 || releases != 2)
      finish_fail($sformatf("%0d iso_done and %0d releases for 2 FLRs", events_done, releases));
    $display("FOUR STATE PASS: %0d core edges checked, 2 FLRs scrubbed and released under traffic", cycle);
    $finish;
  end

  // WATCHDOG: 20 us of simulated time
  initial begin
    #20000;
    finish_fail("watchdog: the run did not end in 20 us");
  end

endmodule
