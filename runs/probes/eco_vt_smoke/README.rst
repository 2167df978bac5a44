Smoke tests of the Vt-swap ECO (flow/eco_vt.tcl)
================================================

No routed database was on this machine when the one-corner sessions of
100cd10 were written (the cache of earlier runs was gone), so the stage
was run on run rel4's unrouted databases. Figures are those of placement
estimates, not of a routed design; the tests show which code paths run
and what they do. Excerpts: ``excerpts.txt``.

Scripts
-------

* ``smoke.tcl``: ``flow/eco_vt.tcl`` with ``read_spef`` replaced by
  ``estimate_parasitics -placement``; run with the environment of
  ``flow/route.mk``'s ``eco_vt_run``, one session each as the rules run
  them (func at SS, func_hold at FF, shift at FF, shift at SS).
* ``write_spef.tcl``: a SPEF of the placement estimate, so that the
  stage runs through ``make`` and its own rules with ``read_spef``.
* ``run_func.sh``: the func session alone on a probe folder;
  ``keep_worst.tcl``: a keep list of the worst paths' cells;
  ``clock_path.tcl``: the clock path of tag bank 4, driver by driver;
  ``derate_refusal.tcl``: the late derate read, and refused on a bad SDC.

Runs
----

* A, rel4's tree database (``build/cts``, 305a57a), ``smoke.tcl``, 4
  threads: every session ran. The shift sessions then swapped the capture
  register too: 1,251 of 1,255 swaps at SS were SDFH flops, and hold in
  shift fell from -131.5 to -147.0 ps at SS and from -125.6 to -130.0 ps
  at FF, so the stage stopped (hold below its value before). With the
  capture register left (100cd10): -125.6 to -124.9 ps at FF.
* B, rel4's repair database, ``smoke.tcl``, 100cd10, two runs into one
  folder (the second started 7 min after the first, by mistake): the
  first tried one clock leaf, set it back, and OpenROAD stopped with
  signal 11 at the next endpoint (``sta::Path::vertex`` in
  ``getProperty`` of a path end): the paths of ``find_timing_paths`` were
  read after a swap and a timing query had freed them. The second, same
  code, tried four leaves, each set back, and ended without a crash (a read of
  freed memory need not crash). Fixed in 15208f4: paths are read into
  records before any swap; run C below ran the fixed step. Under the
  placement estimate a swap re-estimates the cell's nets, so setup after
  the set-backs read -40.4 ps where it was -26.1 ps before; the session
  then stopped at its hold check (-47.2 ps against -4.3 ps before).
* C, rel4's repair database with ``write_spef.tcl``'s SPEF, ``make
  ROUTE_BUILD=<probe> -o <odb> -o <spef> <probe>/eco/okabena_flr_vt.odb``
  at 15208f4: the func session ran as in the flow; eight clock leaf tries,
  each set back, no crash (hold at SS below its floor), and setup read -7.57 ps
  after every set-back, as before it. The session then stopped at its
  hold check: -4.4 ps against -4.3 ps before the swaps (the repair
  database has no hold margin at SS on estimated parasitics). The
  func_hold and shift sessions were not reached in C.

* D, rel4's second global route database (``build/route/okabena_flr_grt.odb``)
  with ``write_spef.tcl``'s SPEF, the flow files of the commit that adds
  this entry: the func session by ``run_func.sh`` (2 threads) with a keep
  list of the 398 cells of the 20 worst setup paths (``keep_worst.tcl``),
  so that the setup rounds stop short and the clock leaf step runs; then
  func_hold, shift at FF and shift at SS by ``make ROUTE_BUILD=<probe>
  ECO_THREADS=2 -o <odb> -o <spef> -o <vt_setup.odb> <probe>/eco/okabena_flr_vt.odb``.
  Every session ran to its database. Insertion and skew read by the
  func session (408.2 ps, 98.8 ps, 20,242 sinks, late derate 1.05
  divided out) equal the own clock report's on the same database and
  SPEF (408.2 ps, 98.8 ps, 20,216 flops and 26 SRAM pins). 17 clock leaf
  steps kept, eight of them second steps (L to R), none set back: setup -31.2 to -21.0
  ps (the keep list holds the worst path's cells), insertion and skew
  unchanged. 589 of 3,554 clock cells are not SL; the latest sinks (SRAM
  pins, ``clock_path.tcl``) have SL cells only from the root mux to
  their feed buffer, so the stage keeps no step to make a clock earlier.

* E, ``derate_refusal.tcl`` (tclsh): the stage's reading of the late
  derate gives 1.05 on ``constraints/func.sdc`` and stops on a copy
  without its ``set_timing_derate -late -net_delay`` line ("has 0 global
  set_timing_derate -late -net_delay lines, not 1").

Not tested
----------

* Any session on a routed database with its extracted SPEF; the first
  such run is rel4's Vt-swap ECO (at 15208f4's flow, without the
  insertion and skew guard).
* The guard refusing a clock leaf step (no step in D raised insertion or
  skew), and the set-back of a clock driver on a hold miss (none in D).
