Run signoff4: the whole sign-off run on final3, stopped before its end
=======================================================================

``signoff run signoff/okabena_flr.toml -j 12 --record --out build/signoff_final3``
on ``build/final`` of run final3 (run eco3's routed ECO, RTL a59baa2,
``runs/eco3_a59baa2.rst``), started 12:11 UTC on 2026-12-21.

How it ended
------------

* The machine's jobs were stopped while the run was on its timing audits;
  the run was killed with them, after ``corners`` had printed. ``routing``, ``goals``,
  ``levels``, ``record`` and the verdict did not print; ``runs/signoff.csv``
  was not written.
* The machine was then replaced: ``build/`` (a link to a folder under
  ``/var/cache``, not committed) came back empty, so the run's log, its
  ``report.json`` and the final3 database are gone. The figures below are
  those the run printed, as noted when they printed; no report file of this
  run is kept.

Printed
-------

* PASS: ``lock``, ``rebuilt``, ``design``, ``bench``, ``coverage``,
  ``size``, ``structure``, ``equiv``, ``mutants``, ``crossings``,
  ``gatesim``, ``placement``, ``grid``, ``drc``, ``power``,
  ``parasitics``, ``corners``. ``antenna``: N/A (the kit has no antenna
  rules).
* ``capacitance``: passes at every corner and mode (final2: 11 outputs
  over 92.16 fF). The ECO's per-load tie cells and load repair removed
  them.
* ``slew``: 386 pins over 0.32 ns at SS (worst 0.72 ns), 25 at TT, 7 at FF
  (final2: 1,666 at SS, worst 9.0 ns on the tie nets).
* Setup, ``func``: -165.6 ps at SS (800 endpoints, TNS -20.88 ns); TT and
  FF pass (final2: -777 / -477 / -295 ps).
* Worst setup path at SS: ``u_dpath.u_cplbuf.array_group`` to
  ``u_dpath.u_rx_buffer.out_data[350]``; a NAND2x1_R into 22 fF (355 ps
  slew) and an AO21x1_R into 30 fF (480 ps slew) on the read mux's select
  branches; the launch leaf ``clkbuf_leaf_134`` takes 117 ps, and the
  clock skew is 95 ps against the path.
* Hold, ``func``: -7 ps at TT (9 endpoints), -39 ps at FF (276 endpoints,
  the ``fakeregfile_64x64`` read addresses ``raddr_in``); SS passes.
* Hold, ``shift``: -49 ps at SS (3 endpoints), -28 ps at TT (13), -39 ps
  at FF (345).

Not printed, expected from final2
---------------------------------

* ``ir``, ``rtl`` and ``clocks`` ran on final2 (run signoff2,
  ``runs/signoff_final2.rst``) on the same grid, tree and synthesis as
  final3; final3 changed only the ECO's cells and the routes. Their rows in
  ``signoff/pending`` keep final2's figures.

What this run calls for
-----------------------

* The read mux's selects: ``array_group`` and ``from_array`` are one
  register each, and each drives 512 mux selects across both payload
  columns. The RTL now keeps one copy per 64-bit slice
  (``rtl/cplbuf.sv``), kept apart in synthesis by ``flow/synth.tcl``.
* Hold at FF on the register-file read addresses: the SRAM clock pins sit
  on the register tree (``flow/cts.tcl``), and the hold repair at FF runs
  on placement parasitics before routing and on the SPEF in the ECO.
