// Ring node with its configuration transfer, status snapshot and core start-up window.
module ring #(
  parameter int NUM_VF    = 64,
  parameter int NUM_FUNC  = NUM_VF + 4,
  parameter int RING_NODE = 2
) (
  input  logic                ring_clock,
  input  logic                ring_reset,
  input  logic                core_clock,
  input  logic                core_reset,
  input  logic                lock_ring,
  input  logic                pcie_rx_ready,     // the start-up window counts cycles with pcie_rx_ready = 1

  // RING
  input  logic                ring_in_valid,
  input  logic [1:0]          ring_in_cmd,
  input  logic [3:0]          ring_in_node,
  input  logic [11:0]         ring_in_addr,
  input  logic [31:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic [1:0]          ring_out_cmd,
  output logic [3:0]          ring_out_node,
  output logic [11:0]         ring_out_addr,
  output logic [31:0]         ring_out_data,

  // PLL
  output logic                pll_reset,
  output logic [5:0]          pll_divider,

  // CORE CONFIGURATION
  output logic [4*64-1:0]     cfg_base,
  output logic [4*6-1:0]      cfg_stride_log2,
  output logic [3:0]          cfg_pf_enable,
  output logic [3:0]          cfg_vf_enable,
  output logic [4*8-1:0]      cfg_num_vfs,
  output logic [4*16-1:0]     cfg_pf_rid,
  output logic [4*16-1:0]     cfg_first_vf_offset,
  output logic [4*16-1:0]     cfg_vf_stride,
  output logic [NUM_FUNC-1:0] cfg_err_mask,
  output logic [NUM_FUNC-1:0] cfg_err_clear,
  output logic [19:0]         cfg_cpl_timeout,
  output logic                cfg_load,
  output logic                core_ready,
  output logic                tags_enabled,

  // CORE STATUS
  input  logic [1:0]          count_cpl_dropped,
  input  logic [1:0]          count_ur_sent,
  input  logic [1:0]          count_tlp_killed,
  input  logic [1:0]          count_req_unclaimed,
  input  logic [NUM_FUNC-1:0] frozen,
  input  logic [NUM_FUNC-1:0] err_status
);

  localparam int CONFIG_WIDTH = 20 + 2*NUM_FUNC + 3*64 + 32 + 4 + 4 + 24 + 256;

  // STAGED REGISTERS
  logic [19:0]         staged_cpl_timeout;
  logic [NUM_FUNC-1:0] staged_err_mask;
  logic [NUM_FUNC-1:0] staged_err_clear;
  logic [4*64-1:0]     staged_base;
  logic [4*6-1:0]      staged_stride_log2;
  logic [3:0]          staged_pf_enable;
  logic [3:0]          staged_vf_enable;
  logic [4*8-1:0]      staged_num_vfs;
  logic [4*16-1:0]     staged_pf_rid;
  logic [4*16-1:0]     staged_first_vf_offset;
  logic [4*16-1:0]     staged_vf_stride;
  logic                commit;
  logic                staged_taken;
  logic                busy;

  // SNAPSHOT IN THE RING DOMAIN
  logic [31:0]         snapshot_cpl_dropped;
  logic [31:0]         snapshot_ur_sent;
  logic [31:0]         snapshot_tlp_killed;
  logic [31:0]         snapshot_req_unclaimed;
  logic [NUM_FUNC-1:0] snapshot_frozen;
  logic [NUM_FUNC-1:0] snapshot_err_status;
  logic                snapshot_core_ready;
  logic                snapshot_tags_enabled;

  ring_regs #(
    .NUM_VF    (NUM_VF),
    .NUM_FUNC  (NUM_FUNC),
    .RING_NODE (RING_NODE)
  ) u_regs (
    .clock           (ring_clock),
    .reset           (ring_reset),
    .ring_in_valid   (ring_in_valid),
    .ring_in_cmd     (ring_in_cmd),
    .ring_in_node    (ring_in_node),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_cmd    (ring_out_cmd),
    .ring_out_node   (ring_out_node),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .cpl_timeout     (staged_cpl_timeout),
    .err_mask        (staged_err_mask),
    .err_clear       (staged_err_clear),
    .base            (staged_base),
    .stride_log2     (staged_stride_log2),
    .pf_enable       (staged_pf_enable),
    .vf_enable       (staged_vf_enable),
    .num_vfs         (staged_num_vfs),
    .pf_rid          (staged_pf_rid),
    .first_vf_offset (staged_first_vf_offset),
    .vf_stride       (staged_vf_stride),
    .commit          (commit),
    .staged_taken    (staged_taken),
    .pll_reset       (pll_reset),
    .pll_divider     (pll_divider),
    .pll_lock        (lock_ring),
    .busy            (busy),
    .core_ready      (snapshot_core_ready),
    .tags_enabled    (snapshot_tags_enabled),
    .cpl_dropped     (snapshot_cpl_dropped),
    .ur_sent         (snapshot_ur_sent),
    .tlp_killed      (snapshot_tlp_killed),
    .req_unclaimed   (snapshot_req_unclaimed),
    .frozen          (snapshot_frozen),
    .err_status      (snapshot_err_status)
  );

  // CONFIGURATION TRANSFER
  logic [CONFIG_WIDTH-1:0] staged;
  logic [CONFIG_WIDTH-1:0] loaded;

  assign staged = {staged_cpl_timeout,
                   staged_err_clear,
                   staged_err_mask,
                   staged_vf_stride,
                   staged_first_vf_offset,
                   staged_pf_rid,
                   staged_num_vfs,
                   staged_vf_enable,
                   staged_pf_enable,
                   staged_stride_log2,
                   staged_base};

  cfg_transfer #(
    .WIDTH (CONFIG_WIDTH)
  ) u_cfg_transfer (
    .ring_clock   (ring_clock),
    .ring_reset   (ring_reset),
    .staged       (staged),
    .commit       (commit),
    .staged_taken (staged_taken),
    .busy         (busy),
    .core_clock   (core_clock),
    .core_reset   (core_reset),
    .config_out   (loaded),
    .config_load  (cfg_load),
    .core_ready   (core_ready)
  );

  assign {cfg_cpl_timeout,
          cfg_err_clear,
          cfg_err_mask,
          cfg_vf_stride,
          cfg_first_vf_offset,
          cfg_pf_rid,
          cfg_num_vfs,
          cfg_vf_enable,
          cfg_pf_enable,
          cfg_stride_log2,
          cfg_base} = loaded;

  // START-UP WINDOW
  // No tag for one completion-timeout window after the first transfer that
  // follows a core reset; later transfers do not restart it. The window counts
  // only cycles in which pcie_rx can take a beat, so a completion of a read
  // lost in the reset, held by the block's own back-pressure, cannot outlast it.
  logic window_started;
  logic window_expired;
  logic window_start;

  assign window_start = cfg_load && !window_started;

  timeout_window u_start_window (
    .clk     (core_clock),
    .rst     (core_reset),
    .start   (window_start),
    .count   (pcie_rx_ready),
    .length  (cfg_cpl_timeout),
    .expired (window_expired)
  );

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      window_started <= 1'b0;
      tags_enabled   <= 1'b0;
    end else begin
      if (window_start) begin
        window_started <= 1'b1;
      end
      if (window_started && window_expired && !window_start) begin
        tags_enabled <= 1'b1;
      end
    end
  end

  // STATUS SNAPSHOT
  status #(
    .NUM_VF   (NUM_VF),
    .NUM_FUNC (NUM_FUNC)
  ) u_status (
    .core_clock          (core_clock),
    .core_reset          (core_reset),
    .count_cpl_dropped   (count_cpl_dropped),
    .count_ur_sent       (count_ur_sent),
    .count_tlp_killed    (count_tlp_killed),
    .count_req_unclaimed (count_req_unclaimed),
    .frozen              (frozen),
    .err_status          (err_status),
    .core_ready          (core_ready),
    .tags_enabled        (tags_enabled),
    .ring_clock          (ring_clock),
    .ring_reset          (ring_reset),
    .lock_ring           (lock_ring),
    .cpl_dropped         (snapshot_cpl_dropped),
    .ur_sent             (snapshot_ur_sent),
    .tlp_killed          (snapshot_tlp_killed),
    .req_unclaimed       (snapshot_req_unclaimed),
    .frozen_ring         (snapshot_frozen),
    .err_status_ring     (snapshot_err_status),
    .core_ready_ring     (snapshot_core_ready),
    .tags_enabled_ring   (snapshot_tags_enabled)
  );

endmodule
