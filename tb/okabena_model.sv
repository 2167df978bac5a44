`timescale 1ns/1ps

package okabena_model_pkg;

  // SIZES
  // num_vf is the design's parameter; the bench reads it from the ID register.
  localparam int MAX_FUNC = 128 + 4;
  int num_vf = 32;
  int num_func = 36;
  int vf_per_pf = 8;

  function automatic void set_num_vf(int value);
    num_vf = value;
    num_func = value + 4;
    vf_per_pf = value / 4;
  endfunction

  localparam int NUM_TAGS = 512;
  localparam int NUM_ENTRIES = 64;
  localparam int TAG_BASE = 256;
  localparam int NO_EDGE = -1000000;
  // Worst wait of a buffered completion, in cycles with qe_rx_ready high
  // (doc/datapath.rst, "Wait of a buffered completion")
  localparam int CPL_WAIT_BOUND = 1000;

  // TLP KINDS
  localparam int KIND_MWR = 0;
  localparam int KIND_MRD = 1;
  localparam int KIND_CPL = 2;
  localparam int KIND_OTHER = 3;

  // DEVICE READ STATES
  localparam int READ_TAKEN = 0;
  localparam int READ_SENT = 1;
  localparam int READ_ANSWERED = 2;
  localparam int READ_DELIVERED = 3;

  // HEADER FIELDS
  function automatic int tlp_kind(bit [127:0] hdr);
    bit [2:0] fmt;
    bit [4:0] kind_type;
    fmt = hdr[31:29];
    kind_type = hdr[28:24];
    if (kind_type == 5'b00000 && fmt <= 3'b001)
      return KIND_MRD;
    if (kind_type == 5'b00000 && (fmt == 3'b010 || fmt == 3'b011))
      return KIND_MWR;
    if (kind_type == 5'b01010 && (fmt == 3'b000 || fmt == 3'b010))
      return KIND_CPL;
    return KIND_OTHER;
  endfunction

  function automatic bit [63:0] request_address(bit [127:0] hdr);
    if (hdr[29])
      return {hdr[95:64], hdr[127:98], 2'b00};
    return {32'd0, hdr[95:66], 2'b00};
  endfunction

  function automatic bit [9:0] request_tag(bit [127:0] hdr);
    return {hdr[23], hdr[19], hdr[47:40]};
  endfunction

  function automatic bit [9:0] completion_tag(bit [127:0] hdr);
    return {hdr[23], hdr[19], hdr[79:72]};
  endfunction

  function automatic bit [127:0] set_request_tag(bit [127:0] hdr, bit [9:0] tag);
    bit [127:0] result;
    result = hdr;
    result[23] = tag[9];
    result[19] = tag[8];
    result[47:40] = tag[7:0];
    return result;
  endfunction

  function automatic int dword_length(bit [127:0] hdr);
    if (hdr[9:0] == 10'd0)
      return 1024;
    return int'(hdr[9:0]);
  endfunction

  function automatic string hex128(bit [127:0] value);
    return $sformatf("%032h", value);
  endfunction

  // CONFIGURATION
  class flr_config;
    bit [63:0] base [4];
    int stride_log2 [4];
    bit pf_enable [4];
    bit vf_enable [4];
    int num_vfs [4];
    bit [15:0] pf_rid [4];
    bit [15:0] first_vf_offset [4];
    bit [15:0] vf_stride [4];
    int cpl_timeout;
    bit err_mask [MAX_FUNC];

    function new();
      for (int p = 0; p < 4; p++) begin
        base[p] = 64'd0;
        stride_log2[p] = 12;
        pf_enable[p] = 0;
        vf_enable[p] = 0;
        num_vfs[p] = 0;
        pf_rid[p] = 16'd0;
        first_vf_offset[p] = 16'd0;
        vf_stride[p] = 16'd0;
      end
      cpl_timeout = 16;
      for (int f = 0; f < num_func; f++)
        err_mask[f] = 0;
    endfunction

    function flr_config copy();
      flr_config other;
      other = new();
      for (int p = 0; p < 4; p++) begin
        other.base[p] = base[p];
        other.stride_log2[p] = stride_log2[p];
        other.pf_enable[p] = pf_enable[p];
        other.vf_enable[p] = vf_enable[p];
        other.num_vfs[p] = num_vfs[p];
        other.pf_rid[p] = pf_rid[p];
        other.first_vf_offset[p] = first_vf_offset[p];
        other.vf_stride[p] = vf_stride[p];
      end
      other.cpl_timeout = cpl_timeout;
      for (int f = 0; f < num_func; f++)
        other.err_mask[f] = err_mask[f];
      return other;
    endfunction

    function int pf_of(int f);
      if (f < 4)
        return f;
      return (f - 4) / vf_per_pf;
    endfunction

    // VF number n (from 1), 0 for a PF
    function int vf_of(int f);
      if (f < 4)
        return 0;
      return (f - 4) % vf_per_pf + 1;
    endfunction

    function int function_of(int p, int n);
      if (n == 0)
        return p;
      return 4 + p * vf_per_pf + n - 1;
    endfunction

    function int effective_vfs(int p);
      if (!vf_enable[p])
        return 0;
      if (num_vfs[p] > vf_per_pf)
        return vf_per_pf;
      return num_vfs[p];
    endfunction

    function bit enabled(int f);
      int p;
      if (f < 0 || f >= num_func)
        return 0;
      p = pf_of(f);
      if (!pf_enable[p])
        return 0;
      if (f < 4)
        return 1;
      return vf_of(f) <= effective_vfs(p);
    endfunction

    function bit [15:0] rid(int f);
      int p;
      int n;
      bit [15:0] value;
      if (f < 0)
        return pf_rid[0];
      p = pf_of(f);
      n = vf_of(f);
      if (n == 0)
        return pf_rid[p];
      value = pf_rid[p] + first_vf_offset[p] + 16'(n - 1) * vf_stride[p];
      return value;
    endfunction

    // Function hit by address, or -1; queue gets the address bits [21:12] below the stride
    function int decode(bit [63:0] address, output int queue);
      queue = 0;
      for (int p = 0; p < 4; p++) begin
        bit [63:0] slot_address;
        bit [63:0] slot_base;
        bit [63:0] slot;
        if (!pf_enable[p])
          continue;
        slot_address = address >> stride_log2[p];
        slot_base = base[p] >> stride_log2[p];
        if (slot_address < slot_base)
          continue;
        slot = slot_address - slot_base;
        if (slot > 64'(effective_vfs(p)))
          continue;
        for (int i = 12; i <= 21; i++)
          if (i < stride_log2[p])
            queue[i - 12] = address[i];
        return function_of(p, int'(slot));
      end
      return -1;
    endfunction

    // Lowest address of slot n of PF p
    function bit [63:0] slot_address(int p, int n);
      bit [63:0] aligned;
      aligned = (base[p] >> stride_log2[p]) << stride_log2[p];
      return aligned + (64'(n) << stride_log2[p]);
    endfunction
  endclass

  // RECORDS
  // One TLP taken on an input port; beats are followed for the lost-slot figure.
  class beat_record;
    int func;
    int beats;
    int accept_edge [4];
    bit moved [4];
    int moved_count;
    bit aborted;
    bit may_drop;
    bit must_not;
    int direction;                         // 0 toward qe_rx, 1 toward pcie_tx
    int kill_edge;                         // event of its function while it was queued: no data beat from kill_edge + 4

    function new();
      func = -1;
      kill_edge = NO_EDGE;
      beats = 1;
      moved_count = 0;
      aborted = 0;
      may_drop = 0;
      must_not = 0;
      direction = 0;
      for (int k = 0; k < 4; k++) begin
        accept_edge[k] = NO_EDGE;
        moved[k] = 0;
      end
    endfunction
  endclass

  // Host request taken on pcie_rx
  class host_request extends beat_record;
    int kind;
    int seq;
    bit [127:0] hdr;
    bit [511:0] data [4];
    int queue;
    bit to_engine;
    bit unclaimed;
    // host read part
    int handle;
    bit [15:0] requester;
    bit [9:0] tag;
    bit [2:0] traffic_class;
    bit [2:0] attr;
    bit [6:0] lower_address;
    bit [11:0] byte_count;
    bit entry_held;
    bit engine_cpl_taken;
    bit answered;
    bit ur_allowed;
    bit ur_required;
    bit may_vanish;
    int deadline;
    int ur_cause_edge;                     // earliest edge a UR completion of this read became due
    int engine_cpl_edge;                   // qe_tx edge of the engines' completion
    bit [127:0] engine_hdr;
    bit [511:0] engine_data;
    // MWr taken while a configuration change is in flight: the decode of the
    // other configuration (alt_func -1: unclaimed there, so it may be dropped)
    bit has_alt;
    int alt_func;
    int alt_queue;

    function new();
      super.new();
      handle = -1;
      has_alt = 0;
      alt_func = -1;
      alt_queue = 0;
      to_engine = 0;
      unclaimed = 0;
      entry_held = 0;
      engine_cpl_taken = 0;
      answered = 0;
      ur_allowed = 0;
      ur_required = 0;
      may_vanish = 0;
      deadline = 0;
      ur_cause_edge = NO_EDGE;
      engine_cpl_edge = NO_EDGE;
    endfunction
  endclass

  // Completion from the host to a device read, taken on pcie_rx
  class host_completion extends beat_record;
    bit [127:0] hdr;
    bit [511:0] data;
    function new();
      super.new();
    endfunction
  endclass

  // Device TLP taken on qe_tx
  class device_tlp extends beat_record;
    int kind;
    int id;
    bit [127:0] hdr;
    bit [511:0] data [4];
    int queue;
    int handle;
    int length;
    int state;
    int tag_index;
    bit [15:0] rid_sent;
    int scrub_edge;
    int first_cpl_edge;
    bit [511:0] cpl_data;
    bit cpl_bad_status;
    int cpl_accept_edge;
    bit cpl_alone;                         // no other completion was buffered at its accept
    int cpl_ready_edges;                   // edges since the accept with qe_rx_ready high
    bit cpl_full_load;                     // accepted with qe_rx ready for 32 edges and no completion buffered
    bit cpl_may_drop;
    bit cpl_must_not;
    int cpl_kill_edge;                     // event of its function while its completion was buffered
    int ur_passed_edge;                    // a UR completion without RO that must not pass this MWr was sent
    int early_index;                       // index of a completion taken before the read left pcie_tx, else -1
    host_completion cpl_in;
    host_request host_read;

    function new();
      super.new();
      direction = 1;
      state = READ_TAKEN;
      tag_index = -1;
      scrub_edge = NO_EDGE;
      first_cpl_edge = NO_EDGE;
      cpl_accept_edge = NO_EDGE;
      cpl_ready_edges = 0;
      cpl_full_load = 0;
      cpl_may_drop = 0;
      cpl_must_not = 0;
      cpl_kill_edge = NO_EDGE;
      ur_passed_edge = NO_EDGE;
      early_index = -1;
    endfunction
  endclass

  // Completion taken on pcie_rx to a tag index that no sent read holds, while a
  // read of the same Requester ID taken earlier on qe_tx has not yet shown its
  // tag on pcie_tx. That read's index is outstanding from its issue, before the
  // read leaves pcie_tx (doc/interface.rst, Completion lookup: "outstanding
  // (issued, its completion not yet accepted)"), so the completion is accepted
  // if that read took this index and was taken EARLY_CPL_EDGES or more edges
  // before it (doc/datapath.rst: a read taken at edge t is issued at t+1; the
  // lookup of a completion taken at edge n reads the bank at n+1 and rejects a
  // tag issued in the same or previous cycle).
  localparam int EARLY_CPL_EDGES = 2;
  class early_completion;
    host_completion record;
    bit [127:0] hdr;
    bit [511:0] data;
    int index;
    bit [15:0] rid;
    int edge_taken;
    longint ready_mark;                    // qe_rx_ready_total at the take
    bit full_load;
    bit alone;
  endclass

  // Per-function queue of device TLPs in qe_tx order
  class device_fifo;
    device_tlp items [$];
  endclass

  // Isolation event taken by the block
  class iso_record;
    int func;
    int kind;
    int edge_taken;
    int done_edge;
    longint ready_at_event;                // rx_ready_count at the event
    device_tlp reads [$];                  // tags of the function outstanding at the event
  endclass

  // REFERENCE MODEL
  class okabena_model;
    flr_config cfg;
    int now;
    int timeout_min;                       // smallest completion-timeout window in force, in cycles
    int timeout_max;
    bit core_up;
    // Configuration that a COMMIT in flight may bring or leave: a request taken
    // meanwhile is decoded under cfg or under cfg_alt, never a mix (doc/datapath.rst,
    // Configuration). null when no change is in flight.
    flr_config cfg_alt;
    // The completion-timeout windows count only cycles with pcie_rx_ready high
    // (doc/interface.rst, Release; doc/control.rst, Start-up window).
    longint rx_ready_count;
    longint ready_at_any_done;             // rx_ready_count at the last iso_done
    int window_due_edge;                   // edge at which timeout_max such cycles had passed since then

    // traffic toward qe_rx
    host_request rx_queue [$];
    host_request host_reads [int];
    host_request entry_owner [NUM_ENTRIES];
    int entries_used;
    int last_entry_free_edge;
    int last_cpl_accept_delivered;

    // traffic toward pcie_tx
    device_fifo tx_queue [MAX_FUNC];
    device_tlp device_by_id [int];
    device_tlp read_by_handle [int];
    device_tlp tag_table [NUM_TAGS];

    // isolation
    bit frozen [MAX_FUNC];
    int freeze_start [MAX_FUNC];
    int last_event_edge [MAX_FUNC];
    int last_release_edge [MAX_FUNC];
    int last_notice_edge [MAX_FUNC];
    int last_ack_edge [MAX_FUNC];
    int last_done_edge [MAX_FUNC];
    int release_balance [MAX_FUNC];
    int release_balance_edge [MAX_FUNC];
    bit err_status [MAX_FUNC];
    iso_record pending_events [$];
    iso_record finished_events [$];
    int notice_func [$];
    int notice_kind [$];
    int notice_edge [$];
    int last_any_done;

    // beats in progress on the outputs
    host_request rx_current;
    device_tlp dcpl_current;
    device_tlp tx_current;
    int tx_current_beat;
    int rx_current_beat;
    bit tx_in_ur;
    int np_sent_while_low;

    // counters: certain and possible increments
    longint cpl_dropped_low, cpl_dropped_high;
    longint ur_sent;
    longint tlp_killed_low, tlp_killed_high;
    longint req_unclaimed_low, req_unclaimed_high;

    // figures
    int kill_latency_max;
    int scrub_cycles_max;
    int lost_slots_max;
    int cpl_latency_max;
    bit measure_cpl_latency;
    int rx_latency_min;
    int tx_latency_min;
    int cpl_latency_min;
    int cpl_measure_from;                  // first accept edge that the latency figure counts
    // wait of a completion in the payload buffer, counted in edges with qe_rx_ready high
    // (doc/datapath.rst, "Drain and bypass")
    int cpl_wait_max;
    int cpl_wait_max_handle;
    int cpl_wait_max_accept;
    int cpl_wait_buffered;                 // completions delivered with a wait above 0
    int cpl_wait_full_load;                // completions checked against the full-load bound of 0
    int qe_rx_ready_run;                   // consecutive edges with qe_rx_ready high, this one included
    longint qe_rx_ready_total;             // edges with qe_rx_ready high
    early_completion early_cpls [$];       // completions that a read still in the transmit path may own

    // results handed to the bench
    device_tlp sent_read;                // device read just seen on pcie_tx
    host_request forwarded_read;           // host read just seen on qe_rx
    device_tlp delivered_read;             // device read whose completion just left qe_rx
    host_request answered_read;            // host read just answered on pcie_tx

    int sequence_number;
    int reused_tag_drops;                  // completions to an index now held by another read
    int abort_beats;
    bit verbose;

    function new();
      cfg = new();
      cfg_alt = null;
      rx_ready_count = 0;
      ready_at_any_done = 0;
      window_due_edge = NO_EDGE;
      now = 0;
      timeout_min = 16 * 64;
      timeout_max = 16 * 64;
      core_up = 0;
      sequence_number = 0;
      reused_tag_drops = 0;
      abort_beats = 0;
      verbose = 0;
      kill_latency_max = 0;
      scrub_cycles_max = 0;
      lost_slots_max = 0;
      cpl_latency_max = 0;
      measure_cpl_latency = 0;
      rx_latency_min = 1000000;
      tx_latency_min = 1000000;
      cpl_latency_min = 1000000;
      cpl_wait_max = 0;
      cpl_wait_max_handle = -1;
      cpl_wait_max_accept = NO_EDGE;
      cpl_wait_buffered = 0;
      cpl_wait_full_load = 0;
      qe_rx_ready_run = 0;
      qe_rx_ready_total = 0;
      last_any_done = NO_EDGE;
      reset_core();
    endfunction

    function void fail(string reason);
      $display("BENCH FAIL edge %0d: %s", now, reason);
      $error("BENCH FAIL edge %0d: %s", now, reason);
      $finish;
    endfunction

    // A core reset loses every outstanding read, buffered completion, pending host read and frozen bit.
    function void reset_core();
      rx_queue.delete();
      host_reads.delete();
      for (int e = 0; e < NUM_ENTRIES; e++)
        entry_owner[e] = null;
      entries_used = 0;
      last_entry_free_edge = NO_EDGE;
      last_cpl_accept_delivered = NO_EDGE;
      for (int f = 0; f < num_func; f++) begin
        tx_queue[f] = new();
        frozen[f] = 0;
        freeze_start[f] = NO_EDGE;
        last_event_edge[f] = NO_EDGE;
        last_release_edge[f] = NO_EDGE;
        last_notice_edge[f] = NO_EDGE;
        last_ack_edge[f] = NO_EDGE;
        last_done_edge[f] = NO_EDGE;
        release_balance[f] = 0;
        release_balance_edge[f] = NO_EDGE;
        err_status[f] = 0;
      end
      device_by_id.delete();
      read_by_handle.delete();
      early_cpls.delete();
      for (int t = 0; t < NUM_TAGS; t++)
        tag_table[t] = null;
      pending_events.delete();
      finished_events.delete();
      notice_func.delete();
      notice_kind.delete();
      notice_edge.delete();
      rx_current = null;
      dcpl_current = null;
      tx_current = null;
      tx_current_beat = 0;
      rx_current_beat = 0;
      tx_in_ur = 0;
      np_sent_while_low = 0;
      cpl_dropped_low = 0;
      cpl_dropped_high = 0;
      ur_sent = 0;
      tlp_killed_low = 0;
      tlp_killed_high = 0;
      req_unclaimed_low = 0;
      req_unclaimed_high = 0;
      core_up = 0;
    endfunction

    function void set_config(flr_config new_config);
      cfg = new_config.copy();
      if (cfg.cpl_timeout * 64 < timeout_min)
        timeout_min = cfg.cpl_timeout * 64;
      if (cfg.cpl_timeout * 64 > timeout_max)
        timeout_max = cfg.cpl_timeout * 64;
    endfunction

    // Called at every judged core edge with pcie_rx_ready as sampled at that edge.
    function void rx_ready_edge(bit ready);
      if (ready)
        rx_ready_count++;
      if (window_due_edge == NO_EDGE && rx_ready_count - ready_at_any_done >= timeout_max)
        window_due_edge = now;
    endfunction

    // Outcome of traffic of f taken now may go either way around an event or a release.
    function bit near_boundary(int f);
      if (f < 0)
        return 0;
      if (now - last_event_edge[f] <= 4 && now - last_event_edge[f] >= -4)
        return 1;
      if (now - last_release_edge[f] <= 4 && now - last_release_edge[f] >= -4)
        return 1;
      return 0;
    endfunction

    function bit released_near(int f, int edge_taken);
      return last_release_edge[f] >= edge_taken - 6 && last_release_edge[f] <= edge_taken + 10;
    endfunction

    // A data beat of f left a port now.
    function void data_beat(int f, string port);
      if (f < 0 || f >= num_func)
        return;
      if (!frozen[f])
        return;
      if (now >= freeze_start[f] + 4)
        fail($sformatf("%s data beat of frozen function %0d at edge %0d, event at edge %0d", port, f, now, freeze_start[f]));
      if (now - freeze_start[f] + 1 > kill_latency_max)
        kill_latency_max = now - freeze_start[f] + 1;
    endfunction

    // HOST SIDE: pcie_rx
    function host_request host_tlp(bit [127:0] hdr, bit [511:0] data [4], int beats, bit np_ok);
      host_request record;
      int kind;
      bit [63:0] address;
      int queue;
      int f;
      record = new();
      kind = tlp_kind(hdr);
      record.kind = kind;
      record.hdr = hdr;
      record.beats = beats;
      for (int k = 0; k < 4; k++)
        record.data[k] = data[k];
      record.accept_edge[0] = now;
      record.seq = sequence_number;
      sequence_number++;
      if (kind == KIND_OTHER) begin
        record.func = -1;
        record.unclaimed = 1;
        req_unclaimed_low++;
        req_unclaimed_high++;
        return record;
      end
      address = request_address(hdr);
      f = cfg.decode(address, queue);
      if (kind == KIND_MWR && cfg_alt != null) begin
        int alt_f;
        int alt_queue;
        alt_f = cfg_alt.decode(address, alt_queue);
        if (alt_f != f || alt_queue != queue) begin
          // the claiming decode first; the other may drop it as unclaimed
          if (f < 0) begin
            f = alt_f;
            queue = alt_queue;
            alt_f = -1;
          end
          record.has_alt = 1;
          record.alt_func = alt_f;
          record.alt_queue = alt_queue;
          if (alt_f < 0) begin
            record.may_drop = 1;
            req_unclaimed_high++;
          end
        end
      end
      record.func = f;
      record.queue = queue;
      if (kind == KIND_MRD) begin
        bit [63:0] lower;
        record.requester = hdr[63:48];
        record.tag = request_tag(hdr);
        record.traffic_class = hdr[22:20];
        record.attr = {hdr[18], hdr[13:12]};
        lower = address;
        record.lower_address = {lower[6:2], 2'b00};
        record.byte_count = 12'(4 * dword_length(hdr));
        record.deadline = now + 5000;
        if (host_reads.exists({record.requester, record.tag}))
          fail("bench reused a host read tag");
        // table full without np_ok: the read is dropped
        if (!np_ok && entries_used >= NUM_ENTRIES) begin
          if (now - last_entry_free_edge > 8) begin
            req_unclaimed_low++;
            req_unclaimed_high++;
            return record;
          end
          record.may_vanish = 1;
          req_unclaimed_high++;
        end
        if (!np_ok && entries_used >= NUM_ENTRIES - 2 && now - last_entry_free_edge <= 8) begin
          record.may_vanish = 1;
          req_unclaimed_high++;
        end
        record.entry_held = 1;
        entries_used++;
        host_reads[{record.requester, record.tag}] = record;
      end
      if (f < 0) begin
        record.unclaimed = 1;
        req_unclaimed_low++;
        req_unclaimed_high++;
        if (kind == KIND_MRD) begin
          record.ur_required = 1;
          record.ur_cause_edge = now;
          record.deadline = now + 1000;
        end
        return record;
      end
      if (frozen[f] || near_boundary(f)) begin
        // the specification names no counter for this drop: either may count it
        record.may_drop = 1;
        tlp_killed_high++;
        req_unclaimed_high++;
        if (frozen[f] && !near_boundary(f))
          record.must_not = 1;
        if (kind == KIND_MRD) begin
          record.ur_allowed = 1;
          record.ur_cause_edge = now;
          record.deadline = now + 600;
          if (record.must_not)
            record.ur_required = 1;
        end
      end
      record.to_engine = 1;
      rx_queue.push_back(record);
      return record;
    endfunction

    function void host_beat(beat_record record, int beat);
      if (record != null)
        record.accept_edge[beat] = now;
    endfunction

    function host_completion host_cpl(bit [127:0] hdr, bit [511:0] data);
      host_completion record;
      bit [9:0] tag;
      int index;
      device_tlp read;
      record = new();
      record.hdr = hdr;
      record.data = data;
      record.accept_edge[0] = now;
      tag = completion_tag(hdr);
      if (tag < TAG_BASE || tag > TAG_BASE + NUM_TAGS - 1) begin
        if (verbose)
          $display("model: completion with tag %0d dropped", tag);
        cpl_dropped_low++;
        cpl_dropped_high++;
        return record;
      end
      index = tag - TAG_BASE;
      read = tag_table[index];
      if (read == null || read.state != READ_SENT || hdr[95:80] != read.rid_sent) begin
        if ((read == null || read.state != READ_SENT || read.scrub_edge != NO_EDGE)
            && defer_completion(record, hdr, data, index))
          return record;
        if (read != null && read.state == READ_SENT)
          reused_tag_drops++;
        if (verbose)
          $display("model: completion to tag %0d dropped, not outstanding or other requester", tag);
        cpl_dropped_low++;
        cpl_dropped_high++;
        return record;
      end
      record.func = read.func;
      if (read.first_cpl_edge == NO_EDGE)
        read.first_cpl_edge = now;
      if (read.scrub_edge != NO_EDGE && now > read.scrub_edge + 3 && !near_boundary(read.func)) begin
        if (defer_completion(record, hdr, data, index))
          return record;
        if (verbose)
          $display("model: completion to scrubbed tag %0d of function %0d dropped", tag, read.func);
        cpl_dropped_low++;
        cpl_dropped_high++;
        return record;
      end
      // accepted, or dropped by a freeze that is only cycles away
      read.state = READ_ANSWERED;
      read.cpl_in = record;
      read.cpl_accept_edge = now;
      read.cpl_ready_edges = 0;
      read.cpl_full_load = buffer_empty_under_load();
      read.cpl_alone = 1;
      foreach (read_by_handle[other])
        if (read_by_handle[other] != read && read_by_handle[other].state == READ_ANSWERED &&
            !read_by_handle[other].cpl_may_drop)
          read.cpl_alone = 0;
      read.cpl_bad_status = (hdr[47:45] != 3'b000) || (hdr[31:29] == 3'b000);
      read.cpl_data = read.cpl_bad_status ? 512'd0 : data;
      if (read.scrub_edge != NO_EDGE || frozen[read.func] || near_boundary(read.func)) begin
        read.cpl_may_drop = 1;
        record.may_drop = 1;
        cpl_dropped_high++;
      end
      tag_table[index] = null;
      return record;
    endfunction

    // EARLY COMPLETIONS
    // A read of Requester ID rid taken on qe_tx EARLY_CPL_EDGES or more edges before
    // edge taken_before that has not yet left pcie_tx: its tag index is issued but
    // not yet known to the model.
    function bit read_in_transit(bit [15:0] rid, int taken_before);
      foreach (device_by_id[id]) begin
        device_tlp r;
        r = device_by_id[id];
        if (r.kind == KIND_MRD && r.state == READ_TAKEN && !r.may_drop && r.early_index < 0
            && r.accept_edge[0] <= taken_before - EARLY_CPL_EDGES && cfg.rid(r.func) == rid)
          return 1;
      end
      return 0;
    endfunction

    // A completion to an index that no sent read holds waits in early_cpls
    // while a read in transit may own that index; counted as a possible drop.
    function bit defer_completion(host_completion record, bit [127:0] hdr, bit [511:0] data, int index);
      early_completion e;
      if (!read_in_transit(hdr[95:80], now))
        return 0;
      e = new();
      e.record = record;
      e.hdr = hdr;
      e.data = data;
      e.index = index;
      e.rid = hdr[95:80];
      e.edge_taken = now;
      e.ready_mark = qe_rx_ready_total;
      e.full_load = buffer_empty_under_load();
      e.alone = 1;
      foreach (read_by_handle[other])
        if (read_by_handle[other].state == READ_ANSWERED && !read_by_handle[other].cpl_may_drop)
          e.alone = 0;
      early_cpls.push_back(e);
      record.may_drop = 1;
      cpl_dropped_high++;
      if (verbose)
        $display("model: completion to tag index %0d taken while a read of requester %h is in transit", index, e.rid);
      return 1;
    endfunction

    // Read r took e's index before e was taken: e is r's completion, accepted
    // at e's edge.
    function void accept_early(device_tlp r, early_completion e);
      r.state = READ_ANSWERED;
      r.early_index = e.index;
      r.cpl_in = e.record;
      e.record.func = r.func;
      e.record.may_drop = 0;
      cpl_dropped_high--;
      if (r.first_cpl_edge == NO_EDGE)
        r.first_cpl_edge = e.edge_taken;
      r.cpl_accept_edge = e.edge_taken;
      r.cpl_ready_edges = int'(qe_rx_ready_total - e.ready_mark);
      r.cpl_full_load = e.full_load && (qe_rx_ready_total - e.ready_mark == longint'(now - e.edge_taken));
      r.cpl_alone = e.alone;
      r.cpl_bad_status = (e.hdr[47:45] != 3'b000) || (e.hdr[31:29] == 3'b000);
      r.cpl_data = r.cpl_bad_status ? 512'd0 : e.data;
      if (r.kill_edge != NO_EDGE && r.kill_edge >= e.edge_taken) begin
        r.cpl_kill_edge = r.kill_edge;
        tlp_killed_high++;
      end
      if (r.scrub_edge != NO_EDGE || frozen[r.func] || near_boundary(r.func) || last_event_edge[r.func] >= e.edge_taken - 4) begin
        r.cpl_may_drop = 1;
        e.record.may_drop = 1;
        cpl_dropped_high++;
      end
    endfunction

    // Read r leaves pcie_tx with index: the first waiting completion to that
    // index from r's Requester ID taken EARLY_CPL_EDGES or more edges after r's
    // qe_tx take is r's; every other one to that index was dropped.
    function void early_at_send(device_tlp r, int index);
      for (int i = 0; i < early_cpls.size(); i++)
        if (early_cpls[i].index == index && early_cpls[i].rid == r.rid_sent && early_cpls[i].edge_taken >= r.accept_edge[0] + EARLY_CPL_EDGES) begin
          accept_early(r, early_cpls[i]);
          early_cpls.delete(i);
          tag_table[index] = null;
          break;
        end
      for (int i = early_cpls.size() - 1; i >= 0; i--)
        if (early_cpls[i].index == index) begin
          cpl_dropped_low++;
          early_cpls.delete(i);
        end
    endfunction

    // A completion for read r leaves qe_rx before r has left pcie_tx: it is the
    // waiting completion with r's Requester ID and these data, taken after r's
    // qe_tx take (EARLY_CPL_EDGES or more edges). Older ones to the same index
    // were dropped.
    function void early_at_delivery(device_tlp r, bit [511:0] data);
      bit [15:0] rid;
      rid = cfg.rid(r.func);
      for (int i = 0; i < early_cpls.size(); i++) begin
        early_completion e;
        bit bad;
        e = early_cpls[i];
        bad = (e.hdr[47:45] != 3'b000) || (e.hdr[31:29] == 3'b000);
        if (e.rid == rid && e.edge_taken >= r.accept_edge[0] + EARLY_CPL_EDGES && (bad ? 512'd0 : e.data) == data) begin
          accept_early(r, e);
          early_cpls.delete(i);
          for (int j = early_cpls.size() - 1; j >= 0; j--)
            if (early_cpls[j].index == e.index && early_cpls[j].edge_taken <= e.edge_taken) begin
              cpl_dropped_low++;
              early_cpls.delete(j);
            end
          return;
        end
      end
    endfunction

    // A waiting completion that no read in transit can own any more was dropped.
    function void early_expire();
      for (int i = early_cpls.size() - 1; i >= 0; i--)
        if (!read_in_transit(early_cpls[i].rid, early_cpls[i].edge_taken)) begin
          cpl_dropped_low++;
          early_cpls.delete(i);
        end
    endfunction

    // DEVICE SIDE: qe_tx
    function device_tlp device_tlp_taken(bit [127:0] hdr, bit [511:0] data [4], int beats, int f, int queue,
                                         int handle, int id, bit np_ok);
      device_tlp record;
      device_fifo fifo;
      int kind;
      record = new();
      kind = tlp_kind(hdr);
      record.kind = kind;
      record.hdr = hdr;
      record.beats = beats;
      record.func = f;
      record.queue = queue;
      record.handle = handle;
      record.id = id;
      record.length = dword_length(hdr);
      for (int k = 0; k < 4; k++)
        record.data[k] = data[k];
      record.accept_edge[0] = now;
      if (kind == KIND_MRD && !np_ok) begin
        req_unclaimed_low++;
        req_unclaimed_high++;
        return record;
      end
      if (!cfg.enabled(f)) begin
        tlp_killed_high++;
        req_unclaimed_high++;
        cpl_dropped_high++;
        return record;
      end
      if (kind == KIND_CPL) begin
        host_request read;
        read = (handle < NUM_ENTRIES) ? entry_owner[handle] : null;
        if (read == null || !read.entry_held || read.func != f || read.engine_cpl_taken) begin
          // a frozen function's TLP may count as killed at intake instead
          if (frozen[f] || near_boundary(f))
            tlp_killed_high++;
          else
            cpl_dropped_low++;
          cpl_dropped_high++;
          if (verbose)
            $display("model: engine completion dropped, function %0d handle %0d", f, handle);
          return record;
        end
        if (frozen[f] && !near_boundary(f)) begin
          cpl_dropped_high++;
          tlp_killed_high++;
          return record;
        end
        record.host_read = read;
        read.engine_cpl_taken = 1;
        read.engine_cpl_edge = now;
        read.engine_hdr = hdr;
        read.engine_data = data[0];
        if (near_boundary(f) || frozen[f]) begin
          record.may_drop = 1;
          cpl_dropped_high++;
          tlp_killed_high++;
        end
        else begin
          read.entry_held = 0;
          entries_used--;
          entry_owner[handle] = null;
          last_entry_free_edge = now;
        end
      end
      else begin
        if (frozen[f] || near_boundary(f)) begin
          record.may_drop = 1;
          tlp_killed_high++;
          if (frozen[f] && !near_boundary(f)) begin
            record.must_not = 1;
            tlp_killed_low++;
          end
        end
        device_by_id[id] = record;
        if (kind == KIND_MRD) begin
          if (read_by_handle.exists(handle) && read_by_handle[handle].state != READ_DELIVERED
              && !read_by_handle[handle].may_drop && !read_by_handle[handle].cpl_may_drop
              && read_by_handle[handle].scrub_edge == NO_EDGE && !frozen[read_by_handle[handle].func])
            fail($sformatf("bench reused device read handle %0d", handle));
          read_by_handle[handle] = record;
        end
      end
      // a local handle: Verilator loses a push through an indexed lvalue
      fifo = tx_queue[f];
      fifo.items.push_back(record);
      return record;
    endfunction

    function void device_beat(beat_record record, int beat);
      if (record != null)
        record.accept_edge[beat] = now;
    endfunction

    // OUTPUT: qe_rx
    function void qe_rx_beat(bit sop, bit eop, bit abort, bit [511:0] data, bit [127:0] hdr, int f, int queue, int handle);
      forwarded_read = null;
      delivered_read = null;
      if (abort && !eop)
        fail("qe_rx abort without eop");
      // continuation of a request TLP
      if (rx_current != null) begin
        if (sop)
          fail($sformatf("qe_rx sop inside a TLP of function %0d", rx_current.func));
        if (abort) begin
          if (!frozen[rx_current.func] && !near_boundary(rx_current.func) && rx_current.kill_edge == NO_EDGE)
            fail($sformatf("qe_rx abort for function %0d that is not frozen", rx_current.func));
          rx_current.aborted = 1;
          abort_beats++;
          rx_current.moved[rx_current_beat] = 1;
          rx_current = null;
          return;
        end
        if (data != rx_current.data[rx_current_beat])
          fail($sformatf("qe_rx data beat %0d of function %0d differs", rx_current_beat, rx_current.func));
        if (rx_current.kill_edge != NO_EDGE && now >= rx_current.kill_edge + 4)
          fail($sformatf("qe_rx data beat %0d of a TLP of function %0d taken on pcie_rx at edge %0d left at edge %0d, after its function's event at edge %0d",
                         rx_current_beat, rx_current.func, rx_current.accept_edge[0], now, rx_current.kill_edge));
        data_beat(rx_current.func, "qe_rx");
        rx_current.moved[rx_current_beat] = 1;
        rx_current.moved_count++;
        if (eop != (rx_current_beat == rx_current.beats - 1))
          fail($sformatf("qe_rx eop %0d on beat %0d of %0d", eop, rx_current_beat, rx_current.beats));
        rx_current_beat++;
        if (eop)
          rx_current = null;
        return;
      end
      if (!sop)
        fail("qe_rx beat without sop outside a TLP");
      if (abort)
        fail("qe_rx abort on a sop beat");
      if (hdr[31:24] == 8'h4A)
        qe_rx_completion(eop, data, hdr, f, queue, handle);
      else
        qe_rx_request(eop, data, hdr, f, queue, handle);
    endfunction

    function bit request_matches(host_request record, bit [511:0] data, bit [127:0] hdr, int f, int queue);
      return record.hdr == hdr && record.data[0] == data
             && ((record.func == f && record.queue == queue)
                 || (record.has_alt && record.alt_func == f && record.alt_queue == queue));
    endfunction

    function void qe_rx_request(bit eop, bit [511:0] data, bit [127:0] hdr, int f, int queue, int handle);
      host_request record;
      while (rx_queue.size() > 0 && (rx_queue[0].may_drop || rx_queue[0].must_not)
             && !request_matches(rx_queue[0], data, hdr, f, queue))
        rx_queue.delete(0);
      if (rx_queue.size() == 0)
        fail($sformatf("qe_rx request nobody sent: function %0d queue %0d hdr %s", f, queue, hex128(hdr)));
      record = rx_queue[0];
      rx_queue.delete(0);
      if (!request_matches(record, data, hdr, f, queue))
        fail($sformatf("qe_rx request differs: seen function %0d queue %0d hdr %s, expected function %0d queue %0d hdr %s (sent edge %0d)",
                       f, queue, hex128(hdr), record.func, record.queue, hex128(record.hdr), record.accept_edge[0]));
      if (record.must_not && !released_near(record.func, record.accept_edge[0]))
        fail($sformatf("qe_rx request of function %0d sent while it was frozen", record.func));
      if (record.kill_edge != NO_EDGE && now >= record.kill_edge + 4)
        fail($sformatf("qe_rx request of function %0d taken on pcie_rx at edge %0d left at edge %0d, after its function's event at edge %0d",
                       record.func, record.accept_edge[0], now, record.kill_edge));
      // released within cycles of its arrival: the engines answer it
      if (record.must_not)
        record.ur_required = 0;
      if (now - record.accept_edge[0] < 5)
        fail($sformatf("qe_rx request taken %0d edges after pcie_rx, earliest is 5", now - record.accept_edge[0]));
      if (now - record.accept_edge[0] < rx_latency_min)
        rx_latency_min = now - record.accept_edge[0];
      if (record.kind == KIND_MWR) begin
        if (handle != 0)
          fail($sformatf("qe_rx handle %0d on a write, expected 0", handle));
        if (record.accept_edge[0] < last_cpl_accept_delivered)
          fail($sformatf("completion taken on pcie_rx at edge %0d left qe_rx before a write taken at edge %0d",
                         last_cpl_accept_delivered, record.accept_edge[0]));
      end
      else begin
        if (handle >= NUM_ENTRIES)
          fail($sformatf("qe_rx host read handle %0d out of range", handle));
        // An entry whose read waits for its UR completion is freed when the
        // walker reads it, a few cycles before that UR completion is sent
        // (doc/interface.rst, Host request table): its handle may go to a new
        // read in between. The old read's UR completion is still checked.
        if (entry_owner[handle] != null && entry_owner[handle] != record && entry_owner[handle].entry_held
            && !((entry_owner[handle].ur_required || entry_owner[handle].ur_allowed)
                 && !entry_owner[handle].engine_cpl_taken))
          fail($sformatf("qe_rx host read handle %0d still held by another read", handle));
        entry_owner[handle] = record;
        record.handle = handle;
        forwarded_read = record;
      end
      data_beat(record.func, "qe_rx");
      record.moved[0] = 1;
      record.moved_count++;
      if (eop != (record.beats == 1))
        fail($sformatf("qe_rx eop %0d on first beat of a %0d-beat TLP", eop, record.beats));
      if (!eop) begin
        rx_current = record;
        rx_current_beat = 1;
      end
    endfunction

    // BUFFERED COMPLETION WAIT
    // Called at every edge before the outputs are judged. A bypassed completion
    // accepted at edge n with qe_rx ready throughout is taken at n+5, so its
    // count reaches 5 at the take; every edge more with qe_rx_ready high is a
    // cycle of wait in the payload buffer (or in a merge slot given to another
    // beat). Edges with qe_rx_ready low are the sink's and are not counted.
    function void cpl_wait_edge(bit qe_rx_ready);
      if (early_cpls.size() > 0)
        early_expire();
      if (qe_rx_ready)
        qe_rx_ready_total++;
      if (!qe_rx_ready) begin
        qe_rx_ready_run = 0;
        // a stall after the accept takes the completion out of the full-load check
        foreach (read_by_handle[h])
          if (read_by_handle[h].state == READ_ANSWERED)
            read_by_handle[h].cpl_full_load = 0;
        return;
      end
      qe_rx_ready_run++;
      foreach (read_by_handle[h])
        if (read_by_handle[h].state == READ_ANSWERED)
          read_by_handle[h].cpl_ready_edges++;
    endfunction

    // Full load with an empty buffer (doc/datapath.rst): qe_rx ready for the
    // 32 edges before the accept and at every edge until the take, and every
    // completion accepted more than 4 edges earlier already delivered. The
    // request queue and the qe_rx buffer are then empty, so the completion
    // must take the bypass. A completion of a frozen function may still sit in
    // the buffer until its frozen-head free or the walker: any such one
    // accepted in the last 1000 edges, or of a function still frozen, makes the
    // buffer unknown and the completion is not checked.
    function bit buffer_empty_under_load();
      if (qe_rx_ready_run < 32 || early_cpls.size() > 0)
        return 0;
      foreach (read_by_handle[h]) begin
        device_tlp other;
        other = read_by_handle[h];
        if (other.state != READ_ANSWERED)
          continue;
        if (other.cpl_may_drop) begin
          if (frozen[other.func] || other.cpl_accept_edge > now - 1000)
            return 0;
        end
        else if (other.cpl_accept_edge < now - 4)
          return 0;
      end
      return 1;
    endfunction

    // Any completion waiting in the payload buffer: accepted and not
    // delivered for more than the 5 edges of a bypass, counted in edges with
    // qe_rx_ready high, or a frozen function's completion not yet dropped.
    // While one waits, the drain hold may take pcie_rx_ready low.
    function bit backlog_present();
      foreach (early_cpls[i])
        if (qe_rx_ready_total - early_cpls[i].ready_mark > 5)
          return 1;
      foreach (read_by_handle[h])
        if (read_by_handle[h].state == READ_ANSWERED &&
            (read_by_handle[h].cpl_ready_edges > 5 || read_by_handle[h].cpl_may_drop))
          return 1;
      return 0;
    endfunction

    function void check_cpl_wait(device_tlp read, int handle);
      int wait_cycles;
      wait_cycles = read.cpl_ready_edges - 5;
      // every delivered completion, whatever the load (doc/datapath.rst)
      if (wait_cycles > CPL_WAIT_BOUND)
        fail($sformatf("completion for handle %0d (function %0d) accepted at edge %0d waited %0d cycles with qe_rx ready, bound %0d",
                       handle, read.func, read.cpl_accept_edge, wait_cycles, CPL_WAIT_BOUND));
      if (read.cpl_full_load) begin
        cpl_wait_full_load++;
        if (wait_cycles > 0)
          fail($sformatf("completion for handle %0d (function %0d) accepted at edge %0d under full load with an empty buffer waited %0d cycles, bound 0",
                         handle, read.func, read.cpl_accept_edge, wait_cycles));
      end
      if (wait_cycles > 0)
        cpl_wait_buffered++;
      if (wait_cycles > cpl_wait_max) begin
        cpl_wait_max = wait_cycles;
        cpl_wait_max_handle = handle;
        cpl_wait_max_accept = read.cpl_accept_edge;
      end
    endfunction

    function void qe_rx_completion(bit eop, bit [511:0] data, bit [127:0] hdr, int f, int queue, int handle);
      device_tlp read;
      bit [127:0] expected;
      if (!read_by_handle.exists(handle))
        fail($sformatf("qe_rx completion with handle %0d that no read carries", handle));
      read = read_by_handle[handle];
      if (read.state == READ_TAKEN && early_cpls.size() > 0)
        early_at_delivery(read, data);
      if (read.state != READ_ANSWERED)
        fail($sformatf("qe_rx completion for handle %0d in state %0d (no accepted completion)", handle, read.state));
      if (!eop)
        fail("qe_rx completion without eop");
      expected = 128'd0;
      expected[31:0] = 32'h4A000000 | 32'(read.length);
      expected[43:32] = 12'(4 * read.length);
      expected[47] = read.cpl_bad_status;
      if (hdr != expected)
        fail($sformatf("qe_rx completion header %s, expected %s", hex128(hdr), hex128(expected)));
      if (f != read.func || queue != read.queue)
        fail($sformatf("qe_rx completion function %0d queue %0d, expected %0d %0d", f, queue, read.func, read.queue));
      if (data != read.cpl_data)
        fail($sformatf("qe_rx completion data differs for handle %0d", handle));
      if (read.cpl_must_not && !released_near(read.func, read.cpl_accept_edge))
        fail("qe_rx completion of a frozen function");
      if (read.cpl_kill_edge != NO_EDGE && now >= read.cpl_kill_edge + 4)
        fail($sformatf("qe_rx completion of function %0d accepted on pcie_rx at edge %0d left at edge %0d, after its function's event at edge %0d",
                       read.func, read.cpl_accept_edge, now, read.cpl_kill_edge));
      data_beat(f, "qe_rx");
      // The figure is read from the bypass: only a completion that found no
      // other one buffered, accepted inside the measurement, counts.
      if (measure_cpl_latency && read.cpl_alone && read.cpl_accept_edge >= cpl_measure_from &&
          now - read.cpl_accept_edge - 1 > cpl_latency_max)
        cpl_latency_max = now - read.cpl_accept_edge - 1;
      if (now - read.cpl_accept_edge < cpl_latency_min)
        cpl_latency_min = now - read.cpl_accept_edge;
      if (now - read.cpl_accept_edge < 5)
        fail($sformatf("qe_rx completion %0d edges after pcie_rx, earliest is 5", now - read.cpl_accept_edge));
      if (read.cpl_accept_edge > last_cpl_accept_delivered)
        last_cpl_accept_delivered = read.cpl_accept_edge;
      check_cpl_wait(read, handle);
      read.state = READ_DELIVERED;
      read.cpl_in.moved[0] = 1;
      read.cpl_in.moved_count = 1;
      read_by_handle.delete(handle);
      delivered_read = read;
    endfunction

    // OUTPUT: pcie_tx
    function int peek_tx_function(bit [127:0] hdr);
      int kind;
      kind = tlp_kind(hdr);
      if (kind == KIND_MWR || kind == KIND_MRD) begin
        if (device_by_id.exists(int'(hdr[95:64])))
          return device_by_id[int'(hdr[95:64])].func;
        return -1;
      end
      if (kind == KIND_CPL && hdr[47:45] == 3'b000) begin
        bit [25:0] key;
        key = {hdr[95:80], completion_tag(hdr)};
        if (host_reads.exists(key))
          return host_reads[key].func;
      end
      return -1;
    endfunction

    function void take_in_order(device_tlp record);
      device_tlp head;
      device_fifo fifo;
      int f;
      f = record.func;
      fifo = tx_queue[f];
      forever begin
        if (fifo.items.size() == 0)
          fail($sformatf("pcie_tx TLP of function %0d not in its queue", f));
        head = fifo.items[0];
        fifo.items.delete(0);
        if (head == record)
          break;
        if (!head.may_drop && !head.must_not)
          fail($sformatf("pcie_tx TLP of function %0d (qe_tx edge %0d, kind %0d) overtook one taken at edge %0d (kind %0d, hdr %s)",
                         f, record.accept_edge[0], record.kind, head.accept_edge[0], head.kind, hex128(head.hdr)));
      end
      if (record.must_not && !released_near(f, record.accept_edge[0]))
        fail($sformatf("pcie_tx TLP of function %0d sent though it was frozen at qe_tx", f));
      if (record.kill_edge != NO_EDGE && now >= record.kill_edge + 4)
        fail($sformatf("pcie_tx TLP of function %0d (kind %0d) taken on qe_tx at edge %0d left at edge %0d, after its function's event at edge %0d",
                       f, record.kind, record.accept_edge[0], now, record.kill_edge));
      // released within cycles of its intake: not killed after all
      if (record.must_not)
        tlp_killed_low--;
      if (now - record.accept_edge[0] < tx_latency_min)
        tx_latency_min = now - record.accept_edge[0];
    endfunction

    function void pcie_tx_beat(bit sop, bit eop, bit abort, bit [511:0] data, bit [127:0] hdr, bit np_ok_low);
      int kind;
      sent_read = null;
      answered_read = null;
      if (abort && !eop)
        fail("pcie_tx abort without eop");
      if (tx_current != null) begin
        if (sop)
          fail($sformatf("pcie_tx sop inside a TLP of function %0d", tx_current.func));
        if (abort) begin
          if (!frozen[tx_current.func] && !near_boundary(tx_current.func) && tx_current.kill_edge == NO_EDGE)
            fail($sformatf("pcie_tx abort for function %0d that is not frozen", tx_current.func));
          tx_current.aborted = 1;
          abort_beats++;
          tx_current.moved[tx_current_beat] = 1;
          tx_current = null;
          return;
        end
        if (data != tx_current.data[tx_current_beat])
          fail($sformatf("pcie_tx data beat %0d of function %0d differs", tx_current_beat, tx_current.func));
        if (tx_current.kill_edge != NO_EDGE && now >= tx_current.kill_edge + 4)
          fail($sformatf("pcie_tx data beat %0d of a TLP of function %0d taken on qe_tx at edge %0d left at edge %0d, after its function's event at edge %0d",
                         tx_current_beat, tx_current.func, tx_current.accept_edge[0], now, tx_current.kill_edge));
        data_beat(tx_current.func, "pcie_tx");
        tx_current.moved[tx_current_beat] = 1;
        tx_current.moved_count++;
        if (eop != (tx_current_beat == tx_current.beats - 1))
          fail($sformatf("pcie_tx eop %0d on beat %0d of %0d", eop, tx_current_beat, tx_current.beats));
        tx_current_beat++;
        if (eop)
          tx_current = null;
        return;
      end
      if (!sop)
        fail("pcie_tx beat without sop outside a TLP");
      if (abort)
        fail("pcie_tx abort on a sop beat");
      kind = tlp_kind(hdr);
      if (kind == KIND_MWR || kind == KIND_MRD)
        pcie_tx_request(kind, eop, data, hdr, np_ok_low);
      else if (kind == KIND_CPL)
        pcie_tx_completion(eop, data, hdr);
      else
        fail($sformatf("pcie_tx TLP of unknown kind, hdr %s", hex128(hdr)));
    endfunction

    function void pcie_tx_request(int kind, bit eop, bit [511:0] data, bit [127:0] hdr, bit np_ok_low);
      device_tlp record;
      bit [127:0] expected;
      int id;
      id = int'(hdr[95:64]);
      if (!device_by_id.exists(id))
        fail($sformatf("pcie_tx request nobody sent, hdr %s", hex128(hdr)));
      record = device_by_id[id];
      device_by_id.delete(id);
      if (record.kind != kind)
        fail("pcie_tx request of another kind than sent");
      take_in_order(record);
      expected = record.hdr;
      expected[63:48] = cfg.rid(record.func);
      if (kind == KIND_MRD) begin
        bit [9:0] tag;
        int index;
        tag = request_tag(hdr);
        if (tag < TAG_BASE || tag > TAG_BASE + NUM_TAGS - 1)
          fail($sformatf("pcie_tx read with tag %0d outside 256..767", tag));
        expected = set_request_tag(expected, tag);
        index = tag - TAG_BASE;
        if (tag_table[index] != null && tag_table[index].state == READ_SENT && tag_table[index].scrub_edge == NO_EDGE)
          fail($sformatf("pcie_tx read reuses tag %0d that is still outstanding (function %0d)", tag, tag_table[index].func));
        record.tag_index = index;
        record.rid_sent = hdr[63:48];
        if (record.early_index >= 0) begin
          // its completion already left qe_rx
          if (record.early_index != index)
            fail($sformatf("pcie_tx read with tag index %0d, its completion on qe_rx came to index %0d", index, record.early_index));
          for (int i = early_cpls.size() - 1; i >= 0; i--)
            if (early_cpls[i].index == index && early_cpls[i].edge_taken <= record.cpl_accept_edge) begin
              cpl_dropped_low++;
              early_cpls.delete(i);
            end
        end
        else begin
          tag_table[index] = record;
          record.state = READ_SENT;
          if (frozen[record.func])
            record.scrub_edge = freeze_start[record.func];
          early_at_send(record, index);
        end
        sent_read = record;
        if (np_ok_low)
          np_sent_while_low++;
        if (np_sent_while_low > 8)
          fail("pcie_tx sent more than 8 reads after pcie_tx_np_ok fell");
      end
      if (hdr != expected)
        fail($sformatf("pcie_tx request header %s, expected %s (function %0d)", hex128(hdr), hex128(expected), record.func));
      if (kind == KIND_MWR && data != record.data[0])
        fail($sformatf("pcie_tx write data differs, function %0d", record.func));
      if (kind == KIND_MWR && record.ur_passed_edge != NO_EDGE)
        fail($sformatf("UR completion without Relaxed Ordering sent at edge %0d passed a MWr of function %0d taken on qe_tx at edge %0d, before the UR's cause",
                       record.ur_passed_edge, record.func, record.accept_edge[0]));
      data_beat(record.func, "pcie_tx");
      record.moved[0] = 1;
      record.moved_count++;
      if (eop != (record.beats == 1))
        fail("pcie_tx eop on the wrong beat");
      if (!eop) begin
        tx_current = record;
        tx_current_beat = 1;
      end
    endfunction

    // Every MWr taken on qe_tx before edge cause and not yet sent is passed by the UR sent now.
    function void ur_marks_earlier_writes(int cause);
      for (int g = 0; g < num_func; g++) begin
        device_fifo fifo;
        fifo = tx_queue[g];
        foreach (fifo.items[i])
          if (fifo.items[i].kind == KIND_MWR && fifo.items[i].accept_edge[0] < cause && fifo.items[i].ur_passed_edge == NO_EDGE)
            fifo.items[i].ur_passed_edge = now;
      end
    endfunction

    function void pcie_tx_completion(bit eop, bit [511:0] data, bit [127:0] hdr);
      host_request read;
      bit [25:0] key;
      key = {hdr[95:80], completion_tag(hdr)};
      if (!host_reads.exists(key))
        fail($sformatf("pcie_tx completion to no pending host read, hdr %s", hex128(hdr)));
      read = host_reads[key];
      if (!eop)
        fail("pcie_tx completion without eop");
      if (hdr[47:45] == 3'b001 && hdr[31:29] == 3'b000) begin
        bit [127:0] expected;
        expected = 128'd0;
        expected[31:24] = 8'b000_01010;
        expected[23] = read.tag[9];
        expected[22:20] = read.traffic_class;
        expected[19] = read.tag[8];
        expected[18] = read.attr[2];
        expected[13:12] = read.attr[1:0];
        expected[63:48] = (read.func < 0) ? cfg.rid(-1) : cfg.rid(read.func);
        expected[47:45] = 3'b001;
        expected[43:32] = read.byte_count;
        expected[95:80] = read.requester;
        expected[79:72] = read.tag[7:0];
        expected[70:64] = read.lower_address;
        if (hdr != expected)
          fail($sformatf("UR completion header %s, expected %s", hex128(hdr), hex128(expected)));
        if (data != 512'd0)
          fail("UR completion carries data");
        if (!read.ur_allowed && !read.ur_required)
          fail($sformatf("UR completion to a host read of function %0d that was never frozen or unclaimed", read.func));
        // PCIe ordering: a completion without Relaxed Ordering (Attr[1]) does not pass a
        // posted request taken on qe_tx before the UR's cause; those still waiting go first
        if (!hdr[13] && read.ur_cause_edge != NO_EDGE)
          ur_marks_earlier_writes(read.ur_cause_edge);
        ur_sent++;
        if (read.entry_held) begin
          read.entry_held = 0;
          entries_used--;
          last_entry_free_edge = now;
          if (read.handle >= 0 && entry_owner[read.handle] == read)
            entry_owner[read.handle] = null;
        end
      end
      else begin
        device_tlp record;
        device_fifo fifo;
        bit [127:0] expected;
        if (!read.engine_cpl_taken)
          fail("pcie_tx completion that the engines did not send");
        if (read.ur_required)
          fail("engine completion to a read that needed a UR");
        record = null;
        fifo = tx_queue[read.func];
        foreach (fifo.items[i])
          if (fifo.items[i].host_read == read)
            record = fifo.items[i];
        if (record == null)
          fail("pcie_tx engine completion not in its function's queue");
        take_in_order(record);
        expected = read.engine_hdr;
        expected[63:48] = cfg.rid(read.func);
        if (hdr != expected)
          fail($sformatf("pcie_tx completion header %s, expected %s", hex128(hdr), hex128(expected)));
        if (data != read.engine_data)
          fail("pcie_tx completion data differs");
        data_beat(read.func, "pcie_tx");
        record.moved[0] = 1;
        record.moved_count++;
        if (read.entry_held) begin
          read.entry_held = 0;
          entries_used--;
          last_entry_free_edge = now;
          if (read.handle >= 0 && entry_owner[read.handle] == read)
            entry_owner[read.handle] = null;
        end
      end
      read.answered = 1;
      host_reads.delete(key);
      answered_read = read;
    endfunction

    // ISOLATION
    function void iso_event(int f, int kind);
      iso_record record;
      device_fifo fifo;
      if (!core_up || f >= num_func)
        return;
      if (kind == 1)
        err_status[f] = 1;
      if (kind == 1 && cfg.err_mask[f])
        return;
      if (verbose)
        $display("model: edge %0d event function %0d kind %0d taken", now, f, kind);
      if (!frozen[f]) begin
        frozen[f] = 1;
        freeze_start[f] = now;
      end
      last_event_edge[f] = now;
      record = new();
      record.func = f;
      record.kind = kind;
      record.edge_taken = now;
      record.done_edge = NO_EDGE;
      record.ready_at_event = rx_ready_count;
      pending_events.push_back(record);
      notice_func.push_back(f);
      notice_kind.push_back(kind);
      notice_edge.push_back(now);
      // traffic in flight may now be dropped or cut at a kill point, or freed by the scrub;
      // none of it may leave from edge now + 4 on, also after a release
      foreach (rx_queue[i])
        if (rx_queue[i].func == f) begin
          if (rx_queue[i].kill_edge == NO_EDGE)
            rx_queue[i].kill_edge = now;
          if (!rx_queue[i].may_drop) begin
            rx_queue[i].may_drop = 1;
            tlp_killed_high++;
          end
        end
      if (rx_current != null && rx_current.func == f && rx_current.kill_edge == NO_EDGE) begin
        rx_current.kill_edge = now;
        tlp_killed_high++;
      end
      if (tx_current != null && tx_current.func == f && tx_current.kill_edge == NO_EDGE) begin
        tx_current.kill_edge = now;
        tlp_killed_high++;
      end
      fifo = tx_queue[f];
      foreach (fifo.items[i]) begin
        if (fifo.items[i].kill_edge == NO_EDGE)
          fifo.items[i].kill_edge = now;
        if (!fifo.items[i].may_drop) begin
          fifo.items[i].may_drop = 1;
          tlp_killed_high++;
        end
      end
      foreach (read_by_handle[h])
        if (read_by_handle[h].func == f && read_by_handle[h].state == READ_ANSWERED) begin
          if (read_by_handle[h].cpl_kill_edge == NO_EDGE)
            read_by_handle[h].cpl_kill_edge = now;
          if (!read_by_handle[h].cpl_may_drop) begin
            read_by_handle[h].cpl_may_drop = 1;
            read_by_handle[h].cpl_in.may_drop = 1;
            tlp_killed_high++;
            cpl_dropped_high++;
          end
        end
      for (int t = 0; t < NUM_TAGS; t++)
        if (tag_table[t] != null && tag_table[t].func == f && tag_table[t].state == READ_SENT
            && tag_table[t].scrub_edge == NO_EDGE) begin
          tag_table[t].scrub_edge = now;
          record.reads.push_back(tag_table[t]);
        end
      foreach (host_reads[key])
        if (host_reads[key].func == f && !host_reads[key].answered) begin
          host_request read;
          int cause;
          read = host_reads[key];
          // a UR made at the kill point from the engines' completion stands in its place
          cause = (read.engine_cpl_taken && read.engine_cpl_edge != NO_EDGE) ? read.engine_cpl_edge : now;
          if (read.ur_cause_edge == NO_EDGE || cause < read.ur_cause_edge)
            read.ur_cause_edge = cause;
          host_reads[key].ur_allowed = 1;
          if (host_reads[key].deadline > now + 700)
            host_reads[key].deadline = now + 700;
        end
    endfunction

    function void frz_ack(int f);
      if (!core_up || f >= num_func)
        return;
      if (frozen[f])
        last_ack_edge[f] = now;
    endfunction

    function void frz_notice(int f, int kind);
      if (f >= num_func)
        fail($sformatf("qe_frz notice for function %0d beyond num_func", f));
      if (kind == 2) begin
        release_balance[f]--;
        if (release_balance[f] < -1 || release_balance[f] > 1)
          fail($sformatf("qe_frz release notice for function %0d without a release", f));
        release_balance_edge[f] = now;
        return;
      end
      if (kind == 3)
        fail("qe_frz notice of kind 3");
      for (int i = 0; i < notice_func.size(); i++)
        if (notice_func[i] == f && notice_kind[i] == kind) begin
          if (now < notice_edge[i] + 2)
            fail($sformatf("qe_frz notice %0d edges after its event, earliest is 2", now - notice_edge[i]));
          notice_func.delete(i);
          notice_kind.delete(i);
          notice_edge.delete(i);
          last_notice_edge[f] = now;
          return;
        end
      fail($sformatf("qe_frz notice kind %0d for function %0d with no event", kind, f));
    endfunction

    function void iso_done(int f);
      iso_record record;
      int index;
      index = -1;
      for (int i = 0; i < pending_events.size(); i++)
        if (pending_events[i].func == f) begin
          index = i;
          break;
        end
      if (index < 0)
        fail($sformatf("iso_done for function %0d with no event owed", f));
      record = pending_events[index];
      pending_events.delete(index);
      if (verbose)
        $display("model: edge %0d iso_done function %0d for event at edge %0d", now, f, record.edge_taken);
      record.done_edge = now;
      finished_events.push_back(record);
      last_done_edge[f] = now;
      last_any_done = now;
      ready_at_any_done = rx_ready_count;
      window_due_edge = NO_EDGE;
      if (now - record.edge_taken > scrub_cycles_max)
        scrub_cycles_max = now - record.edge_taken;
      foreach (host_reads[key])
        if (host_reads[key].func == f && host_reads[key].accept_edge[0] <= record.edge_taken - 10
            && host_reads[key].entry_held && !host_reads[key].engine_cpl_taken && !host_reads[key].answered)
          fail($sformatf("iso_done for function %0d before the UR of its host read taken at edge %0d",
                         f, host_reads[key].accept_edge[0]));
    endfunction

    function void iso_release(int f);
      int refreeze_edge;
      if (f >= num_func)
        fail($sformatf("iso_release for function %0d beyond num_func", f));
      if (verbose)
        $display("model: edge %0d iso_release function %0d", now, f);
      if (!frozen[f])
        fail($sformatf("iso_release for function %0d that is not frozen", f));
      // An event taken at the edge before the release comes after it: the
      // release stands and the event freezes f again (doc/control.rst, Release rule).
      refreeze_edge = NO_EDGE;
      foreach (pending_events[i])
        if (pending_events[i].func == f) begin
          if (pending_events[i].edge_taken == now - 1)
            refreeze_edge = now - 1;
          else
            fail($sformatf("iso_release for function %0d before the iso_done of its event taken at edge %0d",
                           f, pending_events[i].edge_taken));
        end
      if (last_ack_edge[f] <= last_notice_edge[f])
        fail($sformatf("iso_release for function %0d without qe_frz_ack after its freeze notice", f));
      // the stale timer: a window after any scrub that freed a tag still waiting for its
      // completion, counted in cycles with pcie_rx_ready high
      foreach (finished_events[i]) begin
        iso_record record;
        record = finished_events[i];
        foreach (record.reads[j])
          if (record.reads[j].first_cpl_edge == NO_EDGE || record.reads[j].first_cpl_edge >= record.edge_taken + 4)
            if (rx_ready_count - record.ready_at_event < timeout_min)
              fail($sformatf("iso_release for function %0d %0d edges (%0d with pcie_rx_ready high) after a scrub freed an outstanding tag, window is %0d",
                             f, now - record.edge_taken, rx_ready_count - record.ready_at_event, timeout_min));
      end
      frozen[f] = 0;
      last_release_edge[f] = now;
      release_balance[f]++;
      if (release_balance[f] > 1)
        fail("two releases without a release notice");
      release_balance_edge[f] = now;
      if (refreeze_edge != NO_EDGE) begin
        frozen[f] = 1;
        freeze_start[f] = refreeze_edge;
      end
    endfunction

    // PER EDGE
    function void tick();
      // freeze notices
      if (notice_edge.size() > 0 && now > notice_edge[0] + 200)
        fail($sformatf("no qe_frz notice for function %0d 200 edges after its event", notice_func[0]));
      if (pending_events.size() > 0 && now > pending_events[0].edge_taken + 3000)
        fail($sformatf("no iso_done for function %0d 3000 edges after its event", pending_events[0].func));
      if (now % 64 == 0)
        slow_checks();
    endfunction

    function void slow_checks();
      foreach (host_reads[key])
        if (!host_reads[key].answered && !host_reads[key].may_vanish && now > host_reads[key].deadline)
          fail($sformatf("host read of function %0d taken at edge %0d has no completion by edge %0d",
                         host_reads[key].func, host_reads[key].accept_edge[0], host_reads[key].deadline));
      for (int f = 0; f < num_func; f++) begin
        if (release_balance[f] != 0 && now > release_balance_edge[f] + 64)
          fail($sformatf("iso_release and release notice of function %0d do not pair", f));
        if (frozen[f] && pending_events.size() == 0 && last_ack_edge[f] > last_notice_edge[f]) begin
          int due;
          due = last_done_edge[f];
          if (last_ack_edge[f] > due)
            due = last_ack_edge[f];
          // the window may still run while pcie_rx_ready is low
          if (window_due_edge == NO_EDGE)
            continue;
          if (window_due_edge > due)
            due = window_due_edge;
          if (now > due + 400)
            fail($sformatf("function %0d not released by edge %0d", f, due + 400));
        end
      end
      // trim old finished events
      while (finished_events.size() > 0 && finished_events[0].edge_taken + 2 * timeout_max + 2000 < now)
        finished_events.delete(0);
    endfunction

    // End of run: everything that had to arrive has arrived.
    function void final_check();
      foreach (rx_queue[i])
        if (!rx_queue[i].may_drop && !rx_queue[i].must_not)
          fail($sformatf("request of function %0d taken at edge %0d never left qe_rx", rx_queue[i].func, rx_queue[i].accept_edge[0]));
      for (int f = 0; f < num_func; f++) begin
        device_fifo fifo;
        fifo = tx_queue[f];
        foreach (fifo.items[i])
          if (!fifo.items[i].may_drop && !fifo.items[i].must_not)
            fail($sformatf("TLP of function %0d taken on qe_tx at edge %0d never left pcie_tx", f, fifo.items[i].accept_edge[0]));
      end
      foreach (read_by_handle[h])
        if (read_by_handle[h].state == READ_ANSWERED && !read_by_handle[h].cpl_may_drop)
          fail($sformatf("completion for handle %0d accepted at edge %0d never left qe_rx", h, read_by_handle[h].cpl_accept_edge));
      foreach (host_reads[key])
        if (!host_reads[key].answered && !host_reads[key].may_vanish)
          fail($sformatf("host read of function %0d taken at edge %0d never answered", host_reads[key].func, host_reads[key].accept_edge[0]));
      if (notice_func.size() > 0)
        fail($sformatf("freeze notice for function %0d missing", notice_func[0]));
      if (pending_events.size() > 0)
        fail($sformatf("iso_done for function %0d missing", pending_events[0].func));
      for (int f = 0; f < num_func; f++)
        if (release_balance[f] != 0)
          fail($sformatf("release notice of function %0d missing", f));
    endfunction
  endclass

endpackage

