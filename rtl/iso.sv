// Isolation controller: event intake, frozen vector, freeze and release notices, scrub bookkeeping.
module iso #(
  parameter int NUM_VF   = 64,
  parameter int NUM_FUNC = NUM_VF + 4
) (
  input  logic                clk,
  input  logic                rst,

  // EVENTS AND NOTICES
  input  logic                iso_event_valid,
  input  logic [7:0]          iso_event_function,
  input  logic                iso_event_kind,
  output logic                iso_done_valid,
  output logic [7:0]          iso_done_function,
  output logic                iso_release_valid,
  output logic [7:0]          iso_release_function,
  output logic                qe_frz_valid,
  output logic [7:0]          qe_frz_function,
  output logic [1:0]          qe_frz_kind,
  input  logic                qe_frz_ack_valid,
  input  logic [7:0]          qe_frz_ack_function,

  // DATAPATH
  output logic [NUM_FUNC-1:0] frozen,
  output logic [NUM_FUNC-1:0] frozen_next,   // frozen after this edge (out of reset)
  output logic                scrub_request,
  input  logic                scrub_start,
  input  logic                scrub_finish,
  input  logic                stale_mark,
  input  logic                pcie_rx_ready,     // the stale window counts cycles with pcie_rx_ready = 1

  // CONFIGURATION AND STATUS
  input  logic [NUM_FUNC-1:0] cfg_err_mask,
  input  logic [NUM_FUNC-1:0] cfg_err_clear,
  input  logic [19:0]         cfg_cpl_timeout,
  input  logic                cfg_load,
  output logic [NUM_FUNC-1:0] err_status
);

  localparam logic [1:0] KIND_RELEASE = 2'd2;

  // INTAKE REGISTERS
  logic       event_valid;
  logic [7:0] event_function;
  logic       event_kind;
  logic       ack_valid;
  logic [7:0] ack_function;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
      ack_valid   <= 1'b0;
    end else begin
      event_valid <= iso_event_valid;
      ack_valid   <= qe_frz_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_function <= iso_event_function;
    event_kind     <= iso_event_kind;
    ack_function   <= qe_frz_ack_function;
  end

  // NOTICE OF THE LAST EDGE
  // The acknowledgement in the intake register was sampled at the last edge.
  // A freeze notice of its function taken at that same edge is not before it,
  // so the acknowledgement is ignored (notice_wait clears at that edge).
  logic       notice_last_valid;
  logic [7:0] notice_last_function;
  logic       ack_at_notice;

  always_ff @(posedge clk) begin
    if (rst) begin
      notice_last_valid <= 1'b0;
    end else begin
      notice_last_valid <= qe_frz_valid && (qe_frz_kind != KIND_RELEASE);
    end
  end

  always_ff @(posedge clk) begin
    notice_last_function <= qe_frz_function;
  end

  assign ack_at_notice = notice_last_valid && (notice_last_function == ack_function);

  // EVENT DECODE
  logic [NUM_FUNC-1:0] event_hit;
  logic [NUM_FUNC-1:0] event_taken;
  logic [NUM_FUNC-1:0] error_seen;
  logic [NUM_FUNC-1:0] ack_hit;
  logic                any_taken;

  for (genvar f = 0; f < NUM_FUNC; f++) begin : decode
    assign event_hit[f]   = event_valid && (event_function == 8'(f));
    assign event_taken[f] = event_hit[f] && (!event_kind || !cfg_err_mask[f]);
    assign error_seen[f]  = event_hit[f] && event_kind;
    assign ack_hit[f]     = ack_valid && !ack_at_notice && (ack_function == 8'(f));
  end

  assign any_taken = |event_taken;

  // FREEZE NOTICE STAGE
  logic       freeze_valid;
  logic [7:0] freeze_function;
  logic       freeze_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      freeze_valid <= 1'b0;
    end else begin
      freeze_valid <= any_taken;
    end
  end

  always_ff @(posedge clk) begin
    freeze_function <= event_function;
    freeze_kind     <= event_kind;
  end

  // STALE TIMER
  // Counts only cycles in which pcie_rx can take a beat: a completion held by
  // the block's own back-pressure cannot outlast the window.
  logic stale_quiet;

  timeout_window u_stale_window (
    .clk     (clk),
    .rst     (rst),
    .start   (stale_mark),
    .count   (pcie_rx_ready),
    .length  (cfg_cpl_timeout),
    .expired (stale_quiet)
  );

  // PER-FUNCTION STATE
  // pending: taken event not yet covered by a started pass
  // covered: served by the running pass
  // notice_wait: freeze notice not yet taken by the engines
  logic [NUM_FUNC-1:0] pending;
  logic [NUM_FUNC-1:0] covered;
  logic [NUM_FUNC-1:0] done_due;
  logic [NUM_FUNC-1:0] done_grant;
  logic [NUM_FUNC-1:0] notice_wait;
  logic [NUM_FUNC-1:0] ack_seen;
  logic [NUM_FUNC-1:0] release_grant;
  logic                release_grant_valid;

  logic [NUM_FUNC-1:0] pending_next;
  logic [NUM_FUNC-1:0] done_pick;
  logic [NUM_FUNC-1:0] notice_taken;
  logic [NUM_FUNC-1:0] release_ready;
  logic [NUM_FUNC-1:0] release_pick;
  logic [NUM_FUNC-1:0] release_clear;
  logic                release_still_ready;
  logic                release_fire;
  logic                release_sent;
  logic                release_advance;

  for (genvar f = 0; f < NUM_FUNC; f++) begin : notice_match
    assign notice_taken[f] = qe_frz_valid
                          && (qe_frz_kind != KIND_RELEASE)
                          && (qe_frz_function == 8'(f))
                          && !(freeze_valid && (freeze_function == 8'(f)));
  end

  assign pending_next = (scrub_start ? '0 : pending) | event_taken;
  // A new event wins over a release in the same edge
  assign frozen_next = (frozen & ~release_clear) | event_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      frozen      <= '0;
      pending     <= '0;
      covered     <= '0;
      done_grant  <= '0;
      notice_wait <= '0;
      ack_seen    <= '0;
      err_status  <= '0;
    end else begin
      frozen      <= frozen_next;
      pending     <= pending_next;
      covered     <= (scrub_finish ? '0 : covered) | (scrub_start ? pending : '0);
      done_grant  <= done_pick;
      notice_wait <= (notice_wait & ~notice_taken) | event_taken;
      ack_seen    <= (ack_seen | (ack_hit & frozen & ~notice_wait)) & ~event_taken;
      err_status  <= (err_status & ~(cfg_load ? cfg_err_clear : '0)) | error_seen;
    end
  end

  // DONE COUNTS
  // Each taken event gets its own iso_done. Per function:
  //   owed: events whose iso_done is not yet picked
  //   waiting: of those, events whose pass has not finished
  //   uncovered: of those, events taken after the running pass started
  // A pass start leaves only the events of its own edge uncovered; a pass
  // finish leaves waiting only the uncovered events. An iso_done is due while
  // owed exceeds waiting. Each count stops at its maximum: an event taken while
  // 255 are owed is served by the pass but has no iso_done of its own.
  localparam int COUNT_WIDTH = 8;

  logic [COUNT_WIDTH-1:0] owed [NUM_FUNC];
  logic [COUNT_WIDTH-1:0] waiting [NUM_FUNC];
  logic [COUNT_WIDTH-1:0] uncovered [NUM_FUNC];
  logic [NUM_FUNC-1:0]    nothing_owed;
  logic [COUNT_WIDTH-1:0] owed_plus [NUM_FUNC];
  logic [COUNT_WIDTH-1:0] owed_less [NUM_FUNC];

  for (genvar f = 0; f < NUM_FUNC; f++) begin : done_count
    logic                   counted;
    logic [COUNT_WIDTH-1:0] uncovered_next;

    assign counted = event_taken[f] && (owed[f] != '1);
    assign owed_plus[f] = owed[f] + COUNT_WIDTH'(counted);
    assign owed_less[f] = owed[f] + COUNT_WIDTH'(counted) - COUNT_WIDTH'(1);
    assign done_due[f] = owed[f] != waiting[f];
    assign nothing_owed[f] = owed[f] == '0;

    always_comb begin
      if (scrub_start) begin
        uncovered_next = COUNT_WIDTH'(counted);
      end else begin
        uncovered_next = uncovered[f] + COUNT_WIDTH'(counted);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        owed[f]      <= '0;
        waiting[f]   <= '0;
        uncovered[f] <= '0;
      end else begin
        // both sums are ready before the pick, which only selects: run r6's
        // placement had owed through the done compare, the picker and this
        // adder as its worst path (-104.1 ps; scripts/equiv_module.sh iso)
        owed[f]      <= done_pick[f] ? owed_less[f] : owed_plus[f];
        uncovered[f] <= uncovered_next;
        if (scrub_finish) begin
          waiting[f] <= uncovered_next;
        end else begin
          waiting[f] <= waiting[f] + COUNT_WIDTH'(counted);
        end
      end
    end
  end

  assign release_ready = frozen
                       & ~pending
                       & ~covered
                       & nothing_owed
                       & ~done_grant
                       & ~notice_wait
                       & ack_seen
                       & {NUM_FUNC{stale_quiet}};

  // SCRUB REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_request <= 1'b0;
    end else begin
      scrub_request <= |pending_next;
    end
  end

  // DONE PICKER
  // Round robin: functions above the last pick go first, so no function waits
  // behind repeated lower numbers. Two lowest-first pickers run in parallel.
  logic [NUM_FUNC-1:0] done_above;
  logic [NUM_FUNC-1:0] pick_above;
  logic [NUM_FUNC-1:0] pick_any;

  first_one_picker #(
    .WIDTH (NUM_FUNC)
  ) u_done_picker_above (
    .request (done_due & done_above),
    .grant   (pick_above)
  );

  first_one_picker #(
    .WIDTH (NUM_FUNC)
  ) u_done_picker (
    .request (done_due),
    .grant   (pick_any)
  );

  assign done_pick = (|pick_above) ? pick_above : pick_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_above <= '0;
    end else if (|done_pick) begin
      done_above <= bits_above(done_pick);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      iso_done_valid <= 1'b0;
    end else begin
      iso_done_valid <= |done_grant;
    end
  end

  always_ff @(posedge clk) begin
    iso_done_function <= function_number(done_grant);
  end

  // RELEASE PICKER
  // The picker works on a registered copy of the ready vector to keep the
  // path short. Only a new event (pending) or a stale mark (stale_quiet) can
  // take readiness away, so a grant is checked against those two at firing
  // and dropped if it fails. A grant waits while a freeze notice owns qe_frz.
  // An event of the granted function in the intake stage at firing wins: the
  // frozen bit stays set (frozen_next) and the release notices are not sent
  // (release_sent), so no release happens. The check sits on the notice flops
  // only, not on the frozen_next path into the datapath.
  logic [NUM_FUNC-1:0] release_ready_held;

  first_one_picker #(
    .WIDTH (NUM_FUNC)
  ) u_release_picker (
    .request (release_ready_held & ~release_grant),
    .grant   (release_pick)
  );

  assign release_still_ready = stale_quiet && |(release_grant & release_ready_held & ~pending);
  assign release_fire        = release_grant_valid && release_still_ready && !freeze_valid;
  assign release_advance     = !(release_grant_valid && freeze_valid);
  assign release_clear       = release_fire ? release_grant : '0;
  assign release_sent        = release_fire && !(|(release_grant & event_taken));

  always_ff @(posedge clk) begin
    if (rst) begin
      release_ready_held  <= '0;
      release_grant       <= '0;
      release_grant_valid <= 1'b0;
    end else begin
      release_ready_held <= release_ready & ~release_clear;
      if (release_advance) begin
        release_grant       <= release_pick;
        release_grant_valid <= |release_pick;
      end
    end
  end

  // NOTICE OUTPUTS
  logic [7:0] release_function;

  assign release_function = function_number(release_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      qe_frz_valid      <= 1'b0;
      iso_release_valid <= 1'b0;
    end else begin
      qe_frz_valid      <= freeze_valid || release_sent;
      iso_release_valid <= release_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (freeze_valid) begin
      qe_frz_function <= freeze_function;
      qe_frz_kind     <= {1'b0, freeze_kind};
    end else begin
      qe_frz_function <= release_function;
      qe_frz_kind     <= KIND_RELEASE;
    end
    iso_release_function <= release_function;
  end

  // BITS ABOVE A ONE-HOT BIT
  // from the bit's number, so the depth grows with log2 NUM_FUNC only
  function automatic logic [NUM_FUNC-1:0] bits_above(input logic [NUM_FUNC-1:0] one_hot);
    logic [NUM_FUNC-1:0] above;
    logic [7:0]          number;
    number = function_number(one_hot);
    for (int f = 0; f < NUM_FUNC; f++) begin
      above[f] = 8'(f) > number;
    end
    return above;
  endfunction

  // ONE-HOT TO FUNCTION NUMBER
  function automatic logic [7:0] function_number(input logic [NUM_FUNC-1:0] one_hot);
    logic [7:0] number;
    number = 8'd0;
    for (int f = 0; f < NUM_FUNC; f++) begin
      if (one_hot[f]) begin
        number = number | 8'(f);
      end
    end
    return number;
  endfunction

endmodule
