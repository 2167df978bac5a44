// Datapath of the isolation unit: both TLP paths, tag table, payload buffer, host table and walker.
module flr_dpath #(
  parameter int NUM_VF = 64,
  parameter int NUM_FUNC = NUM_VF + 4
) (
  input  logic                clk,
  input  logic                rst,

  // PCIe controller
  input  logic                pcie_rx_valid,
  output logic                pcie_rx_ready,
  input  logic [511:0]        pcie_rx_data,
  input  logic [127:0]        pcie_rx_hdr,
  input  logic                pcie_rx_sop,
  input  logic                pcie_rx_eop,
  output logic                pcie_rx_np_ok,
  output logic                pcie_tx_valid,
  input  logic                pcie_tx_ready,
  output logic [511:0]        pcie_tx_data,
  output logic [127:0]        pcie_tx_hdr,
  output logic                pcie_tx_sop,
  output logic                pcie_tx_eop,
  output logic                pcie_tx_abort,
  input  logic                pcie_tx_np_ok,

  // queue engines
  output logic                qe_rx_valid,
  input  logic                qe_rx_ready,
  output logic [511:0]        qe_rx_data,
  output logic [127:0]        qe_rx_hdr,
  output logic                qe_rx_sop,
  output logic                qe_rx_eop,
  output logic                qe_rx_abort,
  output logic [7:0]          qe_rx_function,
  output logic [9:0]          qe_rx_queue,
  output logic [9:0]          qe_rx_handle,
  input  logic                qe_tx_valid,
  output logic                qe_tx_ready,
  input  logic [511:0]        qe_tx_data,
  input  logic [127:0]        qe_tx_hdr,
  input  logic                qe_tx_sop,
  input  logic                qe_tx_eop,
  input  logic [7:0]          qe_tx_function,
  input  logic [9:0]          qe_tx_queue,
  input  logic [9:0]          qe_tx_handle,
  output logic                qe_tx_np_ok,

  // configuration
  input  logic [4*64-1:0]     cfg_base,
  input  logic [4*6-1:0]      cfg_stride_log2,
  input  logic [3:0]          cfg_pf_enable,
  input  logic [3:0]          cfg_vf_enable,
  input  logic [4*8-1:0]      cfg_num_vfs,
  input  logic [4*16-1:0]     cfg_pf_rid,
  input  logic [4*16-1:0]     cfg_first_vf_offset,
  input  logic [4*16-1:0]     cfg_vf_stride,
  input  logic                cfg_load,
  input  logic                core_ready,
  input  logic                tags_enabled,

  // isolation
  input  logic [NUM_FUNC-1:0] frozen,
  input  logic [NUM_FUNC-1:0] frozen_next,
  input  logic                scrub_request,
  output logic                scrub_start,
  output logic                scrub_finish,
  output logic                stale_mark,

  // status counters
  output logic [1:0]          count_cpl_dropped,
  output logic [1:0]          count_ur_sent,
  output logic [1:0]          count_tlp_killed,
  output logic [1:0]          count_req_unclaimed
);

  // FUNCTION DECODE
  logic [51:0]            decode_page;
  logic                   decode_hit;
  logic [7:0]             decode_function;
  logic [9:0]             decode_queue;
  logic [NUM_FUNC*16-1:0] routing_id;
  logic [NUM_FUNC-1:0]    enabled;
  logic                   table_ready;
  logic                   traffic_ready;

  fdec #(
    .NUM_VF   (NUM_VF),
    .NUM_FUNC (NUM_FUNC)
  ) u_fdec (
    .clk                 (clk),
    .rst                 (rst),
    .cfg_base            (cfg_base),
    .cfg_stride_log2     (cfg_stride_log2),
    .cfg_pf_enable       (cfg_pf_enable),
    .cfg_vf_enable       (cfg_vf_enable),
    .cfg_num_vfs         (cfg_num_vfs),
    .cfg_pf_rid          (cfg_pf_rid),
    .cfg_first_vf_offset (cfg_first_vf_offset),
    .cfg_vf_stride       (cfg_vf_stride),
    .cfg_load            (cfg_load),
    .page                (decode_page),
    .decode_hit          (decode_hit),
    .decode_function     (decode_function),
    .decode_queue        (decode_queue),
    .routing_id          (routing_id),
    .enabled             (enabled),
    .table_ready         (table_ready)
  );

  // Ports take traffic only once the routing-ID table is filled.
  assign traffic_ready = core_ready && table_ready;

  // TAG TABLE
  logic        issue_available;
  logic [8:0]  issue_index;
  logic        issue_commit;
  logic [63:0] issue_entry;
  logic        lookup_valid;
  logic [8:0]  lookup_index;
  logic [63:0] lookup_entry;
  logic        lookup_outstanding;
  logic [7:0][NUM_FUNC-1:0] lookup_open_set;
  logic        lookup_open;
  logic        set_ready_valid;
  logic [8:0]  set_ready_index;
  logic        set_ready_error;
  logic        pick_valid;
  logic [8:0]  pick_index;
  logic [63:0] pick_entry;
  logic        pop_valid;
  logic [2:0]  pop_bank;
  logic [1:0][8:0] head_index;
  logic [1:0]  head_ready;
  logic        head_error;
  logic        drain_free_valid;
  logic        drain_from_head;
  logic        head_group;
  logic        frozen_free_valid;
  logic        return_valid;
  logic [8:0]  return_index;
  logic        scan_start;
  logic [NUM_FUNC-1:0] scan_set;
  logic        tag_scan_done;
  logic        tags_free_enough;
  logic        ready_waiting;
  logic        drain_hold;
  logic        line_left;

  tagtab #(
    .NUM_FUNC (NUM_FUNC)
  ) u_tagtab (
    .clk                (clk),
    .rst                (rst),
    .issue_available    (issue_available),
    .issue_index        (issue_index),
    .issue_commit       (issue_commit),
    .issue_entry        (issue_entry),
    .lookup_valid       (lookup_valid),
    .lookup_index       (lookup_index),
    .lookup_entry       (lookup_entry),
    .lookup_outstanding (lookup_outstanding),
    .lookup_open_set    (lookup_open_set),
    .lookup_open        (lookup_open),
    .set_ready_valid    (set_ready_valid),
    .set_ready_index    (set_ready_index),
    .set_ready_error    (set_ready_error),
    .pick_valid         (pick_valid),
    .pick_index         (pick_index),
    .pick_entry         (pick_entry),
    .pop_valid          (pop_valid),
    .pop_bank           (pop_bank),
    .head_index         (head_index),
    .head_ready         (head_ready),
    .head_error         (head_error),
    .drain_free_valid   (drain_free_valid),
    .drain_from_head    (drain_from_head),
    .head_group         (head_group),
    .frozen_free_valid  (frozen_free_valid),
    .return_valid       (return_valid),
    .return_index       (return_index),
    .line_left          (line_left),
    .scan_start         (scan_start),
    .scan_set           (scan_set),
    .scan_done          (tag_scan_done),
    .stale_mark         (stale_mark),
    .tags_free_enough   (tags_free_enough),
    .ready_waiting      (ready_waiting)
  );

  // HOST REQUEST TABLE
  logic         alloc_request;
  logic         alloc_available;
  logic [5:0]   alloc_index;
  logic [7:0]   alloc_function;
  logic         alloc_ur;
  logic [55:0]  alloc_data;
  logic [1:0]   alloc_coming;
  logic [9:0]   check_handle;
  logic [7:0]   check_function;
  logic         check_ok;
  logic         release_valid;
  logic [5:0]   release_index;
  logic         ur_valid;
  logic [127:0] ur_header;
  logic         ur_tracked;
  logic         ur_take;
  logic         ur_push;
  logic         ur_push_relaxed;
  logic         tracked_read;
  logic         host_scan_done;
  logic         hosts_free_enough;

  hrt #(
    .NUM_FUNC (NUM_FUNC)
  ) u_hrt (
    .clk               (clk),
    .rst               (rst),
    .alloc_request     (alloc_request),
    .alloc_available   (alloc_available),
    .alloc_index       (alloc_index),
    .alloc_function    (alloc_function),
    .alloc_ur          (alloc_ur),
    .alloc_data        (alloc_data),
    .alloc_coming      (alloc_coming),
    .check_handle      (check_handle),
    .check_function    (check_function),
    .check_ok          (check_ok),
    .release_valid     (release_valid),
    .release_index     (release_index),
    .routing_id        (routing_id),
    .ur_valid          (ur_valid),
    .ur_header_out     (ur_header),
    .ur_tracked        (ur_tracked),
    .ur_take           (ur_take),
    .ur_tracked_read   (tracked_read),
    .ur_push           (ur_push),
    .ur_push_relaxed   (ur_push_relaxed),
    .scan_start        (scan_start),
    .scan_set          (scan_set),
    .scan_done         (host_scan_done),
    .hosts_free_enough (hosts_free_enough)
  );

  // RECEIVE PATH
  logic         completion_valid;
  logic [8:0]   completion_index;
  logic [511:0] completion_data;
  logic         completion_error;
  logic [7:0]   completion_function;
  logic [9:0]   completion_queue;
  logic [9:0]   completion_handle;
  logic [6:0]   completion_bytes;
  logic         request_valid;
  logic [511:0] request_data;
  logic [127:0] request_header;
  logic         request_sop;
  logic         request_eop;
  logic [7:0]   request_function;
  logic [9:0]   request_queue;
  logic [9:0]   request_handle;
  logic         request_mark;
  logic         request_take;
  logic         rx_cpl_dropped;
  logic         rx_req_unclaimed;

  rx #(
    .NUM_FUNC (NUM_FUNC)
  ) u_rx (
    .clk                 (clk),
    .rst                 (rst),
    .core_ready          (traffic_ready),
    .tags_enabled        (tags_enabled),
    .frozen              (frozen),
    .frozen_next         (frozen_next),
    .pcie_rx_valid       (pcie_rx_valid),
    .pcie_rx_ready       (pcie_rx_ready),
    .pcie_rx_data        (pcie_rx_data),
    .pcie_rx_hdr         (pcie_rx_hdr),
    .pcie_rx_sop         (pcie_rx_sop),
    .pcie_rx_eop         (pcie_rx_eop),
    .pcie_rx_np_ok       (pcie_rx_np_ok),
    .decode_page         (decode_page),
    .decode_hit          (decode_hit),
    .decode_function     (decode_function),
    .decode_queue        (decode_queue),
    .routing_id          (routing_id),
    .lookup_valid        (lookup_valid),
    .lookup_index        (lookup_index),
    .lookup_entry        (lookup_entry),
    .lookup_outstanding  (lookup_outstanding),
    .lookup_open_set     (lookup_open_set),
    .lookup_open         (lookup_open),
    .alloc_request       (alloc_request),
    .alloc_available     (alloc_available),
    .alloc_index         (alloc_index),
    .alloc_function      (alloc_function),
    .alloc_ur            (alloc_ur),
    .alloc_data          (alloc_data),
    .alloc_coming        (alloc_coming),
    .hosts_free_enough   (hosts_free_enough),
    .drain_hold          (drain_hold),
    .completion_valid    (completion_valid),
    .completion_index    (completion_index),
    .completion_data     (completion_data),
    .completion_error    (completion_error),
    .completion_function (completion_function),
    .completion_queue    (completion_queue),
    .completion_handle   (completion_handle),
    .completion_bytes    (completion_bytes),
    .request_valid       (request_valid),
    .request_data        (request_data),
    .request_header      (request_header),
    .request_sop         (request_sop),
    .request_eop         (request_eop),
    .request_function    (request_function),
    .request_queue       (request_queue),
    .request_handle      (request_handle),
    .request_mark        (request_mark),
    .request_take        (request_take),
    .count_cpl_dropped   (rx_cpl_dropped),
    .count_req_unclaimed (rx_req_unclaimed)
  );

  // PAYLOAD BUFFER AND QE_RX MERGE
  logic [1:0]   rx_buffer_count;
  logic         merge_valid;
  logic         merge_completion;
  logic [511:0] merge_data;
  logic [127:0] merge_header;
  logic         merge_sop;
  logic         merge_eop;
  logic [7:0]   merge_function;
  logic [9:0]   merge_queue;
  logic [9:0]   merge_handle;
  logic         merge_frozen;

  cplbuf #(
    .NUM_FUNC (NUM_FUNC)
  ) u_cplbuf (
    .clk                 (clk),
    .rst                 (rst),
    .frozen              (frozen),
    .completion_valid    (completion_valid),
    .completion_index    (completion_index),
    .completion_data     (completion_data),
    .completion_error    (completion_error),
    .completion_function (completion_function),
    .completion_queue    (completion_queue),
    .completion_handle   (completion_handle),
    .completion_bytes    (completion_bytes),
    .request_valid       (request_valid),
    .request_data        (request_data),
    .request_header      (request_header),
    .request_sop         (request_sop),
    .request_eop         (request_eop),
    .request_function    (request_function),
    .request_queue       (request_queue),
    .request_handle      (request_handle),
    .request_mark        (request_mark),
    .request_take        (request_take),
    .set_ready_valid     (set_ready_valid),
    .set_ready_index     (set_ready_index),
    .set_ready_error     (set_ready_error),
    .pick_valid          (pick_valid),
    .pick_index          (pick_index),
    .pick_entry          (pick_entry),
    .pop_valid           (pop_valid),
    .pop_bank            (pop_bank),
    .head_index          (head_index),
    .head_ready          (head_ready),
    .head_error          (head_error),
    .drain_free_valid    (drain_free_valid),
    .drain_from_head     (drain_from_head),
    .head_group          (head_group),
    .frozen_free_valid   (frozen_free_valid),
    .ready_waiting       (ready_waiting),
    .drain_hold          (drain_hold),
    .buffer_count        (rx_buffer_count),
    .merge_valid         (merge_valid),
    .merge_completion    (merge_completion),
    .merge_data          (merge_data),
    .merge_header        (merge_header),
    .merge_sop           (merge_sop),
    .merge_eop           (merge_eop),
    .merge_function      (merge_function),
    .merge_queue         (merge_queue),
    .merge_handle        (merge_handle),
    .merge_frozen        (merge_frozen)
  );

  // EAST KILL POINT
  // Three entries: the array read is decided two cycles before the beat reaches the port.
  logic rx_killed;

  port_buffer #(
    .NUM_FUNC (NUM_FUNC),
    .DEPTH    (3)
  ) u_rx_buffer (
    .clk                (clk),
    .rst                (rst),
    .frozen             (frozen),
    .in_valid           (merge_valid),
    .in_data            (merge_data),
    .in_header          (merge_header),
    .in_sop             (merge_sop),
    .in_eop             (merge_eop),
    .in_function        (merge_function),
    .in_queue           (merge_queue),
    .in_handle          (merge_handle),
    .in_tag             (9'd0),
    .in_read            (1'b0),
    .in_host_completion (1'b0),
    .in_ur              (1'b0),
    .in_tracked         (merge_completion),
    .in_frozen          (merge_frozen),
    .count              (rx_buffer_count),
    .issue_valid        (1'b0),
    .issue_index        (9'd0),
    .out_valid          (qe_rx_valid),
    .out_ready          (qe_rx_ready),
    .out_data           (qe_rx_data),
    .out_header         (qe_rx_hdr),
    .out_sop            (qe_rx_sop),
    .out_eop            (qe_rx_eop),
    .out_abort          (qe_rx_abort),
    .out_function       (qe_rx_function),
    .out_queue          (qe_rx_queue),
    .out_handle         (qe_rx_handle),
    .killed             (rx_killed),
    .return_valid       (),
    .return_index       (),
    .tracked_made       (),
    .taken_ur           (),
    .left_tracked       (line_left)
  );

  // TRANSMIT PATH
  logic       tracked_made;
  logic       taken_tracked;
  logic       tx_ur_sent;
  logic [1:0] tx_tlp_killed;
  logic       tx_cpl_dropped;
  logic       tx_req_unclaimed;

  tx #(
    .NUM_FUNC (NUM_FUNC)
  ) u_tx (
    .clk                 (clk),
    .rst                 (rst),
    .core_ready          (traffic_ready),
    .tags_enabled        (tags_enabled),
    .frozen              (frozen),
    .enabled             (enabled),
    .routing_id          (routing_id),
    .qe_tx_valid         (qe_tx_valid),
    .qe_tx_ready         (qe_tx_ready),
    .qe_tx_data          (qe_tx_data),
    .qe_tx_hdr           (qe_tx_hdr),
    .qe_tx_sop           (qe_tx_sop),
    .qe_tx_eop           (qe_tx_eop),
    .qe_tx_function      (qe_tx_function),
    .qe_tx_queue         (qe_tx_queue),
    .qe_tx_handle        (qe_tx_handle),
    .qe_tx_np_ok         (qe_tx_np_ok),
    .pcie_tx_valid       (pcie_tx_valid),
    .pcie_tx_ready       (pcie_tx_ready),
    .pcie_tx_data        (pcie_tx_data),
    .pcie_tx_hdr         (pcie_tx_hdr),
    .pcie_tx_sop         (pcie_tx_sop),
    .pcie_tx_eop         (pcie_tx_eop),
    .pcie_tx_abort       (pcie_tx_abort),
    .pcie_tx_np_ok       (pcie_tx_np_ok),
    .issue_available     (issue_available),
    .issue_index         (issue_index),
    .issue_commit        (issue_commit),
    .issue_entry         (issue_entry),
    .tags_free_enough    (tags_free_enough),
    .return_valid        (return_valid),
    .return_index        (return_index),
    .check_handle        (check_handle),
    .check_function      (check_function),
    .check_ok            (check_ok),
    .release_valid       (release_valid),
    .release_index       (release_index),
    .ur_header_in        (ur_header),
    .ur_tracked          (ur_tracked),
    .ur_take             (ur_take),
    .ur_push             (ur_push),
    .ur_push_relaxed     (ur_push_relaxed),
    .tracked_made        (tracked_made),
    .taken_tracked       (taken_tracked),
    .count_ur_sent       (tx_ur_sent),
    .count_tlp_killed    (tx_tlp_killed),
    .count_cpl_dropped   (tx_cpl_dropped),
    .count_req_unclaimed (tx_req_unclaimed)
  );

  // WALKER
  walker #(
    .NUM_FUNC (NUM_FUNC)
  ) u_walker (
    .clk            (clk),
    .rst            (rst),
    .frozen         (frozen),
    .scrub_request  (scrub_request),
    .scrub_start    (scrub_start),
    .scrub_finish   (scrub_finish),
    .scan_set       (scan_set),
    .tag_scan_done  (tag_scan_done),
    .host_scan_done (host_scan_done),
    .tracked_read   (tracked_read),
    .tracked_made   (tracked_made),
    .taken_tracked  (taken_tracked)
  );

  assign scan_start = scrub_start;

  // STATUS COUNTS
  assign count_cpl_dropped = 2'(rx_cpl_dropped) + 2'(tx_cpl_dropped);
  assign count_ur_sent = 2'(tx_ur_sent);
  assign count_tlp_killed = tx_tlp_killed + 2'(rx_killed);
  assign count_req_unclaimed = 2'(rx_req_unclaimed) + 2'(tx_req_unclaimed);

endmodule
