`timescale 1ns/1ps

module okabena_flr_tb;
  import okabena_model_pkg::*;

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

  // RUN SETTINGS
  bit verbose;
  string test_name;
  int unsigned seed;
  real ref_period;
  okabena_model model;

  // RANDOM NUMBERS
  // Own generator, so that a run repeats exactly whatever the simulator seeds.
  bit [63:0] random_state;

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic bit [511:0] random512();
    bit [511:0] value;
    for (int k = 0; k < 16; k++)
      value[32*k +: 32] = random32();
    return value;
  endfunction

  // CLOCKS
  // The ring, reference and core clocks are asynchronous. Both ports start at a
  // phase drawn from the seed, and every ring cycle is 4.000 ns (the ring limit)
  // plus a per-seed drift of 5 to 60 ps and a jitter of 0 to 30 ps, so ring
  // edges sweep every phase of the core and reference cycles. The clock draws
  // use their own generator, so the stimulus stream is that of the seed.
  bit [63:0] clock_random_state;
  real ring_drift;

  function automatic int clock_random_range(int low, int high);
    clock_random_state = clock_random_state ^ (clock_random_state << 13);
    clock_random_state = clock_random_state ^ (clock_random_state >> 7);
    clock_random_state = clock_random_state ^ (clock_random_state << 17);
    return low + int'(clock_random_state[47:16] % 32'(high - low + 1));
  endfunction

  initial begin
    int unsigned clock_seed;
    real ref_phase;
    real ring_phase;
    ref_clk = 0;
    ring_clk = 0;
    if (!$value$plusargs("seed=%d", clock_seed))
      clock_seed = 1;
    clock_random_state = 64'hD1B54A32D192ED03 ^ (64'(clock_seed) * 64'h9E3779B97F4A7C15);
    if (clock_random_state == 0)
      clock_random_state = 1;
    ring_drift = 0.001 * clock_random_range(5, 60);
    ref_phase = 0.001 * clock_random_range(1, 9999);
    ring_phase = 0.001 * clock_random_range(1, 3999);
    $display("ref_clk delayed %0.3f ns; ring_clk delayed %0.3f ns, period 4.000 ns + %0.3f ns + 0 to 0.030 ns",
             ref_phase, ring_phase, ring_drift);
    fork
      begin
        #(ref_phase);
        forever begin
          #(ref_period / 2.0);
          ref_clk = ~ref_clk;
        end
      end
      begin
        #(ring_phase);
        forever begin
          #(2.0 + (ring_drift + 0.001 * clock_random_range(0, 30)) / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  end

  bit test_clock_on;
  initial begin
    test_clk = 0;
    forever begin
      #5.0;
      if (test_clock_on)
        test_clk = ~test_clk;
      else
        test_clk = 0;
    end
  end

  // KNOBS
  bit traffic_on;
  bit host_requests_on;
  int host_request_pct;
  int host_mrd_pct;
  int host_unclaimed_pct;
  int host_other_pct;
  int host_max_beats;
  int host_min_beats;          // MWr length 1 to 4 beats: drawn from host_min_beats to host_max_beats
  int host_gap_pct;            // chance of an idle edge (pcie_rx_valid low) before each non-sop beat
  int host_delay_min;
  int host_delay_max;
  bit host_hold_completions;
  bit host_fifo_order;
  int host_bad_cpl_pct;
  int host_error_status_pct;
  bit host_mrd_ignore_np_ok;
  bit host_target [MAX_FUNC];
  int pcie_tx_ready_pct;
  int qe_rx_ready_pct;
  bit pcie_tx_np_ok_level;
  bit qe_requests_on;
  int qe_request_pct;
  int qe_mrd_pct;
  int qe_max_beats;
  int qe_delay_min;
  int qe_delay_max;
  bit qe_hold_completions;
  bit qe_mrd_ignore_np_ok;
  int qe_ack_min;
  int qe_ack_max;
  bit qe_ack_hold [MAX_FUNC];
  bit qe_target [MAX_FUNC];
  int qe_disabled_pct;
  bit host_round_robin;
  int host_next_function;
  bit host_keep_tlp_on_reset;
  bit qe_hold_rest;            // qe_tx_valid low for every non-sop beat (an open TLP waits at the engines)
  bit host_fixed_on;           // every host MWr goes to host_fixed_address
  bit [63:0] host_fixed_address;

  task automatic default_knobs();
    traffic_on = 0;
    host_requests_on = 1;
    host_request_pct = 100;
    host_mrd_pct = 30;
    host_unclaimed_pct = 0;
    host_other_pct = 0;
    host_max_beats = 4;
    host_min_beats = 1;
    host_gap_pct = 0;
    host_delay_min = 10;
    host_delay_max = 120;
    host_hold_completions = 0;
    host_fifo_order = 0;
    host_bad_cpl_pct = 0;
    host_error_status_pct = 3;
    host_mrd_ignore_np_ok = 0;
    pcie_tx_ready_pct = 100;
    qe_rx_ready_pct = 100;
    pcie_tx_np_ok_level = 1;
    qe_requests_on = 1;
    qe_request_pct = 100;
    qe_mrd_pct = 30;
    qe_max_beats = 4;
    qe_delay_min = 4;
    qe_delay_max = 40;
    qe_hold_completions = 0;
    qe_mrd_ignore_np_ok = 0;
    qe_ack_min = 10;
    qe_ack_max = 40;
    qe_disabled_pct = 0;
    host_round_robin = 0;
    host_next_function = 0;
    host_keep_tlp_on_reset = 0;
    qe_hold_rest = 0;
    host_fixed_on = 0;
    host_fixed_address = 64'd0;
    for (int f = 0; f < num_func; f++) begin
      host_target[f] = 1;
      qe_target[f] = 1;
      qe_ack_hold[f] = 0;
    end
  endtask

  // CORE DOMAIN STATE
  int cycle;
  bit scan_phase;
  bit judge;
  int reset_edges;
  int release_edge;
  int startup_window;
  bit pll_reset_seen;
  bit rst_asserted_flag;
  int pcie_tx_np_low_edges;
  int qe_rx_ready_high_edges;
  int no_backlog_edges;        // consecutive edges without a completion waiting in the buffer
  int pcie_tx_ready_high_edges;
  int last_ur_edge;
  int tx_sop_count;            // sop beats taken on pcie_tx since time 0
  int last_ur_sop;             // tx_sop_count of the latest UR completion
  int first_ready_edge;

  // samples taken just before an edge
  bit s_rst_n;
  bit s_pcie_rx_valid, s_pcie_rx_ready, s_pcie_rx_sop, s_pcie_rx_np_ok;
  bit s_pcie_tx_valid, s_pcie_tx_ready, s_pcie_tx_sop, s_pcie_tx_eop, s_pcie_tx_abort, s_pcie_tx_np_ok;
  bit [511:0] s_pcie_tx_data;
  bit [127:0] s_pcie_tx_hdr;
  bit s_qe_rx_valid, s_qe_rx_ready, s_qe_rx_sop, s_qe_rx_eop, s_qe_rx_abort;
  bit [511:0] s_qe_rx_data;
  bit [127:0] s_qe_rx_hdr;
  bit [7:0] s_qe_rx_function;
  bit [9:0] s_qe_rx_queue, s_qe_rx_handle;
  bit s_qe_tx_valid, s_qe_tx_ready, s_qe_tx_np_ok;
  bit s_qe_frz_valid;
  bit [7:0] s_qe_frz_function;
  bit [1:0] s_qe_frz_kind;
  bit s_qe_frz_ack_valid;
  bit [7:0] s_qe_frz_ack_function;
  bit s_iso_event_valid;
  bit [7:0] s_iso_event_function;
  bit s_iso_event_kind;
  bit s_iso_done_valid;
  bit [7:0] s_iso_done_function;
  bit s_iso_release_valid;
  bit [7:0] s_iso_release_function;
  bit s_full_load;

  // previous samples, for the stall rule
  bit p_qe_rx_stalled;
  bit [511:0] p_qe_rx_data;
  bit [127:0] p_qe_rx_hdr;
  bit [7:0] p_qe_rx_function;
  bit [9:0] p_qe_rx_queue, p_qe_rx_handle;
  bit p_qe_rx_sop, p_qe_rx_eop, p_qe_rx_abort;
  bit p_pcie_tx_stalled;
  bit [511:0] p_pcie_tx_data;
  bit [127:0] p_pcie_tx_hdr;
  bit p_pcie_tx_sop, p_pcie_tx_eop, p_pcie_tx_abort;
  int p_pcie_tx_function;

  // PORT STATE AT THE EDGE
  // The core reset closes the ports asynchronously, between the samples above
  // and the next edge, so the reset check reads the value that each output had
  // just before the edge: the last value of an earlier time step.
  logic [8:0] open_ports;
  bit [8:0] open_ports_now;
  bit [8:0] open_ports_before;
  realtime open_ports_changed;
  bit [8:0] e_open_ports;

  assign open_ports = {pcie_rx_ready, pcie_rx_np_ok, qe_tx_ready, qe_tx_np_ok, pcie_tx_valid, qe_rx_valid,
                       qe_frz_valid, iso_done_valid, iso_release_valid};

  always @(open_ports) begin
    if ($realtime != open_ports_changed)
      open_ports_before = open_ports_now;
    open_ports_now = open_ports;
    open_ports_changed = $realtime;
  end

  function automatic bit [8:0] open_ports_at_edge();
    if ($realtime == open_ports_changed)
      return open_ports_before;
    return open_ports_now;
  endfunction

  // ring_out_valid just before a ring edge, read the same way: the ring reset
  // closes it asynchronously, between the ring samples and the next edge.
  bit ring_valid_now;
  bit ring_valid_before;
  realtime ring_valid_changed;

  always @(ring_out_valid) begin
    if ($realtime != ring_valid_changed)
      ring_valid_before = ring_valid_now;
    ring_valid_now = ring_out_valid;
    ring_valid_changed = $realtime;
  end

  function automatic bit ring_valid_at_edge();
    if ($realtime == ring_valid_changed)
      return ring_valid_before;
    return ring_valid_now;
  endfunction

  // HOST (PCIe controller model)
  bit host_busy;
  int host_beat;
  int host_beats;
  bit host_is_completion;
  bit [127:0] host_hdr;
  bit [511:0] host_data [4];
  beat_record host_record;
  bit host_tlp_np_ok;
  bit [127:0] host_cpl_hdr [$];
  bit [511:0] host_cpl_data [$];
  int host_cpl_due [$];
  bit host_tag_busy [1024];
  int host_reads_sent;
  int last_read_tag [MAX_FUNC];            // tag index of each function's last read seen on pcie_tx

  // QUEUE ENGINE MODEL
  bit qe_busy;
  int qe_beat;
  int qe_beats;
  bit [127:0] qe_hdr;
  bit [511:0] qe_data [4];
  int qe_function;
  int qe_queue;
  int qe_handle;
  int qe_id;
  beat_record qe_record;
  bit qe_tlp_np_ok;
  bit [127:0] qe_cpl_hdr [$];
  bit [511:0] qe_cpl_data [$];
  int qe_cpl_function [$];
  int qe_cpl_queue [$];
  int qe_cpl_handle [$];
  int qe_cpl_due [$];
  bit qe_handle_busy [1024];
  int qe_handle_function [1024];
  int qe_next_handle;
  int qe_next_id;
  int qe_ack_function [$];
  int qe_ack_due [$];
  int qe_reads_outstanding;
  // scripted engine TLPs, taken before the random choice: function and kind (KIND_MWR or KIND_MRD)
  int qe_script_function [$];
  int qe_script_kind [$];

  // EVENT SOURCE
  bit event_at_first_ready;
  bit event_in_reset_armed;
  int event_in_reset_cycle;
  int event_due [$];
  int event_function [$];
  int event_kind [$];

  // FIGURES
  int rx_window_beats;
  int tx_window_beats;
  int window_start;
  int window_end;
  bit window_open;
  bit rx_moved_log [4096];
  bit tx_moved_log [4096];
  bit full_load_log [4096];
  beat_record rx_in_log [4096];
  int rx_in_beat [4096];
  beat_record tx_in_log [4096];
  int tx_in_beat [4096];
  int lost_check_edge [$];
  int lost_event_edge [$];
  int lost_done_edge [$];
  int lost_windows;
  bit figures_rx_tx;
  bit figure_cpl_latency;
  bit figure_isolation;
  bit figure_lost_slots;

  // CONFIGURATION THE BENCH WROTE (ring node staged registers)
  bit [31:0] reg_cpl_timeout;
  bit [31:0] reg_pll_ctrl;
  bit [31:0] reg_err_mask [8];
  bit [31:0] reg_err_clear [8];
  bit err_clear_armed;
  bit [31:0] reg_base_lo [4];
  bit [31:0] reg_base_hi [4];
  bit [31:0] reg_ctrl [4];
  bit [31:0] reg_rid [4];
  bit [31:0] reg_vf_rid [4];

  function automatic void reset_registers();
    reg_cpl_timeout = 32'd16;
    reg_pll_ctrl = 32'h00000A00;
    err_clear_armed = 0;
    for (int k = 0; k < 8; k++) begin
      reg_err_mask[k] = 0;
      reg_err_clear[k] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      reg_base_lo[p] = 0;
      reg_base_hi[p] = 0;
      reg_ctrl[p] = 32'h0000000C;
      reg_rid[p] = 0;
      reg_vf_rid[p] = 0;
    end
  endfunction

  function automatic flr_config staged_config();
    flr_config config_value;
    config_value = new();
    for (int p = 0; p < 4; p++) begin
      config_value.base[p] = {reg_base_hi[p], reg_base_lo[p]};
      config_value.stride_log2[p] = int'(reg_ctrl[p][5:0]);
      config_value.pf_enable[p] = reg_ctrl[p][8];
      config_value.vf_enable[p] = reg_ctrl[p][9];
      config_value.num_vfs[p] = int'(reg_ctrl[p][23:16]);
      config_value.pf_rid[p] = reg_rid[p][15:0];
      config_value.first_vf_offset[p] = reg_vf_rid[p][15:0];
      config_value.vf_stride[p] = reg_vf_rid[p][31:16];
    end
    config_value.cpl_timeout = int'(reg_cpl_timeout[19:0]);
    for (int f = 0; f < num_func; f++)
      config_value.err_mask[f] = reg_err_mask[f / 32][f % 32];
    return config_value;
  endfunction

  // FAILURE
  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("BENCH FAIL %s", reason);
    $finish;
  endfunction

  // WATCHDOG
  real watchdog_ns;
  initial begin
    string names;
    watchdog_ns = 60000.0;
    // 60 us for each test of the run
    if ($value$plusargs("test=%s", names))
      foreach (names[i])
        if (names[i] == ",")
          watchdog_ns += 60000.0;
    #1;
    #(watchdog_ns);
    bench_fail($sformatf("watchdog: run %s hung at %0t", test_name, $time));
  end

  // TLP BUILDERS
  function automatic bit [127:0] build_request(int kind, bit [63:0] address, int length_dw, bit [15:0] requester,
                                                bit [9:0] tag);
    bit [127:0] hdr;
    bit four_dw;
    hdr = 128'd0;
    four_dw = address[63:32] != 0;
    hdr[31:29] = (kind == KIND_MWR) ? {2'b01, four_dw} : {2'b00, four_dw};
    hdr[28:24] = 5'b00000;
    hdr[22:20] = 3'(random_range(0, 7));
    hdr[18] = random32() & 1;
    hdr[13:12] = 2'(random_range(0, 3));
    hdr[9:0] = 10'(length_dw);
    hdr[63:48] = requester;
    hdr[39:32] = 8'hFF;
    hdr = set_request_tag(hdr, tag);
    if (four_dw) begin
      hdr[95:64] = address[63:32];
      hdr[127:98] = address[31:2];
    end
    else
      hdr[95:66] = address[31:2];
    return hdr;
  endfunction

  // Completion to a request header: status 0 SC, 1 UR, 4 CA
  function automatic bit [127:0] build_completion(bit [127:0] request, bit [15:0] completer, int status, bit with_data);
    bit [127:0] hdr;
    bit [63:0] address;
    address = request_address(request);
    hdr = 128'd0;
    hdr[31:29] = with_data ? 3'b010 : 3'b000;
    hdr[28:24] = 5'b01010;
    hdr[23] = request[23];
    hdr[22:20] = request[22:20];
    hdr[19] = request[19];
    hdr[18] = request[18];
    hdr[13:12] = request[13:12];
    hdr[9:0] = with_data ? request[9:0] : 10'd0;
    hdr[63:48] = completer;
    hdr[47:45] = 3'(status);
    hdr[43:32] = 12'(4 * dword_length(request));
    hdr[95:80] = request[63:48];
    hdr[79:72] = request[47:40];
    hdr[70:64] = {address[6:2], 2'b00};
    return hdr;
  endfunction

  // HOST: choose the next TLP on pcie_rx
  function automatic int pick_function(ref bit targets [MAX_FUNC], input bit enabled_only);
    int list [$];
    for (int f = 0; f < num_func; f++)
      if (targets[f] && (!enabled_only || model.cfg.enabled(f)))
        list.push_back(f);
    if (list.size() == 0)
      return -1;
    return list[random_range(0, list.size() - 1)];
  endfunction

  function automatic bit [63:0] function_address(int f, int block_offset_dw, int length_dw);
    int p;
    int n;
    bit [63:0] address;
    bit [63:0] offset;
    int stride;
    p = model.cfg.pf_of(f);
    n = model.cfg.vf_of(f);
    stride = model.cfg.stride_log2[p];
    offset = {random32(), random32()};
    offset = offset & ((64'd1 << stride) - 1);
    offset[5:0] = 6'(block_offset_dw * 4);
    address = model.cfg.slot_address(p, n) + offset;
    return address;
  endfunction

  // An address that no enabled PF aperture holds
  function automatic bit [63:0] unclaimed_address();
    bit [63:0] address;
    int queue;
    for (int attempt = 0; attempt < 64; attempt++) begin
      address = {16'hF000 | 16'(random32()), random32() & 32'hFFFF0000, 16'h0000};
      address[5:0] = 0;
      if (model.cfg.decode(address, queue) < 0)
        return address;
    end
    return 64'hFFFF_FFFF_FFFF_0000;
  endfunction

  function automatic bit [9:0] free_host_tag();
    int tag;
    tag = random_range(0, 1023);
    for (int k = 0; k < 1024; k++) begin
      if (!host_tag_busy[(tag + k) % 1024])
        return 10'((tag + k) % 1024);
    end
    bench_fail("host ran out of tags");
    return 0;
  endfunction

  // HOST: enabled target functions in turn
  function automatic int next_host_function();
    for (int k = 0; k < num_func; k++) begin
      int f;
      f = (host_next_function + k) % num_func;
      if (host_target[f] && model.cfg.enabled(f)) begin
        host_next_function = (f + 1) % num_func;
        return f;
      end
    end
    return -1;
  endfunction

  task automatic host_choose(bit np_ok_now, bit ready_now);
    int kind;
    int f;
    int length;
    int block_offset;
    bit [63:0] address;
    host_busy = 0;
    host_is_completion = 0;
    // completions to device reads first
    if (!host_hold_completions) begin
      int pick;
      pick = -1;
      for (int i = 0; i < host_cpl_due.size() && i < 16; i++)
        if (host_cpl_due[i] <= cycle) begin
          pick = i;
          if (host_fifo_order || chance(50))
            break;
        end
      if (pick >= 0) begin
        host_hdr = host_cpl_hdr[pick];
        host_data[0] = host_cpl_data[pick];
        host_cpl_hdr.delete(pick);
        host_cpl_data.delete(pick);
        host_cpl_due.delete(pick);
        host_beats = 1;
        host_busy = 1;
        host_is_completion = 1;
        return;
      end
    end
    if (!host_requests_on || !chance(host_request_pct))
      return;
    kind = chance(host_mrd_pct) ? KIND_MRD : KIND_MWR;
    // a read only where it is taken at once: np_ok and ready are both up
    if (kind == KIND_MRD && !host_mrd_ignore_np_ok && !(np_ok_now && ready_now))
      kind = KIND_MWR;
    if (chance(host_other_pct)) begin
      // IO write: a kind the block drops
      host_hdr = 128'd0;
      host_hdr[31:29] = 3'b010;
      host_hdr[28:24] = 5'b00010;
      host_hdr[9:0] = 10'd1;
      host_hdr[95:66] = random32();
      host_data[0] = random512();
      host_beats = 1;
      host_busy = 1;
      return;
    end
    if (chance(host_unclaimed_pct))
      f = -1;
    else if (host_round_robin)
      f = next_host_function();
    else
      f = pick_function(host_target, 1);
    if (kind == KIND_MRD) begin
      length = random_range(1, 16);
      block_offset = random_range(0, 16 - length);
      address = (f < 0) ? unclaimed_address() : function_address(f, block_offset, length);
      address[5:2] = 4'(block_offset);
      host_hdr = build_request(KIND_MRD, address, length, 16'(random32()), free_host_tag());
      host_tag_busy[request_tag(host_hdr)] = 1;
      host_data[0] = random512();
      host_beats = 1;
    end
    else begin
      host_beats = random_range(host_min_beats, host_max_beats);
      address = (f < 0) ? unclaimed_address() : function_address(f, 0, 16 * host_beats);
      if (host_fixed_on)
        address = host_fixed_address;
      address[5:0] = 0;
      host_hdr = build_request(KIND_MWR, address, 16 * host_beats, 16'(random32()), 10'(random32()));
      for (int k = 0; k < 4; k++)
        host_data[k] = random512();
    end
    host_busy = 1;
  endtask

  // HOST: react to a TLP seen on pcie_tx
  task automatic host_receive();
    if (model.sent_read != null) begin
      device_tlp read;
      bit [127:0] request;
      int status;
      read = model.sent_read;
      last_read_tag[read.func] = read.tag_index;
      request = set_request_tag(read.hdr, 10'(TAG_BASE + read.tag_index));
      request[63:48] = read.rid_sent;
      status = 0;
      if (chance(host_error_status_pct))
        status = chance(50) ? 1 : 4;
      host_cpl_hdr.push_back(build_completion(request, 16'h0000, status, status == 0));
      host_cpl_data.push_back(random512());
      host_cpl_due.push_back(cycle + random_range(host_delay_min, host_delay_max));
      // faulty completions: wrong Requester ID, tag outside the table, duplicate
      if (chance(host_bad_cpl_pct)) begin
        bit [127:0] bad;
        int variant;
        bad = build_completion(request, 16'h0000, 0, 1);
        variant = random_range(0, 2);
        if (variant == 0)
          bad[95:80] = bad[95:80] ^ 16'h8001;
        if (variant == 1) begin
          // Tag[9:8] = 00 or 11
          bad[23] = random32() & 1;
          bad[19] = bad[23];
        end
        host_cpl_hdr.push_back(bad);
        host_cpl_data.push_back(random512());
        host_cpl_due.push_back(cycle + random_range(host_delay_min, host_delay_max) + (variant == 2 ? 20 : 0));
      end
    end
    if (model.answered_read != null)
      host_tag_busy[model.answered_read.tag] = 0;
  endtask

  // QUEUE ENGINES: choose the next TLP on qe_tx
  function automatic int free_handle();
    for (int k = 0; k < 1024; k++) begin
      int h;
      h = (qe_next_handle + k) % 1024;
      if (!qe_handle_busy[h]) begin
        qe_next_handle = (h + 1) % 1024;
        return h;
      end
    end
    return -1;
  endfunction

  task automatic qe_choose(bit np_ok_now, bit ready_now);
    int kind;
    int f;
    bit [63:0] address;
    qe_busy = 0;
    if (!qe_hold_completions) begin
      int pick;
      pick = -1;
      for (int i = 0; i < qe_cpl_due.size() && i < 16; i++)
        if (qe_cpl_due[i] <= cycle) begin
          pick = i;
          break;
        end
      if (pick >= 0) begin
        qe_hdr = qe_cpl_hdr[pick];
        qe_data[0] = qe_cpl_data[pick];
        qe_function = qe_cpl_function[pick];
        qe_queue = qe_cpl_queue[pick];
        qe_handle = qe_cpl_handle[pick];
        qe_id = 0;
        qe_cpl_hdr.delete(pick);
        qe_cpl_data.delete(pick);
        qe_cpl_function.delete(pick);
        qe_cpl_queue.delete(pick);
        qe_cpl_handle.delete(pick);
        qe_cpl_due.delete(pick);
        qe_beats = 1;
        qe_busy = 1;
        return;
      end
    end
    if (qe_script_function.size() > 0) begin
      // a scripted read waits for a cycle with np_ok and ready
      if (qe_script_kind[0] == KIND_MRD && !(np_ok_now && ready_now))
        return;
      f = qe_script_function.pop_front();
      kind = qe_script_kind.pop_front();
    end
    else begin
      if (!qe_requests_on || !chance(qe_request_pct))
        return;
      if (chance(qe_disabled_pct)) begin
        f = random_range(0, num_func - 1);
        if (model.cfg.enabled(f))
          f = pick_function(qe_target, 1);
      end
      else
        f = pick_function(qe_target, 1);
      if (f < 0)
        return;
      kind = chance(qe_mrd_pct) ? KIND_MRD : KIND_MWR;
      if (kind == KIND_MRD && !qe_mrd_ignore_np_ok && !(np_ok_now && ready_now))
        kind = KIND_MWR;
    end
    qe_function = f;
    qe_queue = random_range(0, 1023);
    qe_id = qe_next_id;
    qe_next_id++;
    address = {32'(qe_id), random32()};
    if (kind == KIND_MRD) begin
      int length;
      int block_offset;
      qe_handle = free_handle();
      if (qe_handle < 0)
        bench_fail("engines ran out of handles");
      length = random_range(1, 16);
      block_offset = random_range(0, 16 - length);
      address[5:2] = 4'(block_offset);
      qe_hdr = build_request(KIND_MRD, address, length, 16'(random32()), 10'(random32()));
      qe_beats = 1;
      qe_data[0] = random512();
    end
    else begin
      qe_handle = random_range(0, 1023);
      qe_beats = random_range(1, qe_max_beats);
      address[5:0] = 0;
      qe_hdr = build_request(KIND_MWR, address, 16 * qe_beats, 16'(random32()), 10'(random32()));
      for (int k = 0; k < 4; k++)
        qe_data[k] = random512();
    end
    qe_busy = 1;
  endtask

  // QUEUE ENGINES: react to a beat seen on qe_rx
  task automatic qe_receive();
    if (model.forwarded_read != null) begin
      host_request read;
      bit [127:0] hdr;
      read = model.forwarded_read;
      hdr = build_completion(read.hdr, 16'(random32()), 0, 1);
      qe_cpl_hdr.push_back(hdr);
      qe_cpl_data.push_back(random512());
      qe_cpl_function.push_back(read.func);
      qe_cpl_queue.push_back(read.queue);
      qe_cpl_handle.push_back(read.handle);
      qe_cpl_due.push_back(cycle + random_range(qe_delay_min, qe_delay_max));
    end
    if (model.delivered_read != null) begin
      qe_handle_busy[model.delivered_read.handle] = 0;
      qe_reads_outstanding--;
    end
  endtask

  // The engines drop a frozen function's reads and pending completions when they acknowledge.
  task automatic qe_forget_function(int f);
    for (int h = 0; h < 1024; h++)
      if (qe_handle_busy[h] && qe_handle_function[h] == f) begin
        qe_handle_busy[h] = 0;
        qe_reads_outstanding--;
      end
    for (int i = qe_cpl_due.size() - 1; i >= 0; i--)
      if (qe_cpl_function[i] == f && chance(50)) begin
        qe_cpl_hdr.delete(i);
        qe_cpl_data.delete(i);
        qe_cpl_function.delete(i);
        qe_cpl_queue.delete(i);
        qe_cpl_handle.delete(i);
        qe_cpl_due.delete(i);
      end
  endtask

  // RESET OF THE BENCH'S CORE-SIDE STATE
  task automatic core_reset_seen();
    model.reset_core();
    // The controller is not reset with the block: it keeps the beat that waits for
    // ready and then sends the rest of its TLP, whose sop beat the block lost.
    if (!(host_keep_tlp_on_reset && host_busy && host_beat > 0 && !host_is_completion))
      host_busy = 0;
    qe_busy = 0;
    for (int t = 0; t < 1024; t++)
      host_tag_busy[t] = 0;
    for (int h = 0; h < 1024; h++)
      qe_handle_busy[h] = 0;
    qe_reads_outstanding = 0;
    qe_script_function.delete();
    qe_script_kind.delete();
    qe_cpl_hdr.delete();
    qe_cpl_data.delete();
    qe_cpl_function.delete();
    qe_cpl_queue.delete();
    qe_cpl_handle.delete();
    qe_cpl_due.delete();
    qe_ack_function.delete();
    qe_ack_due.delete();
    event_due.delete();
    event_function.delete();
    event_kind.delete();
    lost_check_edge.delete();
    lost_event_edge.delete();
    lost_done_edge.delete();
    p_qe_rx_stalled = 0;
    p_pcie_tx_stalled = 0;
    first_ready_edge = -1;
  endtask

  host_completion host_completion_probe;

  // LOST SLOTS over one scrub: idle output cycles less the input beats that were dropped
  task automatic lost_slot_window(int event_edge, int done_edge);
    int idle;
    int dropped;
    int lost;
    if (done_edge - event_edge > 3000)
      return;
    for (int t = event_edge; t <= done_edge; t++)
      if (!full_load_log[t % 4096])
        return;
    idle = 0;
    for (int t = event_edge; t <= done_edge; t++) begin
      if (!rx_moved_log[t % 4096])
        idle++;
      if (!tx_moved_log[t % 4096])
        idle++;
    end
    dropped = 0;
    for (int t = event_edge - 40; t <= done_edge; t++) begin
      beat_record record;
      int latency;
      record = rx_in_log[t % 4096];
      if (record != null) begin
        latency = ($cast(host_completion_probe, record)) ? model.cpl_latency_min : model.rx_latency_min;
        if (t + latency >= event_edge && t + latency <= done_edge && !record.moved[rx_in_beat[t % 4096]])
          dropped++;
      end
      record = tx_in_log[t % 4096];
      if (record != null) begin
        latency = model.tx_latency_min;
        if (t + latency >= event_edge && t + latency <= done_edge && !record.moved[tx_in_beat[t % 4096]])
          dropped++;
      end
    end
    lost = idle - dropped;
    if (lost < 0)
      lost = 0;
    lost_windows++;
    $display("scrub window edges %0d..%0d: idle slots %0d, dropped beats %0d, lost %0d", event_edge, done_edge, idle, dropped, lost);
    if (lost > model.lost_slots_max)
      model.lost_slots_max = lost;
  endtask

  // CORE EDGE: what moved at this edge
  task automatic process_edge();
    bit in_reset;
    model.now = cycle;
    // The first edge after the PLL restarted is a reset edge: lock low holds the core in reset.
    in_reset = !s_rst_n || !rst_n || rst_asserted_flag || pll_reset_seen;
    if (in_reset) begin
      if (reset_edges == 0)
        core_reset_seen();
      reset_edges++;
      check_quiet_outputs((!s_rst_n || !rst_n || rst_asserted_flag) ? "rst_n low" : "PLL reset");
      rst_asserted_flag = 0;
      pll_reset_seen = 0;
      release_edge = -1;
      return;
    end
    // Judging starts after the first reset; the start-up window bound is the smallest
    // CPL_TIMEOUT the bench ever programs (4), since a COMMIT may shorten the window.
    if (reset_edges > 0) begin
      reset_edges = 0;
      release_edge = cycle;
      startup_window = 4 * 64;
      judge = 1;
    end
    if (!judge)
      return;
    // the core leaves reset some edges after release and then loads its configuration
    if (cycle - release_edge <= 4)
      check_quiet_outputs("core reset");
    if (s_qe_tx_np_ok && cycle - release_edge < startup_window)
      bench_fail($sformatf("qe_tx_np_ok high %0d edges after core reset, start-up window is %0d", cycle - release_edge, startup_window));
    if (first_ready_edge < 0 && s_pcie_rx_ready)
      first_ready_edge = cycle;

    // outputs
    rx_moved_log[cycle % 4096] = 0;
    tx_moved_log[cycle % 4096] = 0;
    full_load_log[cycle % 4096] = s_full_load;
    rx_in_log[cycle % 4096] = null;
    tx_in_log[cycle % 4096] = null;
    model.cpl_wait_edge(s_qe_rx_ready);
    model.rx_ready_edge(s_pcie_rx_ready);
    if (s_qe_rx_valid && s_qe_rx_ready) begin
      model.qe_rx_beat(s_qe_rx_sop, s_qe_rx_eop, s_qe_rx_abort, s_qe_rx_data, s_qe_rx_hdr,
                       int'(s_qe_rx_function), int'(s_qe_rx_queue), int'(s_qe_rx_handle));
      qe_receive();
      rx_moved_log[cycle % 4096] = 1;
      if (window_open)
        rx_window_beats++;
    end
    if (s_pcie_tx_np_ok)
      pcie_tx_np_low_edges = 0;
    else begin
      if (pcie_tx_np_low_edges == 0)
        model.np_sent_while_low = 0;
      pcie_tx_np_low_edges++;
    end
    if (s_pcie_tx_valid && s_pcie_tx_ready) begin
      model.pcie_tx_beat(s_pcie_tx_sop, s_pcie_tx_eop, s_pcie_tx_abort, s_pcie_tx_data, s_pcie_tx_hdr,
                         pcie_tx_np_low_edges > 0);
      if (s_pcie_tx_sop)
        tx_sop_count++;
      if (s_pcie_tx_sop && s_pcie_tx_hdr[31:24] == 8'h0A && s_pcie_tx_hdr[47:45] == 3'b001) begin
        last_ur_edge = cycle;
        last_ur_sop = tx_sop_count;
      end
      host_receive();
      tx_moved_log[cycle % 4096] = 1;
      if (window_open)
        tx_window_beats++;
    end
    if (s_qe_frz_valid) begin
      model.frz_notice(int'(s_qe_frz_function), int'(s_qe_frz_kind));
      if (s_qe_frz_kind != 2 && s_qe_frz_function < num_func) begin
        qe_ack_function.push_back(int'(s_qe_frz_function));
        qe_ack_due.push_back(cycle + random_range(qe_ack_min, qe_ack_max));
      end
    end
    if (s_iso_done_valid) begin
      model.iso_done(int'(s_iso_done_function));
      lost_check_edge.push_back(cycle + 200);
      lost_event_edge.push_back(model.finished_events[model.finished_events.size() - 1].edge_taken);
      lost_done_edge.push_back(cycle);
    end
    if (s_iso_release_valid)
      model.iso_release(int'(s_iso_release_function));

    // inputs
    if (s_iso_event_valid)
      model.iso_event(int'(s_iso_event_function), int'(s_iso_event_kind));
    if (s_qe_frz_ack_valid)
      model.frz_ack(int'(s_qe_frz_ack_function));
    if (s_pcie_rx_valid && s_pcie_rx_ready && host_busy) begin
      if (host_beat == 0) begin
        if (host_is_completion)
          host_record = model.host_cpl(host_hdr, host_data[0]);
        else
          host_record = model.host_tlp(host_hdr, host_data, host_beats, host_tlp_np_ok);
      end
      else
        model.host_beat(host_record, host_beat);
      rx_in_log[cycle % 4096] = host_record;
      rx_in_beat[cycle % 4096] = host_beat;
      host_beat++;
      if (host_beat == host_beats) begin
        host_busy = 0;
        if (!host_is_completion && tlp_kind(host_hdr) == KIND_MRD && host_record != null) begin
          host_request request;
          if ($cast(request, host_record))
            if (!request.entry_held && !request.ur_required && request.kind == KIND_MRD && !request.to_engine)
              host_tag_busy[request_tag(host_hdr)] = 0;
        end
      end
    end
    if (s_qe_tx_valid && s_qe_tx_ready && qe_busy) begin
      if (qe_beat == 0) begin
        device_tlp record;
        record = model.device_tlp_taken(qe_hdr, qe_data, qe_beats, qe_function, qe_queue, qe_handle, qe_id, qe_tlp_np_ok);
        qe_record = record;
        if (tlp_kind(qe_hdr) == KIND_MRD && qe_tlp_np_ok && model.cfg.enabled(qe_function)) begin
          qe_handle_busy[qe_handle] = 1;
          qe_handle_function[qe_handle] = qe_function;
          qe_reads_outstanding++;
        end
      end
      else
        model.device_beat(qe_record, qe_beat);
      tx_in_log[cycle % 4096] = qe_record;
      tx_in_beat[cycle % 4096] = qe_beat;
      qe_beat++;
      if (qe_beat == qe_beats)
        qe_busy = 0;
    end

    // stall rule: a stalled beat stays until taken, unless isolation kills it
    if (p_qe_rx_stalled) begin
      bit same;
      same = s_qe_rx_valid && s_qe_rx_data == p_qe_rx_data && s_qe_rx_hdr == p_qe_rx_hdr
             && s_qe_rx_function == p_qe_rx_function && s_qe_rx_queue == p_qe_rx_queue
             && s_qe_rx_handle == p_qe_rx_handle && s_qe_rx_sop == p_qe_rx_sop && s_qe_rx_eop == p_qe_rx_eop
             && s_qe_rx_abort == p_qe_rx_abort;
      if (!same && !(p_qe_rx_function < num_func && (model.frozen[p_qe_rx_function] || model.near_boundary(p_qe_rx_function))))
        bench_fail($sformatf("qe_rx changed a stalled beat of function %0d at edge %0d", p_qe_rx_function, cycle));
    end
    if (p_pcie_tx_stalled) begin
      bit same;
      same = s_pcie_tx_valid && s_pcie_tx_data == p_pcie_tx_data && s_pcie_tx_hdr == p_pcie_tx_hdr
             && s_pcie_tx_sop == p_pcie_tx_sop && s_pcie_tx_eop == p_pcie_tx_eop && s_pcie_tx_abort == p_pcie_tx_abort;
      if (!same && !(p_pcie_tx_function >= 0 && (model.frozen[p_pcie_tx_function] || model.near_boundary(p_pcie_tx_function))))
        bench_fail($sformatf("pcie_tx changed a stalled beat of function %0d at edge %0d", p_pcie_tx_function, cycle));
    end

    // np_ok and ready rules
    if (pcie_tx_np_low_edges >= 4 && s_qe_tx_np_ok)
      bench_fail("qe_tx_np_ok high while pcie_tx_np_ok has been low for 4 edges");
    if (s_qe_rx_ready)
      qe_rx_ready_high_edges++;
    else
      qe_rx_ready_high_edges = 0;
    if (s_pcie_tx_ready)
      pcie_tx_ready_high_edges++;
    else
      pcie_tx_ready_high_edges = 0;
    // The drain hold may take ready low while a completion waits in the
    // buffer; the hold ends 4 edges after the last buffered line is read
    // (candidate, hold and ready registers), 2 edges after the bench sees it
    // leave qe_rx, so 8 edges are allowed.
    if (model.backlog_present())
      no_backlog_edges = 0;
    else
      no_backlog_edges++;
    if (model.core_up && first_ready_edge >= 0 && cycle > first_ready_edge + 64 && qe_rx_ready_high_edges > 64 && !s_pcie_rx_ready
        && no_backlog_edges > 8)
      bench_fail("pcie_rx_ready low without qe_rx back-pressure or a buffered completion");
    if (model.core_up && first_ready_edge >= 0 && cycle > first_ready_edge + 64 && pcie_tx_ready_high_edges > 64
        && cycle - last_ur_edge > 64 && !s_qe_tx_ready)
      bench_fail("qe_tx_ready low without pcie_tx back-pressure or UR completions");

    // lost-slot windows once the scrub's beats have settled
    while (lost_check_edge.size() > 0 && lost_check_edge[0] <= cycle) begin
      lost_slot_window(lost_event_edge[0], lost_done_edge[0]);
      void'(lost_check_edge.pop_front());
      void'(lost_event_edge.pop_front());
      void'(lost_done_edge.pop_front());
    end
    model.tick();
  endtask

  // Ports at this edge (e_open_ports), or at once when the core clock is stopped
  function automatic void check_quiet_outputs(string phase, bit clock_stopped = 0);
    bit [8:0] ports;
    string place;
    ports = clock_stopped ? open_ports : e_open_ports;
    place = clock_stopped ? $sformatf("at %0.3f ns with the core clock stopped", $realtime) : $sformatf("at edge %0d", cycle);
    if (ports != 0)
      bench_fail($sformatf("a port accepts or offers a transfer in %s %s: rx_ready %0d rx_np_ok %0d qe_tx_ready %0d qe_tx_np_ok %0d tx_valid %0d qe_rx_valid %0d frz %0d done %0d release %0d (pcie_rx_valid %0d qe_tx_valid %0d)",
                           phase, place, ports[8], ports[7], ports[6], ports[5], ports[4], ports[3], ports[2], ports[1], ports[0],
                           pcie_rx_valid, qe_tx_valid));
  endfunction

  // CORE EDGE: drive the inputs for the next edge
  task automatic drive_inputs();
    bit np_ok_now;
    bit ready_now;
    bit host_valid;
    bit qe_valid;
    // sinks
    qe_rx_ready = traffic_on ? chance(qe_rx_ready_pct) : 1'b1;
    pcie_tx_ready = traffic_on ? chance(pcie_tx_ready_pct) : 1'b1;
    pcie_tx_np_ok = pcie_tx_np_ok_level;
    #0.01;
    // host
    // host and engines present beats across a reset too: the reset check fails a beat taken in reset
    if (traffic_on && !host_busy && judge) begin
      host_choose(pcie_rx_np_ok, pcie_rx_ready);
      host_beat = 0;
      host_tlp_np_ok = pcie_rx_np_ok;
    end
    host_valid = host_busy;
    // idle edge inside a TLP: valid low between two of its beats, never before
    // the sop (doc/interface.rst allows it; a beat moves only with valid high).
    // chance() is drawn only with the knob set, so other runs keep their stimulus.
    if (host_valid && host_beat > 0 && host_gap_pct > 0) begin
      if (chance(host_gap_pct))
        host_valid = 0;
    end
    pcie_rx_valid = host_valid;
    pcie_rx_sop = host_valid && host_beat == 0;
    pcie_rx_eop = host_valid && host_beat == host_beats - 1;
    pcie_rx_hdr = (host_beat == 0) ? host_hdr : {random32(), random32(), random32(), random32()};
    pcie_rx_data = host_data[host_beat < 4 ? host_beat : 0];
    // engines
    if (traffic_on && !qe_busy && judge) begin
      qe_choose(qe_tx_np_ok, qe_tx_ready);
      qe_beat = 0;
      qe_tlp_np_ok = qe_tx_np_ok;
    end
    qe_valid = qe_busy && !(qe_hold_rest && qe_beat > 0);
    qe_tx_valid = qe_valid;
    qe_tx_sop = qe_valid && qe_beat == 0;
    qe_tx_eop = qe_valid && qe_beat == qe_beats - 1;
    qe_tx_hdr = (qe_beat == 0) ? qe_hdr : {random32(), random32(), random32(), random32()};
    qe_tx_data = qe_data[qe_beat < 4 ? qe_beat : 0];
    qe_tx_function = 8'(qe_function);
    qe_tx_queue = 10'(qe_queue);
    qe_tx_handle = 10'(qe_handle);
    // isolation events, one per cycle
    iso_event_valid = 0;
    if (event_in_reset_armed && cycle == event_in_reset_cycle + 1) begin
      // second core edge after rst_n rose: the core is still in reset and ignores it
      event_in_reset_armed = 0;
      iso_event_valid = 1;
      iso_event_function = 8'd6;
      iso_event_kind = 0;
    end
    else if (event_at_first_ready && pcie_rx_ready && judge && reset_edges == 0) begin
      event_at_first_ready = 0;
      iso_event_valid = 1;
      iso_event_function = 8'd5;
      iso_event_kind = 0;
    end
    else if (event_due.size() > 0 && event_due[0] <= cycle) begin
      iso_event_valid = 1;
      iso_event_function = 8'(event_function[0]);
      iso_event_kind = event_kind[0][0];
      void'(event_due.pop_front());
      void'(event_function.pop_front());
      void'(event_kind.pop_front());
    end
    // freeze acknowledgements
    qe_frz_ack_valid = 0;
    for (int i = 0; i < qe_ack_due.size(); i++)
      if (qe_ack_due[i] <= cycle && !qe_ack_hold[qe_ack_function[i]]) begin
        qe_frz_ack_valid = 1;
        qe_frz_ack_function = 8'(qe_ack_function[i]);
        if (model.frozen[qe_ack_function[i]])
          qe_forget_function(qe_ack_function[i]);
        qe_ack_due.delete(i);
        qe_ack_function.delete(i);
        break;
      end
  endtask

  task automatic sample_outputs();
    s_rst_n = rst_n;
    s_pcie_rx_valid = pcie_rx_valid;
    s_pcie_rx_ready = pcie_rx_ready;
    s_pcie_rx_sop = pcie_rx_sop;
    s_pcie_rx_np_ok = pcie_rx_np_ok;
    s_pcie_tx_valid = pcie_tx_valid;
    s_pcie_tx_ready = pcie_tx_ready;
    s_pcie_tx_sop = pcie_tx_sop;
    s_pcie_tx_eop = pcie_tx_eop;
    s_pcie_tx_abort = pcie_tx_abort;
    s_pcie_tx_data = pcie_tx_data;
    s_pcie_tx_hdr = pcie_tx_hdr;
    s_pcie_tx_np_ok = pcie_tx_np_ok;
    s_qe_rx_valid = qe_rx_valid;
    s_qe_rx_ready = qe_rx_ready;
    s_qe_rx_sop = qe_rx_sop;
    s_qe_rx_eop = qe_rx_eop;
    s_qe_rx_abort = qe_rx_abort;
    s_qe_rx_data = qe_rx_data;
    s_qe_rx_hdr = qe_rx_hdr;
    s_qe_rx_function = qe_rx_function;
    s_qe_rx_queue = qe_rx_queue;
    s_qe_rx_handle = qe_rx_handle;
    s_qe_tx_valid = qe_tx_valid;
    s_qe_tx_ready = qe_tx_ready;
    s_qe_tx_np_ok = qe_tx_np_ok;
    s_qe_frz_valid = qe_frz_valid;
    s_qe_frz_function = qe_frz_function;
    s_qe_frz_kind = qe_frz_kind;
    s_qe_frz_ack_valid = qe_frz_ack_valid;
    s_qe_frz_ack_function = qe_frz_ack_function;
    s_iso_event_valid = iso_event_valid;
    s_iso_event_function = iso_event_function;
    s_iso_event_kind = iso_event_kind;
    s_iso_done_valid = iso_done_valid;
    s_iso_done_function = iso_done_function;
    s_iso_release_valid = iso_release_valid;
    s_iso_release_function = iso_release_function;
    s_full_load = pcie_rx_valid && qe_tx_valid && qe_rx_ready && pcie_tx_ready && pcie_tx_np_ok;
    // stall bookkeeping for the next edge
    p_qe_rx_stalled = judge && qe_rx_valid && !qe_rx_ready && reset_edges == 0;
    p_qe_rx_data = qe_rx_data;
    p_qe_rx_hdr = qe_rx_hdr;
    p_qe_rx_function = qe_rx_function;
    p_qe_rx_queue = qe_rx_queue;
    p_qe_rx_handle = qe_rx_handle;
    p_qe_rx_sop = qe_rx_sop;
    p_qe_rx_eop = qe_rx_eop;
    p_qe_rx_abort = qe_rx_abort;
    p_pcie_tx_stalled = judge && pcie_tx_valid && !pcie_tx_ready && reset_edges == 0;
    p_pcie_tx_data = pcie_tx_data;
    p_pcie_tx_hdr = pcie_tx_hdr;
    p_pcie_tx_sop = pcie_tx_sop;
    p_pcie_tx_eop = pcie_tx_eop;
    p_pcie_tx_abort = pcie_tx_abort;
    if (model.tx_current != null && !pcie_tx_sop)
      p_pcie_tx_function = model.tx_current.func;
    else
      p_pcie_tx_function = model.peek_tx_function(pcie_tx_hdr);
  endtask

  // CORE DOMAIN LOOP
  realtime last_edge_time;
  initial begin
    cycle = 0;
    last_edge_time = 0.0;
    forever begin
      @(posedge clk_out_w);
      cycle++;
      e_open_ports = open_ports_at_edge();
      if (scan_phase) begin
        last_edge_time = $realtime;
        continue;
      end
      // the core clock stopped: the PLL was reset and the core with it
      if ($realtime - last_edge_time > 20.0)
        pll_reset_seen = 1;
      last_edge_time = $realtime;
      process_edge();
      #0.05;
      drive_inputs();
      #0.04;
      sample_outputs();
    end
  end

  // RING MASTER
  localparam int RING_NODE = 2;
  int ring_cycle;
  bit ring_paused;
  int ring_reset_edges;
  int ring_up_edges;
  bit [50:0] ring_send_queue [$];
  bit [50:0] ring_response_queue [$];
  bit ring_noise;
  bit ring_noise_all;   // every idle flit is a valid flit for another node
  // flit: {valid, cmd[1:0], node[3:0], addr[11:0], data[31:0]}
  bit [50:0] ring_in_previous;
  int ring_in_previous_up;
  bit [50:0] ring_out_sample;
  bit [50:0] ring_in_sample;
  int ring_flits_dropped;
  bit judge_ring;
  bit s_ring_rst_n;
  // set by every fall of rst_n, so that a pulse between two ring samples
  // still reads as a ring reset (rst_n round C of test_pll_rst_n: 2 ns)
  bit ring_rst_pulse;
  always @(negedge rst_n)
    ring_rst_pulse = 1;

  function automatic bit [50:0] flit(bit valid, bit [1:0] cmd, bit [3:0] node, bit [11:0] addr, bit [31:0] data);
    return {valid, cmd, node, addr, data};
  endfunction

  bit num_vf_known;

  function automatic bit [31:0] partial_mask();
    return (32'd1 << (num_func % 32)) - 1;
  endfunction

  // expected read data of a register that the bench can predict; -1 in the top bit when it can't
  function automatic bit [32:0] register_value(bit [11:0] addr);
    int k;
    int p;
    if (addr == 12'h000)
      return {!num_vf_known, 32'h4F4B0001 | (32'(num_vf) << 8)};
    if (addr == 12'h008)
      return {1'b0, reg_cpl_timeout};
    if (addr == 12'h010)
      return {1'b0, reg_pll_ctrl};
    if (addr == 12'h004 || addr == 12'h014 || (addr >= 12'h020 && addr <= 12'h02C))
      return {1'b1, 32'd0};
    if (addr >= 12'h040 && addr < 12'h060) begin
      k = (addr - 12'h040) / 4;
      return {1'b0, (k * 32 >= num_func) ? 32'd0 : reg_err_mask[k]};
    end
    if ((addr >= 12'h080 && addr < 12'h0C0))
      return {(addr - 12'h080) / 4 % 8 * 32 < num_func, 32'd0};
    if (addr >= 12'h0C0 && addr < 12'h0E0) begin
      k = (addr - 12'h0C0) / 4;
      return {1'b0, (k * 32 >= num_func) ? 32'd0 : reg_err_clear[k]};
    end
    if (addr >= 12'h100 && addr < 12'h180) begin
      p = (addr - 12'h100) / 32;
      case ((addr - 12'h100) % 32)
        0: return {1'b0, reg_base_lo[p]};
        4: return {1'b0, reg_base_hi[p]};
        8: return {1'b0, reg_ctrl[p]};
        12: return {1'b0, reg_rid[p]};
        16: return {1'b0, reg_vf_rid[p]};
        default: return {1'b0, 32'd0};
      endcase
    end
    return {1'b0, 32'd0};
  endfunction

  function automatic void register_write(bit [11:0] addr, bit [31:0] data);
    int k;
    int p;
    if (addr == 12'h008)
      reg_cpl_timeout = {12'd0, data[19:0]};
    if (addr == 12'h010) begin
      if (reg_pll_ctrl[0])
        reg_pll_ctrl[13:8] = data[13:8];
      reg_pll_ctrl[0] = data[0];
    end
    if (addr >= 12'h040 && addr < 12'h060) begin
      k = (addr - 12'h040) / 4;
      if (k * 32 < num_func)
        reg_err_mask[k] = data;
    end
    if (addr >= 12'h0C0 && addr < 12'h0E0) begin
      k = (addr - 12'h0C0) / 4;
      if (k * 32 < num_func) begin
        reg_err_clear[k] = data;
        err_clear_armed = 1;
      end
    end
    if (addr >= 12'h100 && addr < 12'h180) begin
      p = (addr - 12'h100) / 32;
      case ((addr - 12'h100) % 32)
        0: reg_base_lo[p] = data;
        4: reg_base_hi[p] = data;
        8: reg_ctrl[p] = data;
        12: reg_rid[p] = data;
        16: reg_vf_rid[p] = data;
        default: ;
      endcase
    end
  endfunction

  task automatic ring_check();
    bit [50:0] expected;
    // every ring edge from the assertion of rst_n: the value the neighbour takes
    if (judge_ring && !rst_n && ring_valid_at_edge())
      bench_fail("ring_out_valid high at a ring edge in ring reset");
    if (!s_ring_rst_n) begin
      ring_reset_edges++;
      ring_up_edges = 0;
      if (judge_ring && ring_out_sample[50])
        bench_fail("ring_out_valid high in ring reset");
      ring_in_previous = 0;
      return;
    end
    if (ring_reset_edges > 0)
      judge_ring = 1;
    ring_reset_edges = 0;
    ring_up_edges++;
    if (!judge_ring)
      return;
    // the flit taken at the previous edge comes out now
    expected = ring_in_previous;
    if (expected[50] && expected[47:44] == RING_NODE && expected[49:48] <= 1) begin
      bit [32:0] value;
      value = register_value(expected[43:32]);
      if (expected[49:48] == 0) begin
        expected[49:48] = 2'd2;
      end
      else begin
        expected[49:48] = 2'd3;
        expected[31:0] = value[31:0];
      end
      if (ring_out_sample[50] && ring_out_sample[49:48] == 3 && ring_out_sample[47:32] == expected[47:32] && value[32]) begin
        // a register the bench reads as state of the core
        expected[31:0] = ring_out_sample[31:0];
      end
      // bits of functions beyond NUM_FUNC in the last mask word are not judged
      if (ring_out_sample[49:48] == 3 && expected[43:32] >= 12'h040 && expected[43:32] < 12'h060)
        if (((expected[43:32] - 12'h040) / 4) * 32 + 32 > num_func)
          expected[31:0] = (ring_out_sample[31:0] & ~partial_mask()) | (expected[31:0] & partial_mask());
      if (ring_out_sample[49:48] == 3 && expected[43:32] >= 12'h0C0 && expected[43:32] < 12'h0E0)
        if (((expected[43:32] - 12'h0C0) / 4) * 32 + 32 > num_func)
          expected[31:0] = (ring_out_sample[31:0] & ~partial_mask()) | (expected[31:0] & partial_mask());
    end
    if (ring_in_previous_up < 3 && !ring_out_sample[50] && expected[50]) begin
      // taken while the ring node may still be in reset: dropped
      ring_flits_dropped++;
      return;
    end
    if (ring_out_sample[50] != expected[50])
      bench_fail($sformatf("ring_out_valid %0d, expected %0d (flit %h)", ring_out_sample[50], expected[50], ring_in_previous));
    if (!expected[50])
      return;
    if (ring_out_sample != expected)
      bench_fail($sformatf("ring_out flit %h, expected %h (flit in %h)", ring_out_sample, expected, ring_in_previous));
    if (ring_in_previous[47:44] == RING_NODE && ring_in_previous[49:48] == 0)
      register_write(ring_in_previous[43:32], ring_in_previous[31:0]);
    if (ring_in_previous[47:44] == RING_NODE && ring_in_previous[49:48] <= 1)
      ring_response_queue.push_back(ring_out_sample);
  endtask

  initial begin
    ring_cycle = 0;
    ring_reset_edges = 0;
    ring_up_edges = 0;
    ring_in_previous = 0;
    ring_in_previous_up = 0;
    judge_ring = 0;
    s_ring_rst_n = 0;
    ring_out_sample = 0;
    ring_in_sample = 0;
    ring_flits_dropped = 0;
    ring_noise = 0;
    ring_noise_all = 0;
    ring_in_valid = 0;
    ring_in_cmd = 0;
    ring_in_node = 0;
    ring_in_addr = 0;
    ring_in_data = 0;
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      if (ring_paused)
        continue;
      if (verbose)
        $display("ring %0d rst_n %0d in %h out %h", ring_cycle, s_ring_rst_n, ring_in_sample, ring_out_sample);
      ring_check();
      ring_in_previous = ring_in_sample;
      ring_in_previous_up = ring_up_edges;
      #0.1;
      begin
        bit [50:0] next;
        next = flit(0, 2'(random32()), 4'(random32()), 12'(random32()), random32());
        if (ring_send_queue.size() > 0)
          next = ring_send_queue.pop_front();
        else if (ring_noise_all || (ring_noise && chance(30))) begin
          // flits for other nodes, and answers travelling to the master, pass unchanged
          next = flit(1, 2'(random32()), 4'(random32()), 12'(random32()), random32());
          if (next[47:44] == RING_NODE && next[49:48] <= 1)
            next[47:44] = 4'd5;
        end
        {ring_in_valid, ring_in_cmd, ring_in_node, ring_in_addr, ring_in_data} = next;
      end
      #0.1;
      s_ring_rst_n = rst_n && !ring_rst_pulse;
      ring_rst_pulse = 0;
      ring_in_sample = {ring_in_valid, ring_in_cmd, ring_in_node, ring_in_addr, ring_in_data};
      ring_out_sample = {ring_out_valid, ring_out_cmd, ring_out_node, ring_out_addr, ring_out_data};
    end
  end

  task automatic ring_access(bit [1:0] cmd, bit [11:0] addr, bit [31:0] data, output bit [31:0] result);
    bit found;
    int waited;
    int dropped;
    dropped = ring_flits_dropped;
    ring_send_queue.push_back(flit(1, cmd, RING_NODE, addr, data));
    found = 0;
    waited = 0;
    while (!found) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 200)
        bench_fail($sformatf("no ring answer for address %03h", addr));
      // a flit taken while the node was still leaving reset is sent again
      if (ring_flits_dropped != dropped) begin
        dropped = ring_flits_dropped;
        ring_send_queue.push_back(flit(1, cmd, RING_NODE, addr, data));
      end
      foreach (ring_response_queue[i])
        if (ring_response_queue[i][43:32] == addr && ring_response_queue[i][49:48] == cmd + 2) begin
          result = ring_response_queue[i][31:0];
          ring_response_queue.delete(i);
          found = 1;
          break;
        end
    end
  endtask

  task automatic ring_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] result;
    ring_access(0, addr, data, result);
    if (result != data)
      bench_fail($sformatf("ring write acknowledge data %08h, expected %08h", result, data));
  endtask

  task automatic ring_read(bit [11:0] addr, output bit [31:0] data);
    ring_access(1, addr, 0, data);
  endtask

  // CONFIGURATION
  task automatic write_pf(int p, bit [63:0] base, int stride_log2, bit pf_enable, bit vf_enable, int num_vfs,
                          bit [15:0] pf_rid, bit [15:0] first_offset, bit [15:0] stride);
    ring_write(12'(12'h100 + 32 * p), base[31:0]);
    ring_write(12'(12'h104 + 32 * p), base[63:32]);
    ring_write(12'(12'h108 + 32 * p), {8'd0, 8'(num_vfs), 6'd0, vf_enable, pf_enable, 2'd0, 6'(stride_log2)});
    ring_write(12'(12'h10C + 32 * p), {16'd0, pf_rid});
    ring_write(12'(12'h110 + 32 * p), {stride, first_offset});
  endtask

  task automatic standard_config();
    write_pf(0, 64'h0000_0040_0000_0000, 20, 1, 1, 16, 16'h0100, 16'h0010, 16'h0002);
    // PF 1 leaves its top three VF slots disabled
    write_pf(1, 64'h0000_0000_8000_0000, 16, 1, 1, vf_per_pf - 3, 16'h0200, 16'h0004, 16'h0001);
    write_pf(2, 64'h0000_1000_0000_0000, 24, 1, 1, 16, 16'h0300, 16'h0080, 16'h0003);
    write_pf(3, 64'h0000_0000_C000_0000, 12, 1, 1, 40, 16'h0400, 16'h0001, 16'h0001);
    ring_write(12'h008, 32'd4);
  endtask

  // Write COMMIT and wait until the core has loaded the configuration.
  task automatic commit();
    commit_and_watch(0);
  endtask

  // COMMIT write followed by STATUS reads in the next ring cycles. BUSY reads 1
  // from the COMMIT write until the acknowledge is back. The request rises at
  // the edge after the write at the earliest, and request and acknowledge each
  // cross a two-flop synchronizer (ring 4.000 ns or longer, core 1.000 ns), so the
  // acknowledge is not back before the third ring edge after the write: reads
  // 1 to 3 read BUSY = 1.
  localparam int BUSY_READS = 3;

  task automatic commit_and_watch(bit watch_busy);
    bit [31:0] status;
    flr_config next;
    int polls;
    next = staged_config();
    if (watch_busy)
      commit_busy_reads();
    else
      ring_write(12'h004, 32'd1);
    polls = 0;
    do begin
      ring_read(12'h014, status);
      polls++;
      if (polls > 200)
        bench_fail("STATUS.BUSY stays 1 after COMMIT");
    end while (status[1]);
    model.set_config(next);
    if (err_clear_armed) begin
      for (int f = 0; f < num_func; f++)
        if (reg_err_clear[f / 32][f % 32])
          model.err_status[f] = 0;
      err_clear_armed = 0;
    end
  endtask

  // The COMMIT write and BUSY_READS STATUS reads go out in consecutive ring
  // cycles; the answers come back in the same order.
  task automatic commit_busy_reads();
    bit [31:0] answers [$];
    bit acknowledged;
    int waited;
    int dropped;
    dropped = ring_flits_dropped;
    ring_send_queue.push_back(flit(1, 2'd0, RING_NODE, 12'h004, 32'd1));
    for (int i = 0; i < BUSY_READS; i++)
      ring_send_queue.push_back(flit(1, 2'd1, RING_NODE, 12'h014, 32'd0));
    acknowledged = 0;
    waited = 0;
    while (!acknowledged || answers.size() < BUSY_READS) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 200)
        bench_fail("no ring answer to the COMMIT and STATUS reads");
      if (ring_flits_dropped != dropped)
        bench_fail("ring flits dropped around a COMMIT");
      // answers in arrival order; others stay for their own access
      for (int i = 0; i < ring_response_queue.size(); i++) begin
        bit [50:0] answer;
        answer = ring_response_queue[i];
        if (!acknowledged && answer[49:48] == 2'd2 && answer[43:32] == 12'h004) begin
          acknowledged = 1;
          ring_response_queue.delete(i);
          i--;
        end
        else if (acknowledged && answer[49:48] == 2'd3 && answer[43:32] == 12'h014) begin
          answers.push_back(answer[31:0]);
          ring_response_queue.delete(i);
          i--;
        end
      end
    end
    foreach (answers[i])
      if (!answers[i][1])
        bench_fail($sformatf("STATUS.BUSY reads 0 on the read %0d ring cycles after the COMMIT write, before the acknowledge can be back",
                             i + 1));
  endtask

  // Bits of a staged register that the register map defines
  function automatic bit [31:0] defined_bits(bit [11:0] addr);
    if (addr == 12'h008)
      return 32'h000F_FFFF;
    if (addr >= 12'h100 && addr < 12'h180 && (addr - 12'h100) % 32 == 8)
      return 32'h00FF_033F;
    if (addr >= 12'h100 && addr < 12'h180 && (addr - 12'h100) % 32 == 12)
      return 32'h0000_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  // Every staged register reads back as last written, whatever was written to the
  // others since. No COMMIT is written, so the core keeps its configuration.
  task automatic staged_register_sweep();
    bit [11:0] first [$];
    bit [11:0] others [$];
    bit [11:0] every [$];
    bit [31:0] saved [$];
    bit [31:0] pattern;
    bit [31:0] value;
    for (int k = 0; k < 8; k++) begin
      first.push_back(12'(12'h040 + 4 * k));
      first.push_back(12'(12'h0C0 + 4 * k));
    end
    others.push_back(12'h008);
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 5; r++)
        others.push_back(12'(12'h100 + 32 * p + 4 * r));
    foreach (first[i])
      every.push_back(first[i]);
    foreach (others[i])
      every.push_back(others[i]);
    foreach (every[i]) begin
      bit [32:0] known;
      known = register_value(every[i]);
      saved.push_back(known[31:0]);
    end
    pattern = random32();
    for (int round = 0; round < 2; round++) begin
      // mask and clear words first, then every other register with the opposite bits
      foreach (first[i])
        ring_write(first[i], pattern);
      foreach (others[i])
        ring_write(others[i], ~pattern & defined_bits(others[i]));
      // the ring check compares each read with the value last written
      foreach (every[i])
        ring_read(every[i], value);
      ring_read(12'h000, value);
      ring_read(12'h010, value);
      pattern = ~pattern;
    end
    foreach (every[i])
      ring_write(every[i], saved[i]);
    foreach (every[i])
      ring_read(every[i], value);
  endtask

  // Reset values of the staged and read-write registers, from the register
  // map of doc/interface.rst (Reset column), not from the bench's register copy
  function automatic bit [31:0] register_reset_value(bit [11:0] addr);
    if (addr == 12'h008)
      return 32'd16;
    if (addr == 12'h010)
      return 32'h00000A00;
    if (addr >= 12'h100 && addr < 12'h180 && (addr - 12'h100) % 32 == 8)
      return 32'h0000000C;
    return 32'd0;
  endfunction

  // Read every staged and read-write register after a reset, before any write,
  // and compare it with its reset value (CPL_TIMEOUT, PLL_CTRL, ERR_MASK,
  // ERR_CLEAR, and BASE_LO, BASE_HI, CTRL, RID, VF_RID of each PF).
  task automatic reset_value_reads(string after);
    bit [11:0] every [$];
    bit [31:0] value;
    every.push_back(12'h008);
    every.push_back(12'h010);
    for (int k = 0; k < 8; k++) begin
      every.push_back(12'(12'h040 + 4 * k));
      every.push_back(12'(12'h0C0 + 4 * k));
    end
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 5; r++)
        every.push_back(12'(12'h100 + 32 * p + 4 * r));
    foreach (every[i]) begin
      ring_read(every[i], value);
      if (value != register_reset_value(every[i]))
        bench_fail($sformatf("register %03h reads %08h after %s, reset value %08h",
                             every[i], value, after, register_reset_value(every[i])));
    end
  endtask

  task automatic wait_edges(int count);
    int target;
    target = cycle + count;
    while (cycle < target)
      @(posedge clk_out_w);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Reset both domains, then load the standard configuration.
  // rst_n low for low_ns (600 ns unless told)
  task automatic reset_and_configure(realtime low_ns = 600.0);
    bit [31:0] status;
    int polls;
    traffic_on = 0;
    rst_n = 0;
    rst_asserted_flag = 1;
    #(low_ns);
    reset_registers();
    rst_n = 1;
    polls = 0;
    do begin
      ring_read(12'h014, status);
      polls++;
      if (polls > 500)
        bench_fail("STATUS.CORE_READY stays 0 after reset");
    end while (!status[2] || status[1]);
    // NUM_VF from the ID register
    ring_read(12'h000, status);
    if (status[31:16] != 16'h4F4B || status[7:0] != 8'h01 || status[15:8] < 32 || status[15:8] > 128 || status[9:8] != 0)
      bench_fail($sformatf("ID reads %08h", status));
    if (num_vf_known && status[15:8] != num_vf)
      bench_fail($sformatf("ID NUM_VF changed to %0d", status[15:8]));
    set_num_vf(int'(status[15:8]));
    num_vf_known = 1;
    standard_config();
    commit();
    model.core_up = 1;
    // wait for the start-up window to end
    polls = 0;
    do begin
      ring_read(12'h014, status);
      polls++;
      if (polls > 1000)
        bench_fail("STATUS.TAGS_ENABLED stays 0");
    end while (!status[3]);
    if (!status[0])
      bench_fail("STATUS.PLL_LOCK 0 while the core runs");
  endtask

  // Stop new traffic, let everything drain, and check that all expected beats arrived.
  task automatic drain(int edges);
    host_requests_on = 0;
    qe_requests_on = 0;
    host_hold_completions = 0;
    qe_hold_completions = 0;
    qe_rx_ready_pct = 100;
    pcie_tx_ready_pct = 100;
    pcie_tx_np_ok_level = 1;
    for (int f = 0; f < num_func; f++)
      qe_ack_hold[f] = 0;
    wait_edges(edges);
    model.final_check();
  endtask

  // Read the status counters and frozen and error bits once the core is quiet.
  task automatic check_status_registers();
    bit [31:0] value;
    wait_ring(60);
    ring_read(12'h020, value);
    if (value < model.cpl_dropped_low || value > model.cpl_dropped_high)
      bench_fail($sformatf("CPL_DROPPED %0d, expected %0d..%0d", value, model.cpl_dropped_low, model.cpl_dropped_high));
    ring_read(12'h024, value);
    if (value != model.ur_sent)
      bench_fail($sformatf("UR_SENT %0d, expected %0d", value, model.ur_sent));
    ring_read(12'h028, value);
    if (value < model.tlp_killed_low || value > model.tlp_killed_high)
      bench_fail($sformatf("TLP_KILLED %0d, expected %0d..%0d", value, model.tlp_killed_low, model.tlp_killed_high));
    ring_read(12'h02C, value);
    if (value < model.req_unclaimed_low || value > model.req_unclaimed_high)
      bench_fail($sformatf("REQ_UNCLAIMED %0d, expected %0d..%0d", value, model.req_unclaimed_low, model.req_unclaimed_high));
    for (int k = 0; k < 3; k++) begin
      bit [31:0] expected;
      expected = 0;
      for (int b = 0; b < 32; b++)
        if (32 * k + b < num_func)
          expected[b] = model.frozen[32 * k + b];
      ring_read(12'(12'h080 + 4 * k), value);
      if (value != expected)
        bench_fail($sformatf("FROZEN[%0d] %08h, expected %08h", k, value, expected));
      for (int b = 0; b < 32; b++)
        if (32 * k + b < num_func)
          expected[b] = model.err_status[32 * k + b];
      ring_read(12'(12'h0A0 + 4 * k), value);
      if (value != expected)
        bench_fail($sformatf("ERR_STATUS[%0d] %08h, expected %08h", k, value, expected));
    end
  endtask

  task automatic schedule_event(int delay, int f, int kind);
    event_due.push_back(cycle + delay);
    event_function.push_back(f);
    event_kind.push_back(kind);
  endtask

  // Wait until every frozen function is released.
  task automatic wait_releases(int limit);
    int start;
    bit any;
    start = cycle;
    do begin
      wait_edges(16);
      any = 0;
      for (int f = 0; f < num_func; f++)
        if (model.frozen[f])
          any = 1;
      if (cycle - start > limit)
        bench_fail("functions still frozen at the end of the run");
    end while (any || event_due.size() > 0);
  endtask

  function automatic void print_figures();
    // printed by every run; the bound is checked at each delivery
    $display("CPL_WAIT worst %0d cycles (handle %0d, accepted at edge %0d), %0d completions delivered after a wait, %0d checked at full load (bound 0 at full load from an empty buffer, %0d always)",
             model.cpl_wait_max, model.cpl_wait_max_handle, model.cpl_wait_max_accept, model.cpl_wait_buffered,
             model.cpl_wait_full_load, okabena_model_pkg::CPL_WAIT_BOUND);
    if (figures_rx_tx) begin
      int window;
      window = window_end - window_start;
      $display("FIGURE rx_beats_per_kcycle %0d", window > 0 ? (rx_window_beats * 1000) / window : 0);
      $display("FIGURE tx_beats_per_kcycle %0d", window > 0 ? (tx_window_beats * 1000) / window : 0);
    end
    if (figure_cpl_latency)
      $display("FIGURE cpl_write_latency_cycles %0d", model.cpl_latency_max);
    if (figure_isolation) begin
      $display("FIGURE iso_kill_latency_cycles %0d", model.kill_latency_max);
      $display("FIGURE scrub_cycles %0d", model.scrub_cycles_max);
    end
    if (figure_lost_slots)
      $display("FIGURE iso_lost_slots %0d", model.lost_slots_max);
  endfunction

  // Completion write latency from the bypass: single reads with every path idle.
  task automatic measure_cpl_latency(int count);
    host_requests_on = 0;
    qe_requests_on = 0;
    wait_edges(300);
    // Only completions accepted from here on count: one still buffered
    // from an earlier stage would be counted as a bypass.
    model.cpl_measure_from = cycle;
    model.measure_cpl_latency = 1;
    for (int i = 0; i < count; i++) begin
      qe_requests_on = 1;
      qe_request_pct = 100;
      qe_mrd_pct = 100;
      wait_edges(1);
      while (qe_busy == 0 && qe_reads_outstanding == 0)
        wait_edges(1);
      qe_requests_on = 0;
      wait_edges(host_delay_max + 60);
    end
    model.measure_cpl_latency = 0;
    figure_cpl_latency = 1;
    if (model.cpl_latency_max == 0)
      bench_fail("no completion latency measured");
  endtask

  // TESTS
  task automatic test_workload();
    int start;
    traffic_on = 1;
    wait_edges(1500);
    // throughput window: every source valid, every sink ready, no isolation
    window_start = cycle;
    rx_window_beats = 0;
    tx_window_beats = 0;
    window_open = 1;
    wait_edges(2000);
    window_open = 0;
    window_end = cycle;
    figures_rx_tx = 1;
    // FLR and error events under full load, two of them overlapping
    schedule_event(10, pick_function(host_target, 1), 0);
    schedule_event(700, pick_function(host_target, 1), 1);
    schedule_event(760, pick_function(host_target, 1), 0);
    schedule_event(1500, pick_function(host_target, 1), 1);
    wait_edges(2300);
    wait_releases(4000);
    figure_isolation = 1;
    figure_lost_slots = 1;
    if (lost_windows == 0)
      bench_fail("no scrub window under full load");
    measure_cpl_latency(8);
    drain(800);
    check_status_registers();
  endtask

  task automatic test_backpressure();
    traffic_on = 1;
    host_request_pct = 80;
    qe_request_pct = 80;
    // each sink in turn, then all together
    qe_rx_ready_pct = 30;
    wait_edges(1500);
    qe_rx_ready_pct = 100;
    pcie_tx_ready_pct = 30;
    wait_edges(1500);
    qe_rx_ready_pct = 60;
    pcie_tx_ready_pct = 60;
    host_delay_max = 200;
    schedule_event(300, pick_function(host_target, 1), 0);
    wait_edges(1500);
    wait_releases(4000);
    figure_isolation = 1;
    drain(1000);
    check_status_registers();
  endtask

  // Completions accepted on pcie_rx and not yet delivered on qe_rx.
  function automatic int completions_undelivered();
    int count;
    count = 0;
    foreach (model.read_by_handle[h])
      if (model.read_by_handle[h].state == READ_ANSWERED)
        count++;
    return count;
  endfunction

  // BUFFERED COMPLETIONS UNDER BUSY INPUT
  // doc/datapath.rst ("Wait of a buffered completion", "Merge at qe_rx and
  // ordering") and doc/interface.rst ("Ordering at qe_rx"):
  // - every buffered completion leaves within 1,000 cycles with qe_rx ready,
  //   under any legal input; the model checks each delivery (CPL_WAIT_BOUND);
  // - beats of one TLP leave qe_rx back to back; the model fails a completion
  //   (sop) between two beats of a request TLP.
  // Reads fill the tables with the host's completions held; in each round the
  // host sends held completions one a cycle under a 24-edge qe_rx stall,
  // short of the drain hold's 64 waiting cycles, so that 16 or more are
  // buffered (24 at seed 1), then with qe_rx ready:
  // - round 0: MWr TLPs at one beat a cycle for 1,500 edges (no idle edge);
  //   only the drain hold lets the backlog out before the stream ends;
  // - round 1: MWr TLPs of 2 to 4 beats with an idle edge before half of
  //   their non-sop beats, for 600 edges, while the backlog waits to drain.
  task automatic buffered_then_busy_input();
    localparam int STALL_EDGES = 24;
    int held;
    host_requests_on = 0;
    host_hold_completions = 1;
    host_fifo_order = 1;
    qe_requests_on = 1;
    qe_request_pct = 100;
    qe_mrd_pct = 100;
    qe_rx_ready_pct = 100;
    wait_edges(200);
    qe_requests_on = 0;
    wait_edges(60);
    held = host_cpl_hdr.size();
    $display("busy input: %0d completions held at edge %0d", held, cycle);
    if (held < 2 * STALL_EDGES)
      bench_fail($sformatf("setup: %0d completions held, %0d needed", held, 2 * STALL_EDGES));
    for (int round = 0; round < 2; round++) begin
      int backlog;
      // every held completion is due; the host sends one a cycle during the stall
      foreach (host_cpl_due[i])
        host_cpl_due[i] = cycle;
      qe_rx_ready_pct = 0;
      host_hold_completions = 0;
      wait_edges(STALL_EDGES);
      host_hold_completions = 1;
      backlog = completions_undelivered();
      if (backlog < 16)
        bench_fail($sformatf("setup: %0d completions buffered after the qe_rx stall, 16 needed", backlog));
      // busy input with qe_rx ready
      host_requests_on = 1;
      host_request_pct = 100;
      host_mrd_pct = 0;
      host_min_beats = (round == 0) ? 1 : 2;
      host_gap_pct = (round == 0) ? 0 : 50;
      qe_rx_ready_pct = 100;
      $display("busy input round %0d at edge %0d: %0d completions buffered, MWr %0d to 4 beats, idle edges %0d%%",
               round, cycle, backlog, host_min_beats, host_gap_pct);
      wait_edges((round == 0) ? 1500 : 600);
      host_requests_on = 0;
      host_gap_pct = 0;
      host_min_beats = 1;
      // the next round starts with the request path and the buffer empty
      // (the bound gives 1,000 cycles to the buffered completions)
      wait_edges(50);
      for (int k = 0; k < 1100 && completions_undelivered() > 0; k++)
        wait_edges(1);
      if (completions_undelivered() > 0)
        bench_fail($sformatf("%0d buffered completions not delivered 1,100 edges after round %0d", completions_undelivered(), round));
    end
    host_mrd_pct = 30;
    host_fifo_order = 0;
    host_hold_completions = 0;
    qe_requests_on = 1;
    qe_mrd_pct = 30;
  endtask

  // QUEUED LINE WAITS FOR A FREE SLOT
  // doc/datapath.rst ("Merge at qe_rx and ordering", "Drain and bypass"):
  // - the merge loads only while the qe_rx buffer count plus the merge stage
  //   is 2 or less; with no request beat, a read of a queued line goes first;
  // - a queue head leaves unread only when its ready bit is clear or stale
  //   (or its function is frozen); a ready head stays queued until it is read.
  // With pcie_rx otherwise idle, 4 completions are sent one a cycle into a
  // qe_rx stall: 3 fill the qe_rx buffer and the merge stage, the 4th is
  // written to the array and queued about 8 edges after its accept. When
  // qe_rx is ready again the queued line is read in the first free slot, so
  // the 4 leave qe_rx at 4 consecutive edges. The 4th line is of group 0 in
  // even rounds and group 1 in odd rounds (group = tag index bit 2); stall
  // lengths 20 to 27 edges for each group put the release at each phase of
  // a line that would leave the queue unread and come back through the pick
  // (about 4 edges).
  task automatic queued_line_waits_for_slot();
    localparam int ROUNDS = 16;
    localparam int SENT = 4;
    int start;
    int first;
    int last;
    int takes;
    // settle: the held completions of the busy-input rounds leave first
    host_requests_on = 0;
    qe_requests_on = 0;
    host_hold_completions = 0;
    qe_rx_ready_pct = 100;
    start = cycle;
    while (host_cpl_hdr.size() > 0 || completions_undelivered() > 0 || qe_busy) begin
      wait_edges(1);
      if (cycle - start > 3000)
        bench_fail("setup: queued line round: completions still pending 3,000 edges after the busy-input rounds");
    end
    // device reads whose completions the host holds
    host_hold_completions = 1;
    host_fifo_order = 1;
    qe_requests_on = 1;
    qe_request_pct = 100;
    qe_mrd_pct = 100;
    wait_edges(100);
    qe_requests_on = 0;
    wait_edges(60);
    if (host_cpl_hdr.size() < ROUNDS * SENT + 8)
      bench_fail($sformatf("setup: queued line round: %0d completions held, %0d needed", host_cpl_hdr.size(), ROUNDS * SENT + 8));
    for (int round = 0; round < ROUNDS; round++) begin
      int stall;
      int group;
      int pick;
      stall = 20 + round / 2;
      group = round % 2;
      // the 4th completion sent is one whose line is in the round's group
      pick = -1;
      for (int i = SENT - 1; i < host_cpl_hdr.size() && pick < 0; i++) begin
        int index;
        index = int'(completion_tag(host_cpl_hdr[i])) - TAG_BASE;
        if (index % 8 / 4 == group)
          pick = i;
      end
      if (pick < 0)
        bench_fail($sformatf("setup: queued line round %0d: no held completion of group %0d", round, group));
      begin
        bit [127:0] hdr;
        bit [511:0] data;
        hdr = host_cpl_hdr[pick];
        data = host_cpl_data[pick];
        host_cpl_hdr[pick] = host_cpl_hdr[SENT - 1];
        host_cpl_data[pick] = host_cpl_data[SENT - 1];
        host_cpl_hdr[SENT - 1] = hdr;
        host_cpl_data[SENT - 1] = data;
      end
      // the first SENT held completions are due now, the rest much later
      for (int i = 0; i < host_cpl_due.size(); i++)
        host_cpl_due[i] = (i < SENT) ? cycle : cycle + 1000000;
      qe_rx_ready_pct = 0;
      host_hold_completions = 0;
      wait_edges(stall);
      host_hold_completions = 1;
      if (completions_undelivered() != SENT)
        bench_fail($sformatf("setup: queued line round %0d: %0d completions undelivered after the stall, expected %0d",
                             round, completions_undelivered(), SENT));
      qe_rx_ready_pct = 100;
      start = cycle;
      while (completions_undelivered() > 0 && cycle - start < 40)
        wait_edges(1);
      // the log of this edge may not be written yet: read it 2 edges later
      wait_edges(2);
      first = -1;
      last = -1;
      takes = 0;
      for (int e = start + 1; e < cycle; e++)
        if (rx_moved_log[e % 4096]) begin
          if (first < 0)
            first = e;
          last = e;
          takes++;
        end
      if (takes != SENT || last - first != SENT - 1)
        bench_fail($sformatf("queued line round %0d: %0d beats left qe_rx over %0d edges after a %0d-edge stall (queued line of group %0d), expected %0d at consecutive edges",
                             round, takes, last - first + 1, stall, group, SENT));
    end
    $display("queued line: %0d rounds, %0d completions at consecutive edges after each qe_rx stall", ROUNDS, SENT);
    // the rest of the held completions leave
    foreach (host_cpl_due[i])
      host_cpl_due[i] = cycle;
    host_hold_completions = 0;
    host_fifo_order = 0;
    wait_edges(ROUNDS * SENT + 100);
    qe_mrd_pct = 30;
  endtask

  task automatic test_cpl_order();
    device_tlp reads [$];
    traffic_on = 1;
    host_requests_on = 0;
    host_bad_cpl_pct = 0;
    // random order under back-pressure on qe_rx
    qe_mrd_pct = 70;
    qe_rx_ready_pct = 50;
    host_delay_min = 1;
    host_delay_max = 300;
    wait_edges(2000);
    // adversarial: hold the host's completions, then release them in one group order
    qe_rx_ready_pct = 100;
    for (int round = 0; round < 2; round++) begin
      host_hold_completions = 1;
      qe_mrd_pct = 100;
      wait_edges(300);
      qe_requests_on = 0;
      wait_edges(50);
      // reorder: every other sent read first (one buffer group), then by tag bank
      begin
        bit [127:0] hdrs [$];
        bit [511:0] datas [$];
        for (int pass = 0; pass < 2; pass++)
          for (int i = 0; i < host_cpl_hdr.size(); i++) begin
            bit [9:0] tag;
            bit pick;
            tag = completion_tag(host_cpl_hdr[i]);
            pick = (round == 0) ? (i % 2 == pass) : (tag[2:0] == 0) == (pass == 0);
            if (pick) begin
              hdrs.push_back(host_cpl_hdr[i]);
              datas.push_back(host_cpl_data[i]);
            end
          end
        host_cpl_hdr = hdrs;
        host_cpl_data = datas;
        foreach (host_cpl_due[i])
          host_cpl_due[i] = cycle;
      end
      // stall qe_rx to build a backlog, then let everything go at once
      qe_rx_ready_pct = 0;
      host_fifo_order = 1;
      host_hold_completions = 0;
      wait_edges(40);
      qe_rx_ready_pct = 100;
      qe_requests_on = 1;
      wait_edges(600);
      host_fifo_order = 0;
    end
    buffered_then_busy_input();
    queued_line_waits_for_slot();
    host_delay_min = 10;
    host_delay_max = 120;
    measure_cpl_latency(8);
    drain(800);
    check_status_registers();
  endtask

  task automatic test_full_tables();
    bit [31:0] value;
    traffic_on = 1;
    // device reads until qe_tx_np_ok falls; the host answers none
    host_requests_on = 0;
    host_error_status_pct = 0;
    host_hold_completions = 1;
    qe_mrd_pct = 100;
    wait_edges(800);
    if (s_qe_tx_np_ok)
      bench_fail("qe_tx_np_ok still high with every completion held");
    begin
      int used;
      used = 0;
      for (int t = 0; t < NUM_TAGS; t++)
        if (model.tag_table[t] != null)
          used++;
      $display("tags in use with qe_tx_np_ok low: %0d", used);
      if (used < NUM_TAGS - 3)
        bench_fail($sformatf("qe_tx_np_ok fell with only %0d tags in use", used));
    end
    // reads presented against np_ok are dropped
    qe_mrd_ignore_np_ok = 1;
    wait_edges(20);
    qe_mrd_ignore_np_ok = 0;
    qe_mrd_pct = 0;
    // writes still pass
    wait_edges(200);
    // answer all with qe_rx stalled: tags free, lines stay full, np_ok stays low
    qe_requests_on = 0;
    qe_rx_ready_pct = 0;
    host_hold_completions = 0;
    host_fifo_order = 1;
    wait_edges(800);
    begin
      int answered;
      int tags;
      answered = 0;
      tags = 0;
      foreach (model.read_by_handle[h])
        if (model.read_by_handle[h].state == READ_ANSWERED)
          answered++;
      for (int t = 0; t < NUM_TAGS; t++)
        if (model.tag_table[t] != null)
          tags++;
      $display("completions held in the buffer %0d, tags in use %0d", answered, tags);
    end
    if (s_qe_tx_np_ok)
      bench_fail($sformatf("qe_tx_np_ok high at edge %0d while every buffer line holds a completion", cycle));
    qe_rx_ready_pct = 100;
    wait_edges(800);
    if (!s_qe_tx_np_ok)
      bench_fail("qe_tx_np_ok low after every completion drained");
    // host table: 64 reads held by the engines
    host_fifo_order = 0;
    qe_hold_completions = 1;
    qe_requests_on = 0;
    host_requests_on = 1;
    host_mrd_pct = 100;
    wait_edges(400);
    if (s_pcie_rx_np_ok)
      bench_fail("pcie_rx_np_ok high with 64 host reads held");
    $display("host table entries in use with pcie_rx_np_ok low: %0d", model.entries_used);
    if (model.entries_used < NUM_ENTRIES - 2)
      bench_fail($sformatf("pcie_rx_np_ok fell with only %0d entries in use", model.entries_used));
    // reads against np_ok: take the last free entries, then are dropped
    host_mrd_ignore_np_ok = 1;
    wait_edges(10);
    host_mrd_ignore_np_ok = 0;
    host_mrd_pct = 0;
    // writes and completions still pass
    qe_requests_on = 1;
    qe_mrd_pct = 50;
    wait_edges(400);
    qe_hold_completions = 0;
    wait_edges(400);
    if (!s_pcie_rx_np_ok)
      bench_fail("pcie_rx_np_ok low after the engines answered");
    drain(800);
    check_status_registers();
  endtask

  task automatic test_event_storm();
    int f0;
    int f1;
    int f2;
    ring_write(12'h040, 32'h0000_0008);
    commit();
    traffic_on = 1;
    wait_edges(600);
    f0 = pick_function(host_target, 1);
    f1 = (f0 + 7) % num_func;
    f2 = (f0 + 13) % num_func;
    // several functions in consecutive cycles, one of them twice
    schedule_event(0, f0, 0);
    schedule_event(1, f1, 1);
    schedule_event(2, f2, 0);
    schedule_event(3, f0, 1);
    // an event during the scrub, duplicates, one beyond num_func, one masked error
    schedule_event(60, f1, 0);
    schedule_event(61, 200, 0);
    schedule_event(62, 3, 1);
    schedule_event(120, f2, 0);
    wait_edges(200);
    schedule_event(0, (f0 + 21) % num_func, 0);
    schedule_event(1, (f0 + 21) % num_func, 0);
    wait_releases(6000);
    figure_isolation = 1;
    wait_edges(200);
    // FLR of every function at once
    for (int f = 0; f < num_func; f += 5)
      schedule_event(f / 5, f, 0);
    wait_edges(300);
    wait_releases(6000);
    flr_with_host_reads();
    drain(800);
    check_status_registers();
  endtask

  // Host reads of every function held by the engines, then an FLR of each with
  // pcie_tx stalled: every UR completion of a function is taken before its iso_done.
  task automatic flr_with_host_reads();
    int enabled_count;
    int start;
    qe_hold_completions = 1;
    qe_requests_on = 0;
    host_requests_on = 1;
    host_mrd_pct = 100;
    host_round_robin = 1;
    start = cycle;
    while (model.entries_used < NUM_ENTRIES - 4) begin
      wait_edges(1);
      if (cycle - start > 2000)
        bench_fail($sformatf("only %0d host reads held after 2000 edges", model.entries_used));
    end
    $display("host reads held by the engines before the FLRs: %0d", model.entries_used);
    host_mrd_pct = 0;
    host_round_robin = 0;
    wait_edges(20);
    pcie_tx_ready_pct = 0;
    enabled_count = 0;
    for (int f = 0; f < num_func; f++)
      if (model.cfg.enabled(f)) begin
        schedule_event(enabled_count, f, 0);
        enabled_count++;
      end
    wait_edges(enabled_count + 150);
    pcie_tx_ready_pct = 100;
    wait_releases(6000);
    if (model.entries_used != 0)
      bench_fail($sformatf("%0d host reads still held after every function was scrubbed", model.entries_used));
    qe_hold_completions = 0;
    qe_requests_on = 1;
    host_mrd_pct = 30;
  endtask

  task automatic test_stale_tag();
    int f;
    traffic_on = 1;
    host_bad_cpl_pct = 20;
    host_delay_min = 100;
    host_delay_max = 220;
    qe_mrd_pct = 60;
    wait_edges(800);
    // freeze functions with reads outstanding; their completions come after the tags are reused
    for (int i = 0; i < 4; i++) begin
      f = pick_function(qe_target, 1);
      schedule_event(0, f, i % 2);
      wait_edges(300);
    end
    wait_releases(6000);
    $display("completions dropped on a tag held by another read: %0d", model.reused_tag_drops);
    if (model.reused_tag_drops == 0)
      bench_fail("no completion reached a reused tag");
    figure_isolation = 1;
    host_bad_cpl_pct = 0;
    scrub_held_tags();
    scrub_frees_queued_read();
    drain(1000);
    check_status_registers();
  endtask

  // Tags free outside one bank (tag index bits 2:0), as the model holds them.
  function automatic int tags_free_outside(int bank);
    int count;
    count = 0;
    for (int t = 0; t < NUM_TAGS; t++)
      if (t % 8 != bank && model.tag_table[t] == null)
        count++;
    return count;
  endfunction

  // Held host completions move aside, so that host_choose sees only new ones.
  task automatic hold_host_completions_aside(ref bit [127:0] kept_hdr [$], ref bit [511:0] kept_data [$]);
    foreach (host_cpl_hdr[i]) begin
      kept_hdr.push_back(host_cpl_hdr[i]);
      kept_data.push_back(host_cpl_data[i]);
    end
    host_cpl_hdr.delete();
    host_cpl_data.delete();
    host_cpl_due.delete();
  endtask

  // A read of a function that is then frozen waits in the transmit path behind
  // writes while pcie_tx is stalled. The scrub frees its tag, and a read of
  // another function is issued that tag. Then pcie_tx runs and the kill point
  // drops the frozen read. The tag is outstanding for the new read (issued, its
  // completion not yet accepted), so the new read's completion is accepted and
  // leaves on qe_rx (final check), and CPL_DROPPED does not count it.
  // Set-up: the host holds the completions of device reads until qe_tx_np_ok
  // falls, then answers only those of tag bank 0; every other tag stays in use.
  // So each new read takes the lowest free tag of bank 0: the frozen read's tag
  // first, and after the scrub the same tag again.
  // Rounds: two writes fill the kill-point buffer and the rest wait in the
  // 4-entry transmit queue. Rounds with 2, 3, 3 and 3 writes ahead of the read
  // add 2, 3, 3 and 3 queue entries, so the read takes each entry once.
  task automatic scrub_frees_queued_read();
    localparam int BANK = 0;
    int enabled_list [$];
    int frozen_list [4];
    int ahead [4];
    int writer;
    int reader;
    int start;
    bit [127:0] kept_hdr [$];
    bit [511:0] kept_data [$];
    ahead = '{2, 3, 3, 3};
    // quiet: no host requests, every pending completion delivered
    host_requests_on = 0;
    qe_requests_on = 0;
    host_hold_completions = 0;
    host_error_status_pct = 0;
    host_bad_cpl_pct = 0;
    host_delay_min = 10;
    host_delay_max = 40;
    qe_rx_ready_pct = 100;
    pcie_tx_ready_pct = 100;
    wait_edges(600);
    // four functions to freeze, one that writes and one that reads
    for (int f = 0; f < num_func; f++)
      if (model.cfg.enabled(f))
        enabled_list.push_back(f);
    if (enabled_list.size() < 6)
      bench_fail("setup: fewer than 6 enabled functions");
    start = random_range(0, enabled_list.size() - 1);
    for (int i = 0; i < 4; i++)
      frozen_list[i] = enabled_list[(start + i) % enabled_list.size()];
    writer = enabled_list[(start + 4) % enabled_list.size()];
    reader = enabled_list[(start + 5) % enabled_list.size()];
    // fill the tag table with reads of the other functions
    for (int f = 0; f < num_func; f++)
      qe_target[f] = 1;
    foreach (frozen_list[i])
      qe_target[frozen_list[i]] = 0;
    host_hold_completions = 1;
    qe_mrd_pct = 100;
    qe_max_beats = 1;
    qe_requests_on = 1;
    start = cycle;
    do begin
      wait_edges(1);
      if (cycle - start > 2000)
        bench_fail("setup: qe_tx_np_ok stays high with every completion held");
    end while (s_qe_tx_np_ok || cycle - start < 50);
    qe_requests_on = 0;
    wait_edges(100);
    // answer the reads of bank 0 only
    for (int i = host_cpl_hdr.size() - 1; i >= 0; i--) begin
      bit [9:0] tag;
      tag = completion_tag(host_cpl_hdr[i]);
      if (tag % 8 != BANK) begin
        kept_hdr.push_back(host_cpl_hdr[i]);
        kept_data.push_back(host_cpl_data[i]);
        host_cpl_hdr.delete(i);
        host_cpl_data.delete(i);
        host_cpl_due.delete(i);
      end
    end
    foreach (host_cpl_due[i])
      host_cpl_due[i] = cycle;
    host_hold_completions = 0;
    wait_edges(400);
    // reads held by the host take the few tags still free in other banks
    host_hold_completions = 1;
    start = cycle;
    while (tags_free_outside(BANK) > 0) begin
      if (cycle - start > 2000)
        bench_fail($sformatf("setup: %0d tags outside bank %0d stay free", tags_free_outside(BANK), BANK));
      qe_script_function.push_back(reader);
      qe_script_kind.push_back(KIND_MRD);
      wait_edges(30);
    end
    hold_host_completions_aside(kept_hdr, kept_data);
    host_hold_completions = 0;
    for (int round = 0; round < 4; round++) begin
      int f;
      int lowest_free;
      f = frozen_list[round];
      if (tags_free_outside(BANK) > 0)
        bench_fail($sformatf("setup: %0d tags outside bank %0d free in round %0d", tags_free_outside(BANK), BANK, round));
      lowest_free = -1;
      for (int t = NUM_TAGS - 8 + BANK; t >= 0; t -= 8)
        if (model.tag_table[t] == null)
          lowest_free = t;
      // writes, then the read of f, with pcie_tx stalled
      pcie_tx_ready_pct = 0;
      wait_edges(4);
      for (int k = 0; k < ahead[round]; k++) begin
        qe_script_function.push_back(writer);
        qe_script_kind.push_back(KIND_MWR);
      end
      qe_script_function.push_back(f);
      qe_script_kind.push_back(KIND_MRD);
      wait_edges(30);
      if (qe_script_function.size() > 0 || qe_busy)
        bench_fail($sformatf("setup: the read of function %0d was not taken on qe_tx", f));
      // freeze f and keep it frozen until its read has reached the kill point
      qe_ack_hold[f] = 1;
      schedule_event(0, f, 0);
      wait_edges(200);
      // a read of another function, still with pcie_tx stalled
      qe_script_function.push_back(reader);
      qe_script_kind.push_back(KIND_MRD);
      wait_edges(30);
      if (qe_script_function.size() > 0 || qe_busy)
        bench_fail($sformatf("setup: the read of function %0d was not taken on qe_tx", reader));
      pcie_tx_ready_pct = 100;
      wait_edges(200);
      qe_ack_hold[f] = 0;
      $display("queued-read round %0d: %0d writes ahead, function %0d frozen, lowest free tag index %0d, read of function %0d sent with tag index %0d",
               round, ahead[round], f, lowest_free, reader, last_read_tag[reader]);
    end
    // the held completions go now
    foreach (kept_hdr[i]) begin
      host_cpl_hdr.push_back(kept_hdr[i]);
      host_cpl_data.push_back(kept_data[i]);
      host_cpl_due.push_back(cycle);
    end
    wait_releases(4000);
    for (int f = 0; f < num_func; f++)
      qe_target[f] = 1;
    qe_max_beats = 4;
    qe_mrd_pct = 30;
    qe_requests_on = 1;
    host_requests_on = 1;
    host_delay_min = 100;
    host_delay_max = 220;
  endtask

  // 300 edges of device reads with every completion held by the host (200 tags or more);
  // an FLR of the three functions with the most tags frees theirs. After the releases the host sends
  // every held completion: those of the scrubbed tags are dropped, all others accepted.
  task automatic scrub_held_tags();
    int tags_of [MAX_FUNC];
    int chosen [3];
    int used;
    host_hold_completions = 1;
    host_error_status_pct = 0;
    qe_mrd_pct = 100;
    wait_edges(300);
    qe_requests_on = 0;
    wait_edges(50);
    used = 0;
    for (int f = 0; f < num_func; f++)
      tags_of[f] = 0;
    for (int t = 0; t < NUM_TAGS; t++)
      if (model.tag_table[t] != null) begin
        tags_of[model.tag_table[t].func]++;
        used++;
      end
    $display("tags outstanding with completions held: %0d", used);
    if (used < 200)
      bench_fail($sformatf("only %0d tags outstanding with every completion held", used));
    for (int i = 0; i < 3; i++) begin
      chosen[i] = 0;
      for (int f = 0; f < num_func; f++)
        if (tags_of[f] > tags_of[chosen[i]])
          chosen[i] = f;
      tags_of[chosen[i]] = -1;
      schedule_event(i, chosen[i], 0);
    end
    // no reads until the held completions are in, so no scrubbed tag is issued again
    wait_releases(6000);
    host_hold_completions = 0;
    wait_edges(host_delay_max + 600);
    qe_requests_on = 1;
    qe_mrd_pct = 30;
  endtask

  task automatic test_frozen_requests();
    int f;
    int g;
    bit [31:0] value;
    traffic_on = 1;
    host_unclaimed_pct = 10;
    host_other_pct = 5;
    qe_disabled_pct = 5;
    wait_edges(500);
    // release waits for qe_frz_ack
    f = pick_function(host_target, 1);
    g = (f + 1) % num_func;
    qe_ack_hold[f] = 1;
    schedule_event(0, f, 0);
    wait_edges(8);
    host_mrd_pct = 60;
    for (int k = 0; k < num_func; k++)
      host_target[k] = (k == f) || chance(20);
    wait_edges(model.timeout_max + 800);
    if (!model.frozen[f])
      bench_fail("function released without qe_frz_ack");
    ring_read(12'(12'h080 + 4 * (f / 32)), value);
    if (!value[f % 32])
      bench_fail($sformatf("FROZEN bit of function %0d reads 0", f));
    qe_ack_hold[f] = 0;
    wait_releases(3000);
    // an acknowledgement for a function that is not frozen changes nothing
    for (int k = 0; k < num_func; k++)
      host_target[k] = 1;
    qe_ack_function.push_back(g);
    qe_ack_due.push_back(cycle);
    wait_edges(50);
    qe_ack_hold[g] = 1;
    schedule_event(0, g, 1);
    wait_edges(model.timeout_max + 800);
    if (!model.frozen[g])
      bench_fail("function released on an acknowledgement given before its freeze");
    qe_ack_hold[g] = 0;
    wait_releases(3000);
    figure_isolation = 1;
    drain(1000);
    check_status_registers();
  endtask

  task automatic test_config();
    int p;
    ring_noise = 1;
    traffic_on = 1;
    host_unclaimed_pct = 5;
    staged_register_sweep();
    wait_edges(600);
    // change one PF at a time; its functions are quiet while the transfer runs
    for (int round = 0; round < 5; round++) begin
      p = (round + 1) % 4;
      if (round == 4)
        p = 3;
      for (int f = 0; f < num_func; f++)
        if (model.cfg.pf_of(f) == p) begin
          host_target[f] = 0;
          qe_target[f] = 0;
        end
      host_unclaimed_pct = 0;
      wait_edges(600);
      case (round)
        0: write_pf(1, 64'h0000_0000_8000_0000, 16, 1, 1, 16, 16'h0220, 16'h0008, 16'h0002);
        4: write_pf(3, 64'h0000_0000_8000_0000, 16, 1, 1, 2, 16'h0480, 16'h0001, 16'h0004);
        1: write_pf(2, 64'h0000_1000_0000_0000, 22, 1, 0, 16, 16'h0300, 16'h0080, 16'h0003);
        2: write_pf(3, 64'h0000_0000_C000_0000, 13, 1, 1, 3, 16'h0480, 16'h0001, 16'h0004);
        3: write_pf(0, 64'h0000_0040_0000_0000, 20, 0, 1, 16, 16'h0100, 16'h0010, 16'h0002);
      endcase
      commit_and_watch(1);
      for (int f = 0; f < num_func; f++) begin
        host_target[f] = 1;
        qe_target[f] = 1;
      end
      host_unclaimed_pct = 5;
      wait_edges(800);
    end
    // masks and ERR_CLEAR
    write_pf(0, 64'h0000_0040_0000_0000, 20, 1, 1, 16, 16'h0100, 16'h0010, 16'h0002);
    ring_write(12'h040, 32'h0000_0030);
    ring_write(12'h044, 32'h0000_0001);
    for (int f = 0; f < 4; f++) begin
      host_target[f] = 0;
      qe_target[f] = 0;
    end
    wait_edges(400);
    commit();
    for (int f = 0; f < num_func; f++) begin
      host_target[f] = 1;
      qe_target[f] = 1;
    end
    schedule_event(0, 4, 1);
    schedule_event(1, 5, 1);
    schedule_event(2, 32, 1);
    schedule_event(3, 6, 1);
    wait_edges(200);
    wait_releases(5000);
    figure_isolation = 1;
    host_unclaimed_pct = 0;
    drain(800);
    check_status_registers();
    traffic_on = 1;
    host_requests_on = 1;
    qe_requests_on = 1;
    ring_write(12'h0C0, 32'h0000_0070);
    commit();
    drain(600);
    check_status_registers();
    traffic_on = 1;
    host_requests_on = 1;
    qe_requests_on = 1;
    schedule_event(0, 5, 1);
    wait_edges(100);
    commit();
    wait_releases(5000);
    drain(600);
    check_status_registers();
  endtask

  task automatic test_resets();
    bit [31:0] status;
    int waited;
    traffic_on = 1;
    qe_mrd_pct = 50;
    wait_edges(1000);
    // valid flits pass the ring node across the reset, so ring_out_valid is
    // 1 at each ring edge before it and must be 0 at each edge in it
    ring_noise_all = 1;
    wait_edges(20);
    // rst_n in mid-traffic, while the host is inside a multi-beat write
    host_mrd_pct = 0;
    host_keep_tlp_on_reset = 1;
    waited = 0;
    do begin
      wait_edges(1);
      #0.1;
      waited++;
      if (waited > 2000)
        bench_fail("the host never presented the second beat of a write");
    end while (!(pcie_rx_valid && !pcie_rx_sop && !host_is_completion));
    // rst_n falls between two core edges, 0.100 to 0.950 ns after the first
    #(0.001 * random_range(0, 850));
    $display("rst_n low at %0.3f ns, %0.3f ns after core edge %0d", $realtime, $realtime - last_edge_time, cycle);
    rst_n = 0;
    rst_asserted_flag = 1;
    #300;
    ring_noise_all = 0;
    reset_registers();
    // an access in the first cycle after the reset ends: the host and the engines present
    // beats from the start, and an event waits for the first cycle with pcie_rx_ready
    model.cfg = new();
    host_mrd_pct = 0;
    host_unclaimed_pct = 100;
    qe_disabled_pct = 100;
    event_at_first_ready = 1;
    // release 0.3 ns after a core edge: the core is in reset at the next two edges
    // (two-flop synchronizer), so an event at the second one is ignored
    @(posedge clk_out_w);
    #0.3;
    event_in_reset_cycle = cycle;
    event_in_reset_armed = 1;
    rst_n = 1;
    wait_edges(3);
    if (event_in_reset_armed)
      bench_fail("the event in reset was not presented");
    model.core_up = 1;
    while (event_at_first_ready)
      wait_edges(1);
    host_keep_tlp_on_reset = 0;
    wait_edges(20);
    host_unclaimed_pct = 0;
    qe_disabled_pct = 0;
    traffic_on = 0;
    wait_edges(20);
    host_busy = 0;
    qe_busy = 0;
    wait_edges(200);
    // standard_config wrote other values before the reset (CTRL stride 20, 16, 24, 12)
    reset_value_reads("rst_n in mid-traffic");
    standard_config();
    commit();
    do
      ring_read(12'h014, status);
    while (!status[3]);
    wait_releases(5000);
    traffic_on = 1;
    host_mrd_pct = 30;
    wait_edges(1500);
    // PLL lock loss through PLL_CTRL in mid-traffic: the ports close with the core clock
    pll_ctrl_rounds();
    ring_read(12'h014, status);
    wait_edges(model.cfg.cpl_timeout * 64 + 1000);
    if (!status[0])
      bench_fail("STATUS.PLL_LOCK 0 after the PLL restarted");
    figure_isolation = 1;
    drain(1000);
    check_status_registers();
  endtask

  // Test mode with scan_en low: the ring node runs on test_clk. Each flit comes out
  // at the next test_clk edge, passed on or answered.
  localparam bit [31:0] pll_test_writes [3] = '{32'h00000A01, 32'h00000C01, 32'h00000C00};

  task automatic ring_on_test_clock();
    bit [32:0] id;
    id = register_value(12'h000);
    for (int i = 0; i < 12; i++) begin
      bit [50:0] sent;
      bit [50:0] expected;
      bit [50:0] seen;
      @(negedge test_clk);
      if (i % 3 == 0)
        sent = flit(1, 2'(random32()), 4'd5, 12'(random32()), random32());
      else if (i % 3 == 1)
        sent = flit(1, 2'd1, RING_NODE, 12'h000, random32());
      else
        sent = flit(0, 2'(random32()), 4'(random32()), 12'(random32()), random32());
      {ring_in_valid, ring_in_cmd, ring_in_node, ring_in_addr, ring_in_data} = sent;
      expected = sent;
      if (i % 3 == 1) begin
        expected[49:48] = 2'd3;
        expected[31:0] = id[31:0];
      end
      @(posedge test_clk);
      #0.2;
      seen = {ring_out_valid, ring_out_cmd, ring_out_node, ring_out_addr, ring_out_data};
      if (seen[50] != expected[50] || (expected[50] && seen != expected))
        bench_fail($sformatf("ring_out flit %h on test_clk, expected %h", seen, expected));
    end
    // PLL_CTRL written on test_clk in test mode: reset, divider 12, release
    // (each write then six idle flits, 70 ns). The writes must not reach
    // the PLL: were the divider loaded, the reset that ends test mode would
    // set FBDIV back to 10 while RST is 0, which the PLL model fails.
    foreach (pll_test_writes[w]) begin
      bit [50:0] sent;
      bit [50:0] seen;
      for (int i = 0; i < 7; i++) begin
        @(negedge test_clk);
        sent = (i == 0) ? flit(1, 2'd0, RING_NODE, 12'h010, pll_test_writes[w]) : flit(0, 2'd0, 4'd0, 12'h000, 32'd0);
        {ring_in_valid, ring_in_cmd, ring_in_node, ring_in_addr, ring_in_data} = sent;
        @(posedge test_clk);
        #0.2;
        seen = {ring_out_valid, ring_out_cmd, ring_out_node, ring_out_addr, ring_out_data};
        if (i == 0 && seen != flit(1, 2'd2, RING_NODE, 12'h010, pll_test_writes[w]))
          bench_fail($sformatf("PLL_CTRL write %08h on test_clk: ring_out flit %h", pll_test_writes[w], seen));
      end
    end
    ring_in_valid = 0;
  endtask

  task automatic test_scan_mode();
    traffic_on = 1;
    wait_edges(500);
    // The host answers every read before traffic stops. A completion held through
    // the scan and the reset would come after the start-up window, later than the
    // host's longest latency that CPL_TIMEOUT covers, and could match a new read.
    host_requests_on = 0;
    qe_requests_on = 0;
    wait_edges(300);
    traffic_on = 0;
    host_requests_on = 1;
    qe_requests_on = 1;
    wait_edges(50);
    if (host_cpl_due.size() != 0)
      bench_fail($sformatf("%0d host completions still held before the scan", host_cpl_due.size()));
    // enter test mode: both trees on test_clk, reset, shift
    scan_phase = 1;
    ring_paused = 1;
    test_clock_on = 1;
    test_mode = 1;
    #50;
    rst_n = 0;
    #50;
    rst_n = 1;
    ring_on_test_clock();
    scan_en = 1;
    for (int i = 0; i < 64; i++) begin
      @(negedge test_clk);
      scan_in = 16'(random32());
    end
    scan_en = 0;
    @(negedge test_clk);
    rst_n = 0;
    rst_asserted_flag = 1;
    test_mode = 0;
    #20;
    test_clock_on = 0;
    scan_phase = 0;
    ring_paused = 0;
    judge_ring = 0;
    reset_edges = 0;
    // leave test mode: reset and traffic again
    reset_and_configure();
    traffic_on = 1;
    wait_edges(1500);
    drain(800);
    check_status_registers();
  endtask

  task automatic test_ordering();
    traffic_on = 1;
    host_mrd_pct = 40;
    qe_mrd_pct = 50;
    wait_edges(800);
    // pcie_tx_np_ok low: reads held, writes and completions pass
    for (int round = 0; round < 3; round++) begin
      pcie_tx_np_ok_level = 0;
      wait_edges(320);
      if (s_qe_tx_np_ok)
        bench_fail("qe_tx_np_ok high while pcie_tx_np_ok is low");
      pcie_tx_np_ok_level = 1;
      wait_edges(300);
    end
    // completions behind writes on qe_rx, under back-pressure
    qe_rx_ready_pct = 40;
    host_delay_min = 1;
    host_delay_max = 20;
    wait_edges(1500);
    drain(800);
    check_status_registers();
  endtask

  task automatic test_kill_stall();
    traffic_on = 1;
    host_max_beats = 4;
    qe_max_beats = 4;
    for (int round = 0; round < 6; round++) begin
      int f;
      f = pick_function(host_target, 1);
      for (int k = 0; k < num_func; k++) begin
        host_target[k] = (k == f);
        qe_target[k] = (k == f);
      end
      host_mrd_pct = 0;
      qe_mrd_pct = 0;
      // stall the sink of one side mid-TLP, then freeze the function
      qe_rx_ready_pct = (round % 2 == 0) ? 50 : 100;
      pcie_tx_ready_pct = (round % 2 == 1) ? 50 : 100;
      wait_edges(50 + round);
      if (round % 2 == 0)
        qe_rx_ready_pct = 0;
      else
        pcie_tx_ready_pct = 0;
      schedule_event(0, f, round % 2);
      wait_edges(20);
      qe_rx_ready_pct = 100;
      pcie_tx_ready_pct = 100;
      for (int k = 0; k < num_func; k++) begin
        host_target[k] = 1;
        qe_target[k] = 1;
      end
      host_mrd_pct = 30;
      qe_mrd_pct = 30;
      wait_releases(4000);
    end
    $display("abort beats: %0d", model.abort_beats);
    if (model.abort_beats == 0)
      bench_fail("no TLP was cut short with an abort beat");
    flr_with_buffered_completions();
    frozen_drain_bypass_rounds();
    figure_isolation = 1;
    drain(800);
    check_status_registers();
  endtask

  // Completions of one function fill 16 or more buffer lines while qe_rx is stalled;
  // an FLR comes and qe_rx runs again at once: none of them leaves from edge n + 4 on.
  task automatic flr_with_buffered_completions();
    int buffered;
    for (int round = 0; round < 4; round++) begin
      int f;
      f = pick_function(qe_target, 1);
      for (int k = 0; k < num_func; k++)
        qe_target[k] = (k == f);
      // host requests drain first: one left in the request path would hold pcie_rx
      host_requests_on = 0;
      wait_edges(40);
      host_delay_min = 2;
      host_delay_max = 20;
      host_error_status_pct = 0;
      qe_mrd_pct = 100;
      qe_rx_ready_pct = 0;
      wait_edges(120 + 7 * round);
      buffered = 0;
      foreach (model.read_by_handle[h])
        if (model.read_by_handle[h].state == READ_ANSWERED && model.read_by_handle[h].func == f)
          buffered++;
      $display("completions of function %0d buffered with qe_rx stalled: %0d", f, buffered);
      if (buffered < 16)
        bench_fail($sformatf("only %0d completions buffered with qe_rx stalled", buffered));
      schedule_event(0, f, round % 2);
      wait_edges(1 + round % 2);
      qe_rx_ready_pct = 100;
      qe_mrd_pct = 30;
      host_requests_on = 1;
      host_delay_min = 10;
      host_delay_max = 120;
      for (int k = 0; k < num_func; k++)
        qe_target[k] = 1;
      wait_releases(4000);
    end
  endtask

  // Each round: reads of the other functions whose completions the host holds
  // take the low rows of the tag banks, so the reads of f that follow take
  // high rows, which the scrub reaches late. The reads of f are answered while
  // qe_rx is stalled, so their completions wait in buffer lines. Then qe_rx
  // runs, reads of the other functions go on with answers 2 to 20 edges later,
  // and 2 to 9 edges after the restart an FLR of f comes. The lines of f leave
  // the drain unsent while the other completions arrive and leave qe_rx.
  // Every accepted completion leaves qe_rx once: a second copy carries a
  // handle that no read holds, and the model fails it.
  // Run inside +test=kill_stall, and alone by +test=frozen_drain_bypass.
  // RTL before the fix in rtl/cplbuf.sv (bypass_now waits on frozen_now)
  // failed it: a frozen drain head freed in the cycle of a bypass gave two
  // clears, and the tag table registers one (rtl/tagtab.sv clear_pending_index).
  task automatic frozen_drain_bypass_rounds();
    bit [127:0] kept_hdr [$];
    bit [511:0] kept_data [$];
    traffic_on = 1;
    host_requests_on = 0;
    host_error_status_pct = 0;
    host_delay_min = 2;
    host_delay_max = 20;
    qe_mrd_pct = 100;
    wait_edges(300);
    for (int round = 0; round < 8; round++) begin
      int f;
      f = pick_function(qe_target, 1);
      // low rows: reads of the other functions, completions held aside
      for (int k = 0; k < num_func; k++)
        qe_target[k] = (k != f);
      host_hold_completions = 1;
      wait_edges(250);
      qe_requests_on = 0;
      wait_edges(60);
      hold_host_completions_aside(kept_hdr, kept_data);
      host_hold_completions = 0;
      // reads of f answered with qe_rx stalled
      for (int k = 0; k < num_func; k++)
        qe_target[k] = (k == f);
      qe_requests_on = 1;
      qe_rx_ready_pct = 0;
      wait_edges(100);
      qe_rx_ready_pct = 100;
      for (int k = 0; k < num_func; k++)
        qe_target[k] = (k != f);
      wait_edges(2 + round % 8);
      schedule_event(0, f, round % 2);
      wait_edges(300);
      foreach (kept_hdr[i]) begin
        host_cpl_hdr.push_back(kept_hdr[i]);
        host_cpl_data.push_back(kept_data[i]);
        host_cpl_due.push_back(cycle);
      end
      kept_hdr.delete();
      kept_data.delete();
      for (int k = 0; k < num_func; k++)
        qe_target[k] = 1;
      wait_releases(4000);
    end
    // settings of the other tests again
    host_requests_on = 1;
    host_delay_min = 10;
    host_delay_max = 120;
    qe_mrd_pct = 30;
  endtask

  task automatic test_frozen_drain_bypass();
    frozen_drain_bypass_rounds();
    figure_isolation = 1;
    drain(800);
    check_status_registers();
  endtask

  // QUEUED TRAFFIC OF A FROZEN FUNCTION AND UR ORDER
  // Host TLP presented from the next edge, once the host model is idle.
  task automatic host_send_now(bit [127:0] hdr, int beats);
    int start;
    start = cycle;
    while (host_busy) begin
      wait_edges(1);
      if (cycle - start > 500)
        bench_fail("setup: host model busy for 500 edges");
    end
    host_hdr = hdr;
    for (int k = 0; k < 4; k++)
      host_data[k] = random512();
    host_beats = beats;
    host_beat = 0;
    host_is_completion = 0;
    host_tlp_np_ok = 1;
    host_busy = 1;
  endtask

  task automatic host_wait_taken();
    int start;
    start = cycle;
    while (host_busy) begin
      wait_edges(1);
      if (cycle - start > 1000)
        bench_fail("setup: host TLP not taken on pcie_rx in 1000 edges");
    end
  endtask

  // Engine MWr of function f presented from the next edge, once the engine model is idle.
  task automatic qe_send_now(int f, int beats);
    bit [63:0] address;
    int start;
    start = cycle;
    while (qe_busy) begin
      wait_edges(1);
      if (cycle - start > 500)
        bench_fail("setup: engine model busy for 500 edges");
    end
    qe_function = f;
    qe_queue = random_range(0, 1023);
    qe_handle = random_range(0, 1023);
    qe_id = qe_next_id;
    qe_next_id++;
    address = {32'(qe_id), random32()};
    address[5:0] = 0;
    qe_hdr = build_request(KIND_MWR, address, 16 * beats, 16'(random32()), 10'(random32()));
    for (int k = 0; k < 4; k++)
      qe_data[k] = random512();
    qe_beats = beats;
    qe_beat = 0;
    qe_tlp_np_ok = qe_tx_np_ok;
    qe_busy = 1;
  endtask

  task automatic qe_wait_idle();
    int start;
    start = cycle;
    while (qe_busy || qe_script_function.size() > 0) begin
      wait_edges(1);
      if (cycle - start > 1000)
        bench_fail("setup: engine TLPs not taken on qe_tx in 1000 edges");
    end
  endtask

  task automatic read_tlp_killed(output bit [31:0] value);
    wait_ring(60);
    ring_read(12'h028, value);
  endtask

  task automatic expect_killed(bit [31:0] killed_before, int count, string round);
    bit [31:0] after;
    read_tlp_killed(after);
    $display("kill_queued round %s: TLP_KILLED %0d to %0d", round, killed_before, after);
    if (after - killed_before != 32'(count))
      bench_fail($sformatf("kill_queued round %s: TLP_KILLED rose by %0d, expected %0d", round, after - killed_before, count));
  endtask

  // FLR of f; returns once every function is released again.
  task automatic freeze_and_release(int f);
    schedule_event(0, f, 0);
    wait_edges(8);
    if (!model.frozen[f])
      bench_fail($sformatf("setup: function %0d not frozen after its FLR", f));
    wait_releases(3000);
  endtask

  // Traffic of function 0 taken before its FLR waits behind a stalled beat of
  // another function at a port; the port runs only after the release. The
  // model fails any beat of a TLP that was queued at the event and leaves
  // from the event edge + 4 on (also after the release). Rounds:
  // A: host MWr of function 1, then of function 0, qe_rx stalled;
  // B: completions of device reads of functions 2 and 0, qe_rx stalled;
  // C: engine MWr of function 1, MWr and MRd of function 0, pcie_tx stalled;
  // D: 2-beat host MWr of function 0 whose sop has left qe_rx, second beat held by the host;
  // E: 2-beat engine MWr of function 0 whose sop has left pcie_tx, second beat held by the engines.
  // H, F, G: the engines' completion to a host read of function 0, pcie_tx stalled (kill_queued_host_cpl_round).
  // Each killed or cut TLP counts once in TLP_KILLED.
  task automatic test_kill_queued();
    bit [31:0] killed_before;
    int answered;
    traffic_on = 1;
    host_requests_on = 0;
    qe_requests_on = 0;
    host_error_status_pct = 0;
    host_fifo_order = 1;
    host_delay_min = 5;
    host_delay_max = 5;
    wait_edges(200);

    read_tlp_killed(killed_before);
    qe_rx_ready_pct = 0;
    wait_edges(4);
    host_send_now(build_request(KIND_MWR, function_address(1, 0, 16), 16, 16'(random32()), 10'(random32())), 1);
    host_send_now(build_request(KIND_MWR, function_address(0, 0, 16), 16, 16'(random32()), 10'(random32())), 1);
    host_wait_taken();
    wait_edges(20);
    freeze_and_release(0);
    qe_rx_ready_pct = 100;
    wait_edges(60);
    expect_killed(killed_before, 1, "A");

    read_tlp_killed(killed_before);
    qe_rx_ready_pct = 0;
    wait_edges(4);
    qe_script_function.push_back(2);
    qe_script_kind.push_back(KIND_MRD);
    qe_script_function.push_back(0);
    qe_script_kind.push_back(KIND_MRD);
    qe_wait_idle();
    wait_edges(60);
    answered = 0;
    foreach (model.read_by_handle[h])
      if (model.read_by_handle[h].state == READ_ANSWERED)
        answered++;
    if (answered != 2)
      bench_fail($sformatf("setup: %0d completions accepted with qe_rx stalled, expected 2", answered));
    freeze_and_release(0);
    qe_rx_ready_pct = 100;
    wait_edges(60);
    expect_killed(killed_before, 1, "B");

    read_tlp_killed(killed_before);
    pcie_tx_ready_pct = 0;
    wait_edges(4);
    qe_send_now(1, 1);
    qe_send_now(0, 1);
    qe_script_function.push_back(0);
    qe_script_kind.push_back(KIND_MRD);
    qe_wait_idle();
    wait_edges(20);
    freeze_and_release(0);
    pcie_tx_ready_pct = 100;
    wait_edges(60);
    expect_killed(killed_before, 2, "C");

    read_tlp_killed(killed_before);
    host_gap_pct = 100;
    host_send_now(build_request(KIND_MWR, function_address(0, 0, 32), 32, 16'(random32()), 10'(random32())), 2);
    wait_edges(20);
    if (model.rx_current == null || model.rx_current.func != 0)
      bench_fail("setup: the 2-beat MWr of function 0 is not open on qe_rx");
    freeze_and_release(0);
    host_gap_pct = 0;
    host_wait_taken();
    wait_edges(30);
    expect_killed(killed_before, 1, "D");

    read_tlp_killed(killed_before);
    qe_hold_rest = 1;
    qe_send_now(0, 2);
    wait_edges(20);
    if (model.tx_current == null || model.tx_current.func != 0)
      bench_fail("setup: the 2-beat MWr of function 0 is not open on pcie_tx");
    freeze_and_release(0);
    qe_hold_rest = 0;
    qe_wait_idle();
    wait_edges(30);
    expect_killed(killed_before, 1, "E");

    kill_queued_host_cpl_round(1, "H", 1);
    kill_queued_host_cpl_round(1, "F");
    kill_queued_host_cpl_round(0, "G");

    figure_isolation = 1;
    drain(600);
    check_status_registers();
  endtask

  // Rounds F and G of test_kill_queued: the engines' completion to a host
  // read of function 0 waits at pcie_tx, stalled, when an FLR of function 0
  // comes; pcie_tx runs again after the release (F). The kill point must send a
  // UR completion built from its header in its place (doc/interface.rst,
  // Kill points). F (behind_other 1): an engine MWr of function 1 is the head
  // and the completion behind it becomes the head by a pop. G: the completion
  // is the head itself and is replaced without a pop; iso_done waits until
  // that UR is taken, so pcie_tx runs 30 edges after the FLR, before the
  // release. Checked: the read is answered by the end of the round,
  // by one UR and no CplD (the model fails engine data sent after the event),
  // and the UR is the TLP right after the MWr of function 1 (F) or the first
  // TLP once pcie_tx runs (G). H (behind_other 1, run_frozen 1): as F, but
  // pcie_tx runs 30 edges after the FLR, before the release, with both beats
  // in the 2-beat port buffer: the completion, marked in the slot behind the
  // MWr, becomes the head by the pop at the edge the MWr is taken.
  task automatic kill_queued_host_cpl_round(bit behind_other, string round, bit run_frozen = 0);
    bit [31:0] killed_before;
    bit [127:0] hdr;
    bit [25:0] key;
    host_request read;
    longint ur_before;
    int sops_before;
    int start;
    read_tlp_killed(killed_before);
    qe_hold_completions = 1;
    hdr = build_request(KIND_MRD, function_address(0, 0, 1), 1, 16'(random32()), free_host_tag());
    host_tag_busy[request_tag(hdr)] = 1;
    key = {hdr[63:48], request_tag(hdr)};
    host_send_now(hdr, 1);
    host_wait_taken();
    wait_edges(30);
    if (!model.host_reads.exists(key))
      bench_fail($sformatf("setup: kill_queued round %s: host read of function 0 not pending", round));
    read = model.host_reads[key];
    if (qe_cpl_due.size() != 1)
      bench_fail($sformatf("setup: kill_queued round %s: %0d engine completions held, expected 1", round, qe_cpl_due.size()));
    pcie_tx_ready_pct = 0;
    wait_edges(4);
    if (behind_other) begin
      qe_send_now(1, 1);
      qe_wait_idle();
    end
    qe_hold_completions = 0;
    start = cycle;
    while (!read.engine_cpl_taken) begin
      wait_edges(1);
      if (cycle - start > 200)
        bench_fail($sformatf("setup: kill_queued round %s: engine completion not taken on qe_tx", round));
    end
    wait_edges(20);
    ur_before = model.ur_sent;
    sops_before = tx_sop_count;
    if (behind_other && !run_frozen) begin
      freeze_and_release(0);
    end
    else begin
      // G: iso_done waits for the UR made at the head, so pcie_tx runs before the release
      schedule_event(0, 0, 0);
      wait_edges(30);
      if (!model.frozen[0])
        bench_fail($sformatf("setup: kill_queued round %s: function 0 not frozen after its FLR", round));
    end
    if (read.answered)
      bench_fail($sformatf("kill_queued round %s: host read answered with pcie_tx stalled", round));
    pcie_tx_ready_pct = 100;
    if (!behind_other || run_frozen)
      wait_releases(3000);
    wait_edges(60);
    $display("kill_queued round %s: host read of function 0 answered %0d, UR completions %0d, UR is sop %0d of %0d on pcie_tx since the stall",
             round, read.answered, model.ur_sent - ur_before, last_ur_sop - sops_before, tx_sop_count - sops_before);
    if (!read.answered)
      bench_fail($sformatf("kill_queued round %s: host read of function 0 not answered 60 edges after pcie_tx ran", round));
    if (model.ur_sent - ur_before != 1)
      bench_fail($sformatf("kill_queued round %s: %0d UR completions sent, expected 1", round, model.ur_sent - ur_before));
    if (tx_sop_count - sops_before != 1 + int'(behind_other) || last_ur_sop - sops_before != 1 + int'(behind_other))
      bench_fail($sformatf("kill_queued round %s: UR completion is TLP %0d of %0d on pcie_tx, expected %0d of %0d",
                           round, last_ur_sop - sops_before, tx_sop_count - sops_before, 1 + int'(behind_other), 1 + int'(behind_other)));
    expect_killed(killed_before, 1, round);
  endtask

  // Five one-beat MWrs of function 0 taken on qe_tx with pcie_tx stalled,
  // then a UR cause: round 0 a host MRd with Attr 0 that decodes to no
  // function; round 1 the same with Relaxed Ordering (may pass, not checked);
  // round 2 an FLR of function 1 with one host read of it (Attr 0) held by the
  // engines, whose scrub UR must follow the writes of function 0. The model
  // fails a MWr sent after a UR completion without RO whose cause came after
  // the MWr was taken on qe_tx.
  task automatic test_ur_order();
    bit [127:0] hdr;
    traffic_on = 1;
    host_requests_on = 0;
    qe_requests_on = 0;
    host_error_status_pct = 0;
    wait_edges(200);
    for (int round = 0; round < 3; round++) begin
      if (round == 2) begin
        qe_hold_completions = 1;
        hdr = build_request(KIND_MRD, function_address(1, 0, 1), 1, 16'(random32()), free_host_tag());
        hdr[18] = 1'b0;
        hdr[13:12] = 2'b00;
        host_tag_busy[request_tag(hdr)] = 1;
        host_send_now(hdr, 1);
        host_wait_taken();
        wait_edges(30);
        if (model.entries_used != 1)
          bench_fail($sformatf("setup: %0d host reads held, expected 1", model.entries_used));
      end
      pcie_tx_ready_pct = 0;
      wait_edges(4);
      for (int k = 0; k < 5; k++)
        qe_send_now(0, 1);
      qe_wait_idle();
      wait_edges(20);
      if (round < 2) begin
        hdr = build_request(KIND_MRD, unclaimed_address(), 1, 16'(random32()), free_host_tag());
        hdr[18] = 1'b0;
        hdr[13:12] = (round == 1) ? 2'b10 : 2'b00;
        host_tag_busy[request_tag(hdr)] = 1;
        host_send_now(hdr, 1);
        host_wait_taken();
        wait_edges(40);
      end
      else begin
        schedule_event(0, 1, 0);
        wait_edges(150);
      end
      pcie_tx_ready_pct = 100;
      wait_releases(3000);
      wait_edges(40);
      $display("ur_order round %0d: UR completion taken on pcie_tx at edge %0d", round, last_ur_edge);
      qe_hold_completions = 0;
    end
    figure_isolation = 1;
    drain(600);
    check_status_registers();
  endtask

  // STALE COMPLETION WINDOWS
  // doc/interface.rst, Release and Core domain start-up: a completion whose tag
  // a scrub freed, or whose read a core reset lost, must not match a read issued
  // after the window, even when the block's own back-pressure on pcie_rx holds
  // it. The host gives that completion the data STALE_DATA; the watch fails if
  // that data leaves qe_rx. Sampled 0.01 ns after the edge: cycle is this edge's
  // number and the samples are those taken before it.
  localparam bit [511:0] STALE_DATA = {16{32'h5A1E_C0DE}};
  bit stale_watch_on;

  always @(posedge clk_out_w) begin
    #0.01;
    if (stale_watch_on && s_qe_rx_valid && s_qe_rx_ready && s_qe_rx_sop && s_qe_rx_hdr[31:24] == 8'h4A
        && s_qe_rx_data == STALE_DATA)
      bench_fail($sformatf("edge %0d: the completion of a read that a scrub freed or a core reset lost left qe_rx as the completion of handle %0d (function %0d)",
                           cycle, s_qe_rx_handle, s_qe_rx_function));
  end

  // One read of f from the engines; waits until it leaves pcie_tx.
  task automatic send_read_of(int f, output int tag_index);
    int start;
    last_read_tag[f] = -1;
    qe_script_function.push_back(f);
    qe_script_kind.push_back(KIND_MRD);
    start = cycle;
    while (last_read_tag[f] < 0) begin
      wait_edges(1);
      if (cycle - start > 3000)
        bench_fail($sformatf("setup: the read of function %0d did not leave pcie_tx", f));
    end
    tag_index = last_read_tag[f];
  endtask

  // Reads of f with their completions held by the host, until one takes tag
  // index target; the completions of the others are delivered first. Banks are
  // taken in turn, so 8 reads at most.
  task automatic send_held_read_of(int f, int target, output int tag_index);
    host_hold_completions = 1;
    for (int i = 0; i < 8; i++) begin
      send_read_of(f, tag_index);
      if (tag_index == target)
        return;
      host_hold_completions = 0;
      wait_edges(100);
      host_hold_completions = 1;
    end
    bench_fail($sformatf("setup: no read of function %0d took tag index %0d", f, target));
  endtask

  // Reads of f, answered, until one takes tag index target (8 at most).
  task automatic send_reads_until(int f, int target, output int tag_index);
    for (int i = 0; i < 8; i++) begin
      send_read_of(f, tag_index);
      if (tag_index == target)
        return;
    end
    bench_fail($sformatf("setup: no read of function %0d took tag index %0d again", f, target));
  endtask

  // The host presents MWrs with qe_rx stalled until pcie_rx_ready falls with one of them offered.
  task automatic fill_request_path();
    int start;
    host_requests_on = 1;
    start = cycle;
    do begin
      wait_edges(1);
      if (cycle - start > 3000)
        bench_fail("setup: pcie_rx_ready stays high with qe_rx stalled");
    end while (!(first_ready_edge >= 0 && host_busy && !host_is_completion && !s_pcie_rx_ready));
    host_requests_on = 0;
  endtask

  // Scrub case: the read of function 1 leaves pcie_tx with tag index 0; its
  // answer waits behind an MWr that the full request path refuses (qe_rx
  // stalled). An FLR of function 1 frees the tag; after the release, reads of
  // function 1 follow until one takes tag index 0 again.
  task automatic stale_window_scrub_round();
    int old_tag;
    int new_tag;
    int start;
    bit released_stalled;
    bit [31:0] dropped_before;
    bit [31:0] dropped_after;
    ring_write(12'h008, 32'd1);
    commit();
    ring_read(12'h020, dropped_before);
    send_held_read_of(1, 0, old_tag);
    if (host_cpl_data.size() != 1)
      bench_fail($sformatf("setup: %0d host completions queued, 1 expected", host_cpl_data.size()));
    host_cpl_data[0] = STALE_DATA;
    stale_watch_on = 1;
    qe_rx_ready_pct = 0;
    fill_request_path();
    host_hold_completions = 0;
    $display("stale window, scrub: read of function 1 sent with tag index %0d, pcie_rx refused from about edge %0d",
             old_tag, cycle);
    schedule_event(2, 1, 0);
    wait_edges(10);
    start = cycle;
    while (model.frozen[1] && cycle - start < 300)
      wait_edges(1);
    released_stalled = !model.frozen[1];
    if (released_stalled)
      $display("stale window, scrub: function 1 released at edge %0d, pcie_rx still refused", model.last_release_edge[1]);
    else
      $display("stale window, scrub: function 1 still frozen at edge %0d, pcie_rx still refused", cycle);
    if (released_stalled) begin
      send_reads_until(1, old_tag, new_tag);
      wait_edges(60);
    end
    qe_rx_ready_pct = 100;
    start = cycle;
    while (model.frozen[1]) begin
      wait_edges(1);
      if (cycle - start > 3000)
        bench_fail("function 1 not released after qe_rx ran again");
    end
    if (!released_stalled)
      send_reads_until(1, old_tag, new_tag);
    $display("stale window, scrub: function 1 released at edge %0d; a read of function 1 sent with tag index %0d by edge %0d", model.last_release_edge[1], new_tag, cycle);
    wait_edges(200);
    stale_watch_on = 0;
    ring_read(12'h020, dropped_after);
    $display("stale window, scrub: CPL_DROPPED %0d before, %0d after", dropped_before, dropped_after);
    if (dropped_after != dropped_before + 1)
      bench_fail($sformatf("CPL_DROPPED rose by %0d, expected 1 (the completion of the freed tag)", dropped_after - dropped_before));
  endtask

  // Core reset case: the read of function 1 leaves pcie_tx with tag index 0,
  // the index that the first read after a core reset takes (bank 0, row 0),
  // and the host holds its answer; PLL_CTRL resets the core. From the restart the host fills the
  // request path with qe_rx stalled, then offers the answer behind an MWr. The
  // engines present a read of function 1 from then on; it takes the same tag.
  // CPL_TIMEOUT 4: the bench fails a start-up window shorter than 4 x 64 edges.
  task automatic stale_window_reset_round();
    int old_tag;
    int new_tag;
    int start;
    int reset_mark;
    bit [31:0] dropped;
    ring_write(12'h008, 32'd4);
    commit();
    send_held_read_of(1, 0, old_tag);
    if (host_cpl_data.size() != 1)
      bench_fail($sformatf("setup: %0d host completions queued, 1 expected", host_cpl_data.size()));
    host_cpl_data[0] = STALE_DATA;
    stale_watch_on = 1;
    qe_rx_ready_pct = 0;
    reset_mark = release_edge;
    ring_write(12'h010, 32'h00000A01);
    wait_ring(10);
    ring_write(12'h010, 32'h00000A00);
    start = cycle;
    while (release_edge == reset_mark) begin
      wait_edges(1);
      if (cycle - start > 3000)
        bench_fail("setup: the core did not restart after the PLL reset");
    end
    fill_request_path();
    host_hold_completions = 0;
    model.core_up = 1;
    $display("stale window, reset: read of function 1 sent before the reset with tag index %0d; core restarted at edge %0d, pcie_rx refused from about edge %0d",
             old_tag, release_edge, cycle);
    last_read_tag[1] = -1;
    qe_script_function.push_back(1);
    qe_script_kind.push_back(KIND_MRD);
    wait_edges(400);
    if (last_read_tag[1] >= 0)
      $display("stale window, reset: read of function 1 sent by edge %0d, pcie_rx still refused", cycle);
    else
      $display("stale window, reset: no read of function 1 sent by edge %0d, pcie_rx still refused", cycle);
    qe_rx_ready_pct = 100;
    start = cycle;
    while (last_read_tag[1] < 0) begin
      wait_edges(1);
      if (cycle - start > 3000)
        bench_fail("setup: the read of function 1 did not leave pcie_tx after the reset");
    end
    new_tag = last_read_tag[1];
    $display("stale window, reset: read after the reset sent with tag index %0d", new_tag);
    if (new_tag != old_tag)
      bench_fail("setup: the read after the reset did not take the lost read's tag");
    wait_edges(200);
    stale_watch_on = 0;
    ring_read(12'h020, dropped);
    $display("stale window, reset: CPL_DROPPED %0d since the reset", dropped);
    if (dropped != 1)
      bench_fail($sformatf("CPL_DROPPED %0d since the reset, expected 1 (the completion of the lost read)", dropped));
  endtask

  task automatic test_stale_window();
    traffic_on = 1;
    host_requests_on = 0;
    qe_requests_on = 0;
    host_mrd_pct = 0;
    host_error_status_pct = 0;
    host_delay_min = 30;
    host_delay_max = 30;
    host_fifo_order = 1;
    for (int f = 0; f < num_func; f++)
      host_target[f] = (f == 2);
    wait_edges(100);
    stale_window_scrub_round();
    stale_window_reset_round();
    for (int f = 0; f < num_func; f++)
      host_target[f] = 1;
    drain(800);
    check_status_registers();
  endtask

  // RELEASE HANDSHAKE EDGES
  // doc/control.rst, Release rule: an acknowledgement sampled at or before the
  // edge at which the engines take the latest freeze notice is ignored; with the
  // release notice taken at edge r, an event sampled at r-2 or earlier holds the
  // release back, one sampled at r-1 comes after it and freezes the function again.
  task automatic schedule_ack(int delay, int f);
    qe_ack_function.push_back(f);
    qe_ack_due.push_back(cycle + delay);
  endtask

  // Wait until f's events, scheduled at most 6 edges ahead, have their freeze notices and iso_done.
  task automatic wait_event_served(int f);
    int start;
    bit owed;
    wait_edges(8);
    start = cycle;
    do begin
      wait_edges(1);
      owed = 0;
      foreach (model.pending_events[i])
        if (model.pending_events[i].func == f)
          owed = 1;
      foreach (model.notice_func[i])
        if (model.notice_func[i] == f)
          owed = 1;
      if (cycle - start > 2000)
        bench_fail($sformatf("no notice or iso_done for function %0d", f));
    end while (owed);
    wait_edges(4);
  endtask

  task automatic wait_release_of(int f, int limit, string reason);
    int start;
    start = cycle;
    while (model.frozen[f]) begin
      wait_edges(1);
      if (cycle - start > limit)
        bench_fail(reason);
    end
  endtask

  // An edge as an offset from r: r-2, r, r+1
  function automatic string from_r(int offset);
    if (offset > 0)
      return $sformatf("r+%0d", offset);
    if (offset == 0)
      return "r";
    return $sformatf("r%0d", offset);
  endfunction

  task automatic test_release_race();
    localparam int F = 0;
    int rounds [$];
    int release_delay;
    bit [31:0] value;
    traffic_on = 1;
    host_requests_on = 0;
    qe_requests_on = 0;
    // acknowledgements come only where this test schedules them
    qe_ack_min = 100000;
    qe_ack_max = 100000;
    wait_edges(50);
    // first FLR, acknowledged after its notice, released
    schedule_event(2, F, 0);
    schedule_ack(40, F);
    wait_edges(10);
    wait_release_of(F, 1000, "setup: function 0 not released after its first FLR");
    // a) an acknowledgement sampled at the edge at which the engines take the notice
    schedule_event(2, F, 0);
    schedule_ack(5, F);
    wait_event_served(F);
    $display("release race a: event edge %0d, notice taken at edge %0d, acknowledgement sampled at edge %0d",
             model.last_event_edge[F], model.last_notice_edge[F], model.last_ack_edge[F]);
    if (model.last_ack_edge[F] != model.last_notice_edge[F])
      bench_fail("setup: the acknowledgement was not sampled at the notice's edge");
    wait_edges(400);
    if (!model.frozen[F])
      bench_fail("function 0 released on an acknowledgement sampled at the edge of its freeze notice");
    // a) one edge after the notice: taken
    schedule_event(2, F, 0);
    schedule_ack(6, F);
    wait_event_served(F);
    $display("release race a: event edge %0d, notice taken at edge %0d, acknowledgement sampled at edge %0d",
             model.last_event_edge[F], model.last_notice_edge[F], model.last_ack_edge[F]);
    if (model.last_ack_edge[F] != model.last_notice_edge[F] + 1)
      bench_fail("setup: the acknowledgement was not sampled one edge after the notice");
    wait_release_of(F, 400, "function 0 not released on an acknowledgement sampled one edge after its freeze notice");
    $display("release race a: released at edge %0d", model.last_release_edge[F]);
    // b) F frozen, notice and iso_done given; an acknowledgement at edge a and a
    // new event k edges later. The first round (k = 20) measures the release edge.
    schedule_event(2, F, 0);
    wait_event_served(F);
    rounds = '{20, 1, 2, 3, 4, 5, 6};
    release_delay = -1;
    foreach (rounds[i]) begin
      int k;
      int a;
      int e;
      int r;
      int previous;
      bit released;
      k = rounds[i];
      previous = model.last_release_edge[F];
      schedule_ack(2, F);
      schedule_event(2 + k, F, 0);
      wait_edges(k + 30);
      a = model.last_ack_edge[F];
      e = model.last_event_edge[F];
      r = model.last_release_edge[F];
      released = r != previous;
      if (e != a + k)
        bench_fail($sformatf("setup: event at edge %0d, acknowledgement at %0d, %0d apart expected", e, a, k));
      if (release_delay < 0) begin
        if (!released)
          bench_fail("no release after the acknowledgement");
        release_delay = r - a;
        $display("release race b: acknowledgement edge %0d, release notice edge r = %0d, event edge %0d", a, r, e);
      end
      else begin
        bit expected;
        expected = e >= a + release_delay - 1;
        if (released)
          $display("release race b: acknowledgement edge %0d, event edge %0d = %s, release notice edge r = %0d, function 0 frozen again",
                   a, e, from_r(e - r), r);
        else
          $display("release race b: acknowledgement edge %0d, event edge %0d = %s, no release (r = %0d without the event)",
                   a, e, from_r(e - (a + release_delay)), a + release_delay);
        if (released && e <= r - 2)
          bench_fail($sformatf("release of function 0 at edge %0d, %0d edges after its event", r, r - e));
        if (released && !expected)
          bench_fail($sformatf("event at %s: release given", from_r(e - (a + release_delay))));
        if (!released && expected)
          bench_fail($sformatf("event at %s: release held back", from_r(e - (a + release_delay))));
        if (released && r != a + release_delay)
          bench_fail($sformatf("release at edge %0d, %0d edges after the acknowledgement, %0d expected", r, r - a, release_delay));
      end
      // whichever way, the event leaves function 0 frozen; the status
      // registers are refreshed at least every 40 ring cycles
      wait_ring(45);
      ring_read(12'h080, value);
      if (!value[F])
        bench_fail($sformatf("FROZEN bit of function 0 reads 0 after the event at edge %0d", e));
      wait_event_served(F);
    end
    // last release; acknowledgements as in the other tests
    schedule_ack(2, F);
    wait_release_of(F, 1000, "function 0 not released after the last acknowledgement");
    for (int i = qe_ack_due.size() - 1; i >= 0; i--)
      if (qe_ack_due[i] > cycle + 50000) begin
        qe_ack_due.delete(i);
        qe_ack_function.delete(i);
      end
    qe_ack_min = 10;
    qe_ack_max = 40;
    drain(400);
    check_status_registers();
  endtask

  // DECODE ACROSS A COMMIT
  // doc/datapath.rst, Configuration: no request is decoded with a mix of the old
  // and the new aperture constants. PF 0 alone, no VFs; one MWr a cycle to
  // 0x40_0016_D000: PF 0, queue 365 with stride log2 21, unclaimed with stride
  // log2 0 (clamped to 12). The model takes either decode for requests taken
  // while the COMMIT is in flight and fails any other (function 0 queue 0).
  task automatic test_decode_commit();
    flr_config old_config;
    write_pf(0, 64'h0000_0040_0000_0000, 21, 1, 0, 0, 16'h0100, 16'h0010, 16'h0002);
    for (int p = 1; p < 4; p++)
      ring_write(12'(12'h108 + 32 * p), 32'h0000_000C);
    commit();
    traffic_on = 1;
    qe_requests_on = 0;
    host_mrd_pct = 0;
    host_min_beats = 1;
    host_max_beats = 1;
    host_fixed_on = 1;
    host_fixed_address = 64'h0000_0040_0016_D000;
    wait_edges(100);
    for (int round = 0; round < 6; round++) begin
      int stride;
      stride = (round % 2 == 0) ? 0 : 21;
      ring_write(12'h108, {16'd0, 6'd0, 1'b0, 1'b1, 2'd0, 6'(stride)});
      old_config = model.cfg.copy();
      model.cfg_alt = staged_config();
      commit();
      model.cfg_alt = old_config;
      wait_edges(30);
      model.cfg_alt = null;
      $display("decode commit round %0d: stride log2 %0d in force from edge %0d at the latest", round, stride, cycle);
      wait_edges(100);
    end
    host_fixed_on = 0;
    drain(400);
    check_status_registers();
  endtask

  // PLL_CTRL UNDER TRAFFIC
  // PLL reset written over the ring (0xA01), a new divider while the PLL is
  // held in reset (0xB01), then divider 10 and the release in one write
  // (0xA00); the core restarts at 10 x ref_clk. A second round writes the
  // new divider (0xC01) in the ring write right after the reset, before RST
  // has risen (RST follows PLL_CTRL[0] at the third or fourth ref_clk edge),
  // so that the ring divider differs from FBDIV at the edge at which RST
  // rises. The PLL model (models/flr_pll.v) fails the run if RST or FBDIV
  // changes other than at a REFCLK edge, or FBDIV other than while RST is 1
  // before and after a REFCLK edge (also on values sampled at its falling
  // edges). Run inside +test=resets, and alone by +test=pll_ctrl.
  task automatic pll_restart_check(string round);
    bit [31:0] status;
    realtime restart;
    do
      ring_read(12'h014, status);
    while (!status[2]);
    model.core_up = 1;
    // the core clock runs at 10 x ref_clk again
    @(posedge clk_out_w);
    restart = $realtime;
    repeat (100) @(posedge clk_out_w);
    if ($realtime - restart < 99.9 * ref_period / 10.0 || $realtime - restart > 100.1 * ref_period / 10.0)
      bench_fail($sformatf("%s: 100 core cycles take %0.3f ns after the restart, %0.3f ns expected",
                           round, $realtime - restart, 10.0 * ref_period));
  endtask

  task automatic pll_ctrl_rounds();
    bit [31:0] status;
    ring_write(12'h010, 32'h00000A01);
    wait_ring(10);
    ring_read(12'h014, status);
    if (status[0])
      bench_fail("STATUS.PLL_LOCK 1 while the PLL is in reset");
    check_quiet_outputs("PLL reset", 1);
    ring_write(12'h010, 32'h00000B01);
    wait_ring(10);
    ring_write(12'h010, 32'h00000A00);
    pll_restart_check("PLL_CTRL round 1");
    wait_edges(200);
    // Round 2: the divider in the next write after the reset
    ring_write(12'h010, 32'h00000A01);
    ring_write(12'h010, 32'h00000C01);
    wait_ring(20);
    ring_read(12'h014, status);
    if (status[0])
      bench_fail("STATUS.PLL_LOCK 1 while the PLL is in reset (round 2)");
    ring_write(12'h010, 32'h00000A00);
    pll_restart_check("PLL_CTRL round 2");
  endtask

  task automatic test_pll_ctrl();
    bit [31:0] status;
    traffic_on = 1;
    wait_edges(500);
    pll_ctrl_rounds();
    wait_edges(model.cfg.cpl_timeout * 64 + 500);
    ring_read(12'h014, status);
    if (!status[0])
      bench_fail("STATUS.PLL_LOCK 0 after the PLL restarted");
    drain(1000);
    check_status_registers();
  endtask

  // rst_n AND THE PLL
  // rst_n reaches u_pll/RST and FBDIV only at ref_clk edges: a PLL that runs
  // as after a reset (divider 10, RST 0, locked) keeps running, any other is
  // reset and left at divider 10, out of reset (doc/interface.rst, PLL).
  // * Round A: PLL_CTRL = 0xA01; 100 ns later, with RST at 1, rst_n falls at
  //   a random phase of ref_clk, for 600 ns.
  // * Round B: divider 12 by the documented sequence (0xA01; 60 ns later
  //   0xC01; 0xC00), the core running at 12 x ref_clk; then rst_n as in A.
  // * Round C: as B, with an rst_n pulse of 2 ns inside one ref_clk period.
  // * Round D: the PLL at divider 10 and locked; rst_n as in A; the core
  //   clock must not stop.
  // The PLL model (models/flr_pll.v) fails the run on a change of RST or
  // FBDIV off a REFCLK edge, or of FBDIV other than while RST is 1. After
  // each round the bench checks PLL_CTRL (0x00000A00), STATUS.PLL_LOCK and
  // the core clock at 10 x ref_clk. +pll_rst_n_rounds=ABCD (the default)
  // names the rounds to run.
  task automatic core_rate_check(string round, int multiplier);
    realtime start;
    @(posedge clk_out_w);
    start = $realtime;
    repeat (100) @(posedge clk_out_w);
    if ($realtime - start < 99.9 * ref_period / multiplier || $realtime - start > 100.1 * ref_period / multiplier)
      bench_fail($sformatf("%s: 100 core cycles take %0.3f ns, %0.3f ns expected (%0d x ref_clk)",
                           round, $realtime - start, 100.0 * ref_period / multiplier, multiplier));
  endtask

  task automatic pll_divider_12(string round);
    bit [31:0] status;
    int polls;
    ring_write(12'h010, 32'h00000A01);
    #60;
    ring_write(12'h010, 32'h00000C01);
    wait_ring(10);
    ring_write(12'h010, 32'h00000C00);
    polls = 0;
    do begin
      ring_read(12'h014, status);
      polls++;
      if (polls > 500)
        bench_fail($sformatf("%s: STATUS.CORE_READY stays 0 at divider 12", round));
    end while (!status[0] || !status[2]);
    core_rate_check($sformatf("%s, divider 12", round), 12);
  endtask

  // rst_n falls at a random phase of ref_clk, 0.05 periods to latest_permille
  // thousandths of a period after a rising edge
  task automatic rst_n_off_phase(int latest_permille = 950);
    @(posedge ref_clk);
    #(ref_period * 0.001 * random_range(50, latest_permille));
    $display("rst_n low at %0.3f ns", $realtime);
  endtask

  task automatic pll_rst_n_after(string round);
    bit [31:0] value;
    ring_read(12'h010, value);
    if (value != 32'h00000A00)
      bench_fail($sformatf("%s: PLL_CTRL reads %08h after rst_n, 00000A00 expected", round, value));
    ring_read(12'h014, value);
    if (!value[0])
      bench_fail($sformatf("%s: STATUS.PLL_LOCK 0 after rst_n", round));
    core_rate_check($sformatf("%s, after rst_n", round), 10);
  endtask

  task automatic test_pll_rst_n();
    string rounds;
    realtime low_start;
    if (!$value$plusargs("pll_rst_n_rounds=%s", rounds))
      rounds = "ABCD";
    for (int i = 0; i < rounds.len(); i++) begin
      case (rounds[i])
        "A": begin
          ring_write(12'h010, 32'h00000A01);
          #100;
          rst_n_off_phase();
          reset_and_configure();
          pll_rst_n_after("rst_n round A");
        end
        "B": begin
          pll_divider_12("rst_n round B");
          rst_n_off_phase();
          reset_and_configure();
          pll_rst_n_after("rst_n round B");
        end
        "C": begin
          pll_divider_12("rst_n round C");
          // the 2 ns pulse ends at least 1 ns before the next edge
          rst_n_off_phase(1000 - int'(3000.0 / ref_period));
          reset_and_configure(2.0);
          pll_rst_n_after("rst_n round C");
        end
        "D": begin
          core_rate_check("rst_n round D, before rst_n", 10);
          rst_n_off_phase();
          fork
            reset_and_configure();
            begin
              // 20 core cycles inside the 600 ns of rst_n low
              low_start = $realtime;
              repeat (20) @(posedge clk_out_w);
              if ($realtime - low_start > 200.0)
                bench_fail("rst_n round D: the core clock stopped under rst_n");
            end
          join
          pll_rst_n_after("rst_n round D");
        end
        default: bench_fail($sformatf("unknown rst_n round %s", string'(rounds[i])));
      endcase
    end
    drain(200);
    check_status_registers();
  endtask

  // MAIN
  // A run may name several tests, comma-separated (sign-off's bench takes at
  // most 12 runs). Each test starts as a run of its own would: fresh model and
  // knobs, core reset, configuration. The figures printed are the last test's.
  task automatic start_test();
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    if (random_state == 0)
      random_state = 1;
    model = new();
    model.verbose = verbose;
    default_knobs();
    reset_registers();
    judge = 0;
    scan_phase = 0;
    ring_paused = 0;
    reset_edges = 0;
    release_edge = -1;
    startup_window = 16 * 64;
    pll_reset_seen = 0;
    rst_asserted_flag = 0;
    pcie_tx_np_low_edges = 0;
    qe_rx_ready_high_edges = 0;
    no_backlog_edges = 0;
    pcie_tx_ready_high_edges = 0;
    last_ur_edge = -1000;
    first_ready_edge = -1;
    event_at_first_ready = 0;
    event_in_reset_armed = 0;
    event_in_reset_cycle = 0;
    num_vf_known = 0;
    host_busy = 0;
    qe_busy = 0;
    host_record = null;
    qe_record = null;
    qe_next_handle = 0;
    qe_next_id = 1;
    qe_reads_outstanding = 0;
    window_open = 0;
    lost_windows = 0;
    figures_rx_tx = 0;
    figure_cpl_latency = 0;
    figure_isolation = 0;
    figure_lost_slots = 0;
    test_clock_on = 0;
    for (int f = 0; f < MAX_FUNC; f++)
      last_read_tag[f] = -1;
    for (int t = 0; t < 1024; t++) begin
      host_tag_busy[t] = 0;
      qe_handle_busy[t] = 0;
      qe_handle_function[t] = 0;
    end
    for (int t = 0; t < 4096; t++) begin
      rx_moved_log[t] = 0;
      tx_moved_log[t] = 0;
      full_load_log[t] = 0;
      rx_in_log[t] = null;
      tx_in_log[t] = null;
      rx_in_beat[t] = 0;
      tx_in_beat[t] = 0;
    end
    rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    pcie_rx_valid = 0;
    pcie_rx_sop = 0;
    pcie_rx_eop = 0;
    pcie_rx_data = 0;
    pcie_rx_hdr = 0;
    pcie_tx_ready = 1;
    pcie_tx_np_ok = 1;
    qe_rx_ready = 1;
    qe_tx_valid = 0;
    qe_tx_sop = 0;
    qe_tx_eop = 0;
    qe_tx_data = 0;
    qe_tx_hdr = 0;
    qe_tx_function = 0;
    qe_tx_queue = 0;
    qe_tx_handle = 0;
    qe_frz_ack_valid = 0;
    qe_frz_ack_function = 0;
    iso_event_valid = 0;
    iso_event_function = 0;
    iso_event_kind = 0;
    $display("run %s seed %0d ref_clk %0.3f ns", test_name, seed, ref_period);
    reset_and_configure();
    $display("NUM_VF %0d from the ID register", num_vf);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "cpl_order": test_cpl_order();
      "full_tables": test_full_tables();
      "event_storm": test_event_storm();
      "stale_tag": test_stale_tag();
      "frozen_requests": test_frozen_requests();
      "config": test_config();
      "resets": test_resets();
      "scan_mode": test_scan_mode();
      "ordering": test_ordering();
      "kill_stall": test_kill_stall();
      "frozen_drain_bypass": test_frozen_drain_bypass();
      "kill_queued": test_kill_queued();
      "ur_order": test_ur_order();
      "stale_window": test_stale_window();
      "release_race": test_release_race();
      "decode_commit": test_decode_commit();
      "pll_ctrl": test_pll_ctrl();
      "pll_rst_n": test_pll_rst_n();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    string names;
    string name;
    if (!$value$plusargs("test=%s", names))
      names = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", ref_period))
      ref_period = 10.0;
    name = "";
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        test_name = name;
        start_test();
        run_test();
        name = "";
      end
      else begin
        name = {name, string'(names[i])};
      end
    end
    print_figures();
    $display("edges %0d, time %0t", cycle, $time);
    $display("BENCH PASS");
    $finish;
  end

endmodule
