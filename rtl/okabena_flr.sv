// Okabena-FLR top: SR-IOV function isolation unit with its core PLL.
module okabena_flr #(
  parameter int NUM_VF    = 32,
  parameter int RING_NODE = 2
) (
  // CLOCKS AND RESET
  input  logic         ref_clk,
  input  logic         ring_clk,
  input  logic         test_clk,
  input  logic         rst_n,
  output logic         clk_out_w,
  output logic         clk_out_e,

  // PCIE RECEIVE
  input  logic         pcie_rx_valid,
  input  logic         pcie_rx_sop,
  input  logic         pcie_rx_eop,
  input  logic [511:0] pcie_rx_data,
  input  logic [127:0] pcie_rx_hdr,
  output logic         pcie_rx_ready,
  output logic         pcie_rx_np_ok,

  // PCIE TRANSMIT
  output logic         pcie_tx_valid,
  output logic         pcie_tx_sop,
  output logic         pcie_tx_eop,
  output logic         pcie_tx_abort,
  output logic [511:0] pcie_tx_data,
  output logic [127:0] pcie_tx_hdr,
  input  logic         pcie_tx_ready,
  input  logic         pcie_tx_np_ok,

  // QUEUE ENGINE RECEIVE
  output logic         qe_rx_valid,
  output logic         qe_rx_sop,
  output logic         qe_rx_eop,
  output logic         qe_rx_abort,
  output logic [511:0] qe_rx_data,
  output logic [127:0] qe_rx_hdr,
  output logic [7:0]   qe_rx_function,
  output logic [9:0]   qe_rx_queue,
  output logic [9:0]   qe_rx_handle,
  input  logic         qe_rx_ready,

  // QUEUE ENGINE TRANSMIT
  input  logic         qe_tx_valid,
  input  logic         qe_tx_sop,
  input  logic         qe_tx_eop,
  input  logic [511:0] qe_tx_data,
  input  logic [127:0] qe_tx_hdr,
  input  logic [7:0]   qe_tx_function,
  input  logic [9:0]   qe_tx_queue,
  input  logic [9:0]   qe_tx_handle,
  output logic         qe_tx_ready,
  output logic         qe_tx_np_ok,

  // FREEZE NOTICES
  output logic         qe_frz_valid,
  output logic [7:0]   qe_frz_function,
  output logic [1:0]   qe_frz_kind,
  input  logic         qe_frz_ack_valid,
  input  logic [7:0]   qe_frz_ack_function,

  // ISOLATION EVENTS
  input  logic         iso_event_valid,
  input  logic [7:0]   iso_event_function,
  input  logic         iso_event_kind,
  output logic         iso_done_valid,
  output logic [7:0]   iso_done_function,
  output logic         iso_release_valid,
  output logic [7:0]   iso_release_function,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [1:0]   ring_in_cmd,
  input  logic [3:0]   ring_in_node,
  input  logic [11:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [1:0]   ring_out_cmd,
  output logic [3:0]   ring_out_node,
  output logic [11:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,

  // TEST
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  localparam int NUM_FUNC = NUM_VF + 4;

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // PLL
  logic       pll_clock;
  logic       pll_lock;
  logic       pll_reset;
  logic [5:0] pll_divider;
  logic       pll_reset_ring;
  logic [5:0] pll_divider_ring;

  flr_pll u_pll (
    .REFCLK (ref_clk),
    .RST    (pll_reset),
    .FBDIV  (pll_divider),
    .CLKOUT (pll_clock),
    .LOCK   (pll_lock)
  );

  // CLOCKS AND RESETS
  logic core_clock;
  logic ring_clock;
  logic core_reset;
  logic [1:0] core_reset_port;   // copies of core_reset for the port gates: [0] west, [1] east
  logic ring_reset;
  logic lock_ring;

  clkrst u_clkrst (
    .pll_clock  (pll_clock),
    .pll_lock   (pll_lock),
    .ring_clk   (ring_clk),
    .test_clk   (test_clk),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .core_clock (core_clock),
    .ring_clock (ring_clock),
    .core_reset (core_reset),
    .core_reset_port (core_reset_port),
    .ring_reset (ring_reset),
    .lock_ring  (lock_ring),
    // PLL_CTRL retimed into ref_clk for u_pll
    .ref_clk          (ref_clk),
    .pll_reset_ring   (pll_reset_ring),
    .pll_divider_ring (pll_divider_ring),
    .pll_reset        (pll_reset),
    .pll_divider      (pll_divider)
  );

  // Both exports hang on the core clock root
  assign clk_out_w = core_clock;
  assign clk_out_e = core_clock;

  // RING NODE AND CONFIGURATION
  logic [4*64-1:0]     cfg_base;
  logic [4*6-1:0]      cfg_stride_log2;
  logic [3:0]          cfg_pf_enable;
  logic [3:0]          cfg_vf_enable;
  logic [4*8-1:0]      cfg_num_vfs;
  logic [4*16-1:0]     cfg_pf_rid;
  logic [4*16-1:0]     cfg_first_vf_offset;
  logic [4*16-1:0]     cfg_vf_stride;
  logic [NUM_FUNC-1:0] cfg_err_mask;
  logic [NUM_FUNC-1:0] cfg_err_clear;
  logic [19:0]         cfg_cpl_timeout;
  logic                cfg_load;
  logic                core_ready;
  logic                tags_enabled;
  logic [1:0]          count_cpl_dropped;
  logic [1:0]          count_ur_sent;
  logic [1:0]          count_tlp_killed;
  logic [1:0]          count_req_unclaimed;
  logic [NUM_FUNC-1:0] frozen;
  logic [NUM_FUNC-1:0] frozen_next;
  logic [NUM_FUNC-1:0] err_status;

  logic ring_node_out_valid;

  ring #(
    .NUM_VF    (NUM_VF),
    .NUM_FUNC  (NUM_FUNC),
    .RING_NODE (RING_NODE)
  ) u_ring (
    .ring_clock          (ring_clock),
    .ring_reset          (ring_reset),
    .core_clock          (core_clock),
    .core_reset          (core_reset),
    .lock_ring           (lock_ring),
    .pcie_rx_ready       (pcie_rx_ready),
    .ring_in_valid       (ring_in_valid),
    .ring_in_cmd         (ring_in_cmd),
    .ring_in_node        (ring_in_node),
    .ring_in_addr        (ring_in_addr),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_node_out_valid),
    .ring_out_cmd        (ring_out_cmd),
    .ring_out_node       (ring_out_node),
    .ring_out_addr       (ring_out_addr),
    .ring_out_data       (ring_out_data),
    .pll_reset           (pll_reset_ring),
    .pll_divider         (pll_divider_ring),
    .cfg_base            (cfg_base),
    .cfg_stride_log2     (cfg_stride_log2),
    .cfg_pf_enable       (cfg_pf_enable),
    .cfg_vf_enable       (cfg_vf_enable),
    .cfg_num_vfs         (cfg_num_vfs),
    .cfg_pf_rid          (cfg_pf_rid),
    .cfg_first_vf_offset (cfg_first_vf_offset),
    .cfg_vf_stride       (cfg_vf_stride),
    .cfg_err_mask        (cfg_err_mask),
    .cfg_err_clear       (cfg_err_clear),
    .cfg_cpl_timeout     (cfg_cpl_timeout),
    .cfg_load            (cfg_load),
    .core_ready          (core_ready),
    .tags_enabled        (tags_enabled),
    .count_cpl_dropped   (count_cpl_dropped),
    .count_ur_sent       (count_ur_sent),
    .count_tlp_killed    (count_tlp_killed),
    .count_req_unclaimed (count_req_unclaimed),
    .frozen              (frozen),
    .err_status          (err_status)
  );

  // ISOLATION CONTROLLER
  logic core_iso_done_valid;
  logic core_iso_release_valid;
  logic core_qe_frz_valid;
  logic scrub_request;
  logic scrub_start;
  logic scrub_finish;
  logic stale_mark;

  iso #(
    .NUM_VF   (NUM_VF),
    .NUM_FUNC (NUM_FUNC)
  ) u_iso (
    .clk                  (core_clock),
    .rst                  (core_reset),
    .iso_event_valid      (iso_event_valid),
    .iso_event_function   (iso_event_function),
    .iso_event_kind       (iso_event_kind),
    .iso_done_valid       (core_iso_done_valid),
    .iso_done_function    (iso_done_function),
    .iso_release_valid    (core_iso_release_valid),
    .iso_release_function (iso_release_function),
    .qe_frz_valid         (core_qe_frz_valid),
    .qe_frz_function      (qe_frz_function),
    .qe_frz_kind          (qe_frz_kind),
    .qe_frz_ack_valid     (qe_frz_ack_valid),
    .qe_frz_ack_function  (qe_frz_ack_function),
    .frozen               (frozen),
    .frozen_next          (frozen_next),
    .scrub_request        (scrub_request),
    .scrub_start          (scrub_start),
    .scrub_finish         (scrub_finish),
    .stale_mark           (stale_mark),
    .pcie_rx_ready        (pcie_rx_ready),
    .cfg_err_mask         (cfg_err_mask),
    .cfg_err_clear        (cfg_err_clear),
    .cfg_cpl_timeout      (cfg_cpl_timeout),
    .cfg_load             (cfg_load),
    .err_status           (err_status)
  );

  // DATAPATH
  logic core_pcie_rx_ready;
  logic core_pcie_rx_np_ok;
  logic core_pcie_tx_valid;
  logic core_qe_rx_valid;
  logic core_qe_tx_ready;
  logic core_qe_tx_np_ok;

  flr_dpath #(
    .NUM_VF (NUM_VF)
  ) u_dpath (
    .clk                 (core_clock),
    .rst                 (core_reset),
    .pcie_rx_valid       (pcie_rx_valid),
    .pcie_rx_sop         (pcie_rx_sop),
    .pcie_rx_eop         (pcie_rx_eop),
    .pcie_rx_data        (pcie_rx_data),
    .pcie_rx_hdr         (pcie_rx_hdr),
    .pcie_rx_ready       (core_pcie_rx_ready),
    .pcie_rx_np_ok       (core_pcie_rx_np_ok),
    .pcie_tx_valid       (core_pcie_tx_valid),
    .pcie_tx_sop         (pcie_tx_sop),
    .pcie_tx_eop         (pcie_tx_eop),
    .pcie_tx_abort       (pcie_tx_abort),
    .pcie_tx_data        (pcie_tx_data),
    .pcie_tx_hdr         (pcie_tx_hdr),
    .pcie_tx_ready       (pcie_tx_ready),
    .pcie_tx_np_ok       (pcie_tx_np_ok),
    .qe_rx_valid         (core_qe_rx_valid),
    .qe_rx_sop           (qe_rx_sop),
    .qe_rx_eop           (qe_rx_eop),
    .qe_rx_abort         (qe_rx_abort),
    .qe_rx_data          (qe_rx_data),
    .qe_rx_hdr           (qe_rx_hdr),
    .qe_rx_function      (qe_rx_function),
    .qe_rx_queue         (qe_rx_queue),
    .qe_rx_handle        (qe_rx_handle),
    .qe_rx_ready         (qe_rx_ready),
    .qe_tx_valid         (qe_tx_valid),
    .qe_tx_sop           (qe_tx_sop),
    .qe_tx_eop           (qe_tx_eop),
    .qe_tx_data          (qe_tx_data),
    .qe_tx_hdr           (qe_tx_hdr),
    .qe_tx_function      (qe_tx_function),
    .qe_tx_queue         (qe_tx_queue),
    .qe_tx_handle        (qe_tx_handle),
    .qe_tx_ready         (core_qe_tx_ready),
    .qe_tx_np_ok         (core_qe_tx_np_ok),
    .cfg_base            (cfg_base),
    .cfg_stride_log2     (cfg_stride_log2),
    .cfg_pf_enable       (cfg_pf_enable),
    .cfg_vf_enable       (cfg_vf_enable),
    .cfg_num_vfs         (cfg_num_vfs),
    .cfg_pf_rid          (cfg_pf_rid),
    .cfg_first_vf_offset (cfg_first_vf_offset),
    .cfg_vf_stride       (cfg_vf_stride),
    .cfg_load            (cfg_load),
    .core_ready          (core_ready),
    .tags_enabled        (tags_enabled),
    .frozen              (frozen),
    .frozen_next         (frozen_next),
    .scrub_request       (scrub_request),
    .scrub_start         (scrub_start),
    .scrub_finish        (scrub_finish),
    .stale_mark          (stale_mark),
    .count_cpl_dropped   (count_cpl_dropped),
    .count_ur_sent       (count_ur_sent),
    .count_tlp_killed    (count_tlp_killed),
    .count_req_unclaimed (count_req_unclaimed)
  );

  // PORTS CLOSED IN RESET
  // The output flops reset synchronously, but core_reset asserts at once on
  // rst_n low or lock low, when the next core edge is still to come (or, with
  // the PLL reset, CLKOUT has stopped). One AND per output closes the port
  // from the assertion on; each edge's gates take a copy of the reset flop of
  // their own (u_core_reset), so the path does not run through the reset tree.
  assign pcie_rx_ready     = core_pcie_rx_ready & !core_reset_port[0];
  assign pcie_rx_np_ok     = core_pcie_rx_np_ok & !core_reset_port[0];
  assign pcie_tx_valid     = core_pcie_tx_valid & !core_reset_port[0];
  assign iso_done_valid    = core_iso_done_valid & !core_reset_port[0];
  assign iso_release_valid = core_iso_release_valid & !core_reset_port[0];
  assign qe_rx_valid       = core_qe_rx_valid & !core_reset_port[1];
  assign qe_tx_ready       = core_qe_tx_ready & !core_reset_port[1];
  assign qe_tx_np_ok       = core_qe_tx_np_ok & !core_reset_port[1];
  assign qe_frz_valid      = core_qe_frz_valid & !core_reset_port[1];

  // The ring node's output valid, closed the same way from the assertion of
  // the ring reset (rst_n low).
  assign ring_out_valid    = ring_node_out_valid & !ring_reset;

endmodule
