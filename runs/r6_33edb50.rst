Run r6: RTL 33edb50 (drain pick, per-bank open set), synthesis to the first global route and its repair
=========================================================================================================

``make place`` then ``make -o build/place/okabena_flr.odb
build/groute1/okabena_flr_grt.odb`` and ``make -o
build/groute1/okabena_flr_grt.odb build/route/okabena_flr_grt.odb
GRT_REPAIR_THREADS=8 ROUTE_THREADS=8`` in a clone of the repository at
33edb50 (``/var/cache/okabena/r6n_src``), build folder
``/var/cache/okabena/build_r6n`` (not committed). Threads: synthesis and
placement 4, tree 4, repair 8, first global route 14 (``ROUTE_THREADS``
default), repair on the global route 8. A new machine (the build folders
of r4 and r5 were lost with the old one); its stages run two to three
times faster than the same stages of r5.

What is new against run r5
--------------------------

* RTL 33edb50 (README, RTL freeze): the drain pick as two fixed-priority
  picks (``rtl/drain_pick.sv``, proved equal to the loop it replaces by
  ``scripts/equiv_pick.sh``); the completion open set registered in one
  copy per tag bank from the next frozen vector. Bench 12 of 12, figures
  unchanged; sign-off ``lock``, ``design``, ``bench``, ``coverage``,
  ``mutants`` 5 of 5 (``--only``, -j 6, run ci_rtl1): mutants 29 of 30,
  survivor 9 (``rtl/cplbuf.sv:180``) as before.
* Flow: as r5 (commit 31ef7b7 holds the same flow files).

Stages
------

* Synthesis 13:11 to 13:16 UTC: 108,514 cells (19 macros), 97,034 logic,
  11,478 buffers, 2 ties, SLVT 7.7% (``build/synth/cell_count.txt``);
  1.00 of the planned 108,000.
* Sign-off ``rtl`` on the synthesized netlist and database (``--only rtl``,
  a copy of the configuration with ``odb`` the synthesis database, -j 2):
  6 of 6 pass, 168 s. The same on the tree stage's database (scan flops
  swapped, chains stitched again): 6 of 6 pass, 142 s.
* Floorplan 13:16: standard cells 14,161.1 um2, macros 14,884.0 um2,
  utilization 52.21% in the fixed outline (die 196.884 x 293.220 um).
* Placement 13:16 to 13:29 (global placement 40 s, repair_timing 727 s,
  RSZ-0062), ``build/place/place.rpt``::

    utilization_pct 53.98
    standard_cells 123454
    buffer_and_tie_cells 18856
    slvt_share_pct 7.95
    wns_ns -0.104
    tns_ns -32.148
    -0.104 u_iso.owed[3][7]$_SDFF_PN0_/QN u_iso.owed[27][7]$_SDFF_PN0_/D
    -0.103 u_dpath.u_rx.s2_sop$_DFF_P_/QN u_dpath.u_hrt.alloc_index[1]$_DFF_P_/D
    -0.100 u_dpath.u_fdec.span_next[0][2]$_SDFFCE_PN0P_/QN u_dpath.u_fdec.high[0][50]$_DFFE_PP_/D

  r5: -277 ps, TNS -197.1 ns. Placement-stage global-route estimate:
  overflow 67 (r5 9; M4 60, M6 6).
