Run eco3: the timing ECO routed again whole
===========================================

The repaired database of run eco2 (``flow/eco.tcl``, Vt swaps keep their
wires; ``runs/eco1_a59baa2.rst``) routed with ``flow/eco_route.tcl`` in its
full mode, then written as the final database (run final3). RTL a59baa2;
flow of commit 978cb64 and later (``ECO_ROUTE_FULL``).

Why
---

* The incremental ECO route stopped on DRT-1231 ("Pin ... does not have
  access point") on pins of untouched cells whose nets had lost their
  wires: three times in run eco1, once more in run eco2 (on
  ``u_dpath.u_rx.u_queue.slot[0][29]/D``), about 35 minutes an attempt.
* ``signoff help closing`` (ASAP7 at 20,000 cells and more): destroying
  every wire and keeping the guides routed an ECO clean, with slack within
  7 ps of the incremental route.
* In full mode the detailed router runs in its normal mode; route1 routed
  the same placement (less the ECO's cells) with 0 violations.

What was run
------------

* ``make -o build/eco/okabena_flr_repaired.odb build/eco/okabena_flr.odb``
  (``ECO_ROUTE_FULL=1``, ``ECO_ROUTE_THREADS=12``), input
  ``build/eco/okabena_flr_repaired.odb`` = run eco2's repaired database
  (8,215 new or resized cells, 7,941 nets without wires).
* The script removed the wires of 125,979 signal and clock nets, routed
  globally (``-congestion_iterations 100``), then in detail; no cell moved.
* Started 09:10 UTC, written 11:59 UTC (10,122 s). A sign-off run (3 jobs)
  and single-thread helper sessions shared the 15 cores, so the load was
  16 to 20 for most of the route.

Global route
------------

* 141,708 nets, 3 min 34 s, overflow 0 on every layer.
* Usage: M2 38.73%, M3 51.03%, M4 31.28%, M5 31.95%, M6 26.19%, M7 10.84%
  (total 33.35%); wire length 1,541,508 um.

Detailed route
--------------

* Pin access 19 min 47 s.
* Violations after each iteration (elapsed): 44,290 (43 min), 6,772
  (48 min), 5,016 (34 min), 167 (15 min), 8 (1.6 min), 2, 2, 0.
* Route1 for comparison (14 threads, no other load): 44,921 (31 min),
  6,633 (40 min), 5,040 (27 min), 125 (13.5 min), then 0.
* Detailed route 2 h 22 min 43 s elapsed, 25 h 37 min CPU, peak 25.9 GB.
* Wire length 1,293,446 um (M2 199,792, M3 445,379, M4 244,512, M5
  203,076, M6 144,282, M7 56,404 um), 1,508,025 vias; nothing on M1, M8,
  M9.
* ``build/eco/eco_route.rpt``: full route 1, 0 cells moved after DRT-1231,
  1 detailed route attempt, 0 violations.

Final database (run final3)
---------------------------

* ``flow/final.tcl`` then the GDS, into a staging folder while the sign-off
  run on final2 still read ``build/final``; moved to ``build/final``
  afterwards (final2 kept in ``build/final2``).
* Clock report on the extracted SPEF at SS (``scripts/clock_report.tcl``):
  worst setup slack -65.42 ps on the report's own 1 ns clock, without the
  SDC's 30 ps uncertainty and 5% derates (sign-off, run signoff4: -165.6 ps
  at SS; route1 -777 ps); insertion
  409.3 ps (route1 430.7), skew 117.4 ps (138.3), SRAM clock pins 308.5 to
  391.9 ps, ``clk_out_w`` 151.1 ps, ``clk_out_e`` 117.0 ps (band 130 to
  170 ps: miss).

Not run
-------

* The incremental mode again with a pre-check of pin access; a second ECO
  round on this database's SPEF.
