Okabena-FLR design review
=========================

The plan was reviewed twice before RTL, by readers who had only the
requirements and the plan. DR rows are the first review of the
architecture, SR rows the second review of the specification's additions.
Bench runs are those of tests/run_bench.sh and of sign-off's bench check.
A row is closed when its runs pass, and the state names those runs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - DR-1
     - Host reads and their completions at one a cycle each; rx writes, tx
       reads and the walker share the one host-table SRAM port, so the
       walker starves and the scrub passes 600 cycles.
     - high
     - Engines return the request fields in ``qe_tx_hdr``; tx checks valid
       and function flops only; the port serves the walker first, rx writes
       through a 2-entry buffer.
     - ``full_tables``, ``workload`` (``scrub_cycles``)
     - closed: named runs pass (bench2/so and tests/run_bench.sh, a59baa2 with bench 8814949)

   * - DR-2
     - Two reads of one queue complete out of order; both reach ``qe_rx`` as
       (function, queue, 64 B) and the engine cannot tell them apart.
     - high
     - 10-bit handle from ``qe_tx`` kept in the tag entry and returned on
       ``qe_rx``.
     - ``cpl_order``
     - closed: named runs pass (bench2/so and tests/run_bench.sh, a59baa2 with bench 8814949)

   * - DR-3
     - No free tag holds ``qe_tx``; with 64 host reads pending ``pcie_rx``
       waits on a read, and completions behind it never free a tag.
     - high
     - ``qe_tx_np_ok`` and ``pcie_rx_np_ok`` fall at 2 or fewer free;
       ``ready`` never waits on a tag or host entry.
     - ``full_tables``, ``ordering``
     - closed: named runs pass (bench2/so and tests/run_bench.sh, a59baa2 with bench 8814949)

   * - DR-4
     - After back-pressure, frozen F's ready lines are drained and killed at
       the east edge, leaving empty ``qe_rx`` slots while G waits.
     - medium
     - The drain frees a frozen function's lines without a read or a slot;
       requests to a frozen function are dropped before the merge.
     - ``event_storm``, ``workload`` (``iso_lost_slots``)
     - closed: named runs pass (bench2/so and tests/run_bench.sh, a59baa2 with bench 8814949)

   * - DR-5
     - Reads of F aborted at ``pcie_tx`` after the FLR keep their tags for a
       completion timeout though no completion can come.
     - medium
     - ``qe_tx`` intake drops a frozen function's read before it takes a
       tag; a read killed before it leaves returns its tag and line.
     - ``frozen_requests``, ``kill_stall``
     - closed: named runs pass (bench2/so and tests/run_bench.sh, a59baa2 with bench 8814949)

   * - DR-6
     - 6 ready lines in group 0, then 8 completions to group-0 lines in a
       row; the write owns group 0 and 8 ``qe_rx`` slots are lost.
     - medium
     - The arriving completion bypasses the array when no queued line is in
       the other group.
     - ``cpl_order`` (same group)
     - closed: named runs pass (bench2/so and tests/run_bench.sh, a59baa2 with bench 8814949)

   * - DR-7
     - VF 9 holds 480 tags at its error event; quarantining them until their
       completions or timeouts leaves 32 tags for 67 functions and holds
       lines past 600 cycles.
     - high
     - A scrub frees tag and line at once; the buffer line is its own entry
       field. The stale-completion guard is SR-5.
     - ``event_storm``, ``stale_tag``
     - closed: named runs pass (bench2/so and tests/run_bench.sh, a59baa2 with bench 8814949)

   * - DR-8
     - Line 37 is a registered drain candidate; the scrub frees it, tag 37
       is reissued to VF 6 and the stale candidate frees it again, so VF 6's
       data reaches VF 7.
     - high
     - Every candidate is rechecked against the current ready bit in every
       cycle it waits (or cancelled when its index is issued again).
     - ``stale_tag``, ``backpressure``; model ``bad_pipeline_recheck_at_use``
     - closed: named runs pass (bench2/so and tests/run_bench.sh, a59baa2 with bench 8814949)

   * - DR-9
     - A: lock falls with 512 reads out, the core resets alone and old
       completions land in new reads. B: the PLL is held in reset, ``CLKOUT``
       stops and the lock synchronizer never sees lock fall.
     - high
     - Lock low resets the core asynchronously; ``CLKOUT`` low while in reset
       or unlocked, starts with a full pulse; configuration reloaded and no
       tag issued for one completion-timeout window after a core reset.
     - ``resets``
     - closed: named runs pass (bench2/so and tests/run_bench.sh, a59baa2 with bench 8814949)

   * - DR-10
     - The locked ``cells`` = 96000 lets a 144,000-cell netlist pass against
       a planned 48,000.
     - low
     - None. The locked figure is a ceiling at twice the estimate; the
       project reports its own count against 48,000 at every synthesis.
     - synthesis cell count (scripts/cell_count.tcl) against 48,000
     - measured: 107,307 cells, 95,898 logic, at ``NUM_VF`` = 32 (run synth, a59baa2); ceiling kept

   * - DR-11
     - Root at the southwest corner, farthest sink about 340 um away; a stock
       tree reached 480 ps, and sign-off counts registers only, not SRAM
       clock pins.
     - high
     - scripts/clock_report.tcl measures insertion and skew from
       ``u_pll/CLKOUT`` to every flop and SRAM clock pin, fails above 350 and
       80 ps; trunk on upper layers.
     - scripts/clock_report.tcl on every clock tree
     - closed: 341.1 ps insertion and 65.9 ps skew at SS, within 350 / 80 ps (own clock report on the signed-off layout, run rel2, RTL 87411f5; runs/rel2_abc8cf1.rst)

   * - SR-1
     - The walker reads entry i of frozen F; the drain frees i and i is
       reissued to G; the walker then frees i and G's line.
     - high
     - Valid flops cleared by every return and by core reset; the walker
       frees only while valid and not issued since its read, and only
       while the function is still frozen.
     - ``stale_tag``, ``event_storm``; models ``bad_pipeline_no_walker_cancel``,
       ``bad_pipeline_released_snapshot``
     - closed: named runs pass (bench2/so and tests/run_bench.sh, a59baa2 with bench 8814949)

   * - SR-2
     - A device read without link credit stalls ``pcie_tx``, and completions
       and posted writes wait behind it.
     - high
     - ``pcie_tx_np_ok`` input gates ``qe_tx_np_ok``; while it is high the
       controller promises room for 8 non-posted TLPs.
     - ``ordering``, ``full_tables``
     - closed: named runs pass (bench2/so and tests/run_bench.sh, a59baa2 with bench 8814949)

   * - SR-3
     - Nothing defines when a freeze ends, so old engine traffic of F can
       follow the release.
     - high
     - ``qe_frz_ack`` from the engines; release after scrub done, the ack
       and one completion-timeout window since the last outstanding-tag
       scrub; notices on ``qe_frz`` kind 2 and ``iso_release``.
     - ``frozen_requests``, ``event_storm``; model ``bad_tags_no_hold``
     - closed: named runs pass (bench2/so and tests/run_bench.sh, a59baa2 with bench 8814949)

   * - SR-4
     - A completion passes an earlier posted write at the ``qe_rx`` merge.
     - high
     - Request beats go ahead of completions at the merge, and the request
       path is no longer than the bypass.
     - ``ordering``
     - closed: named runs pass (bench2/so and tests/run_bench.sh, a59baa2 with bench 8814949)

   * - SR-5
     - A quarter of the {generation, index} link tags (Tag[9:8] = 00) are
       illegal 10-bit tags.
     - high
     - Tags 256 + index; Requester ID check at lookup; release held one
       completion-timeout window after an outstanding-tag scrub; no
       generation bit.
     - ``stale_tag``; models ``bad_tags_generation``, ``bad_tags_no_rid``
     - closed: named runs pass (bench2/so and tests/run_bench.sh, a59baa2 with bench 8814949)

   * - SR-6
     - Killing a beat stalled by ``ready`` low either breaks the 6-cycle
       bound or changes a beat under valid/ready.
     - medium
     - A kill may withdraw an untaken beat or replace it with the abort beat
       while ``ready`` is low; neighbours sample only at valid and ready.
     - ``kill_stall``
     - closed: named runs pass (bench2/so and tests/run_bench.sh, a59baa2 with bench 8814949)