* Failing placed endpoints by module (probe, placement estimate, ideal
  clocks, SS, scan_en 0; 1,262 endpoints): ``u_rx_buffer`` 530 (worst
  -87.3 ps: the core reset's synchronous fan-out, a chain of BUFx2 stages
  from ``u_core_reset.stage2``), ``u_tx`` 268 (-85.7 ps, ``pcie_tx_ready``
  into the transmit buffer's enables), ``u_rx`` 165, ``u_iso.owed`` 136
  (-104.1 ps), ``u_tagtab`` 57, ``u_hrt`` 36 (-102.7 ps), ``u_fdec`` 29
  (-100.0 ps, 26 levels of the window's adder and compare).
* Scan 13:38: 21,632 flops swapped, 12 synchronizer flops kept out, 16
  chains (core 15 of 1,347 to 1,348 flops, ring 1 of 1,424).
* Clock tree 13:38 to 13:47 (9 min, 4 threads), ``build/cts/cts.rpt``:
  chains stitched again, links across clock branches 8,217 before and 302
  after, links with arrivals more than 20 ps apart 3,530 before and 132
  after. Clock report at SS on the placement estimate: insertion 424.5 ps
  (miss; latest ``u_tx.slot_data[3][419]``), minimum 315.9 ps, mean 355.1
  ps, skew 108.6 ps (miss), SRAM pins 335.8 to 387.9 ps; exports 150.7 /
  168.6 ps (r5: 394.9 / 78.7 ps).
* Latest sink on the placement estimate (probe): core mux 31.9 ps,
  ``clock_trunk_0`` 62.4, the builder's root ``clkbuf_0_clock_trunk_net_0``
  136.9 (a 74.5 ps stage), ``clkbuf_1_0_0`` 166.7 (fanout 7, 60 fF),
  ``clkbuf_leaf_4`` 246.5 (79.8 ps, fanout 5, 34 fF: clock gates), gate
  ``_186976_`` (ICGx2 SLVT) 282.1, then four BUFx16f levels of the gate's
  own tree to 424.5 ps. Ungated flops: trunk, ``clkbuf_regs_1_`` (66 ps),
  eight BUFx16f levels of about 25 ps, about 320 ps.
* Repair 13:47 to 14:26 (38 min, 8 threads), ``build/repair/repair.rpt``::

    tree, scan_en free: setup WNS -2498.5 ps, TNS -19860.0 ns, hold WNS -91.8 ps
    after repair_design, scan_en 0: setup WNS -180.2 ps, TNS -207.2 ns, hold WNS -91.8 ps
    after setup repair, scan_en 0: setup WNS -44.0 ps, TNS -2.8 ns, hold WNS -91.8 ps
    before hold repair, scan_en free: setup WNS -2500.9 ps, TNS -19716.2 ns, hold WNS -76.9 ps
    hold buffers added: 11238
    legalized, scan_en free: setup WNS -2566.1 ps, TNS -20442.1 ns, hold WNS 5.3 ps
    legalized, scan_en 0: setup WNS -64.6 ps, TNS -6.9 ns, hold WNS 5.3 ps

  Setup repair 1,873 s: 2,731 resized (1,765 by Vt), 91 buffers, 14 clones,
  RSZ-0062. Hold: 7,839 endpoints, 11,238 buffers (r5 6,699 with a skew of
  78.7 ps; here 108.6 ps). ``repair_design``: 507 slew violations, 188 long
  wires, 1,041 buffers.
* First global route 14:26 to 14:31, ``build/groute1/route.rpt``::

    global route overflow: 0 (adjustment 0.25)
    global route: setup WNS -225.8 ps, TNS -142.36 ns at SS (scan_en 0)

  Placement estimate to global route: -64.6 to -225.8 ps (r5 -110.5 to
  -253.1 ps).
* Clock report on the first global route's guides (``CLOCK_REPORT_GRT=1``):
  insertion 452.7 ps (miss; latest ``u_rx_buffer.out_data[139]``), minimum
  316.6, mean 369.3, skew 136.1 ps (miss), SRAM pins 347.2 to 430.2 ps;
  exports 154.5 / 158.4 ps (pass).
* Failing endpoints on the first global route by module (probe, fitted
  layer RC, SS, scan_en 0): ``u_rx_buffer`` 1,583 (worst -117.1 ps),
  ``u_tx`` 1,146 (-65.1), ``u_tagtab`` 478 (-225.8), ``u_cplbuf`` 297
  (-155.2), ``u_iso`` 112 (-48.0), ``u_fdec`` 38, ``u_rx`` 24, ``u_hrt`` 12,
  five clock gates' enables (-52.7 to -7.7).
* Worst path on the first global route: ``u_rx.lookup_valid`` (clock at
  403.0 ps, ungated leaf) through the drain pick and the bank's read
  address select to tag bank 4 ``raddr_in[4]``: the last cell, an
  AO21x1, drives 30.3 fF at 490 ps slew (202.1 ps); the register file's
  clock pin at 368.9 ps. Second: ``u_cplbuf.merge_valid`` to
  ``stage_data[405]``: a BUFx2 into 56.9 fF (316.5 ps slew) and a NAND2x1
  into 25.1 fF (312.8 ps slew). Both are slew misses on the guides that the
  placement estimate did not show; ``repair_design`` on the global route's
  parasitics is the next stage.
* Repair on the first global route 14:32 to 15:08 (8 threads),
  ``build/grt_repair/grt_repair.log``::

    after repair_design, scan_en 0: setup WNS -144.2 ps, TNS -62.28 ns, hold WNS -52.9 ps
    after setup repair, scan_en 0: setup WNS -71.2 ps, TNS -15.05 ns, hold WNS -52.9 ps
    hold buffers added: 1429
    legalized, scan_en 0 (guides of the old route): setup WNS -175.3 ps, TNS -20.05 ns, hold WNS 5.0 ps

  ``repair_design``: 320 slew violations, 1 capacitance, 219 long wires;
  628 buffers, 131 resized. Setup repair (1,699 s): 1,749 resized (1,098
  by Vt), 58 pin swaps, RSZ-0062. r5's same stage: -232.9 ps after
  ``repair_design``, -138.8 ps at about 560 iterations.
* Second global route 15:08 to 15:13, ``build/route/route.rpt``::

    global route overflow: 0 (adjustment 0.25)
    global route: setup WNS -186.3 ps, TNS -69.57 ns at SS (scan_en 0)

  Outside the route gate (30 ps): no detailed route.
* Worst path on the second global route (probe): ``u_ring.u_cfg_transfer.config_out[144]``
  (NE2 strip clock, 353.3 ps) to ``u_fdec.high[2][52]`` (gated branch,
  1,344.4 ps): a hold buffer ``hold20986`` (HB4xp67, 188.9 ps) on the
  config bit's net ahead of 26 levels of the aperture adder. The hold
  repair on the global route took the worst setup slack from -71.2 to
  -175.3 ps while TNS moved from -15.05 to -20.05 ns: a few setup-critical
  nets received delay cells. Failing endpoints by module: ``u_rx_buffer``
  1,451 (worst -91.3), ``u_tx`` 795 (-42.7), ``u_cplbuf`` 130 (-152.6),
  ``u_tagtab`` 114 (-102.5), ``u_fdec`` 63 (-186.3).
* Trial grtx (``/var/cache/okabena/grtx``, 4 threads): the same stage on
  r6's first global route with the hold repair ahead of the setup repair
  (a copy of ``flow/grt_repair.tcl`` with the two blocks swapped). After
  ``repair_design`` -144.2 ps; after hold repair (1,413 buffers) -175.4
  ps, TNS -65.33 ns, hold +5.0 ps; setup repair then reached -74.1 ps at
  500 iterations (still running at this record).
