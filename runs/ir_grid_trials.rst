Static IR drop on VDD and VSS: grid trials (ir_grid, 2026-12-21)
=================================================================

Files of this run in the work tree (not committed): this record,
``scripts/ir_estimate.tcl``, and ``runs/ir_grid/``
(trial grids ``grid_base.tcl``, ``grid_t1.tcl`` to ``grid_t5.tcl``;
``rebuild.tcl``, ``run_trial.sh``, ``bumps_pitch.tcl``, ``summary.py``,
``local_tracks.py``; the recommended change as ``flow.diff``). Databases,
logs, voltage files and shape lists are in ``/var/cache/okabena/ir_grid``
(3.0 GB). ``flow.diff`` is not applied to ``flow/``.

Scope
-----

* Sign-off of record (run signoff2, final2): VDD 36.5 mV (5.21%) at
  ``u_dpath.u_hrt.u_low.u_macro``; VSS 30.8 mV (4.40%) at
  ``u_dpath.u_tagtab.g_bank[1].u_bank.u_macro``; limit 3% (21 mV).
* Goal: 2.5% (17.5 mV) or less on VDD and VSS at every pin, with the fewest
  M5, M6 and M7 signal tracks taken.
* Read: ``flow/pdn.tcl``, ``flow/supply_patch.tcl``, ``flow/bumps.tcl``,
  ``scripts/analog_ir.tcl``; the sign-off's ``ir/VDD.tcl``, ``ir/VSS.tcl``,
  logs, ``VDD/VSS.current.csv``, ``VDD/VSS.voltage.csv``;
  ``power/instances.tsv``, ``power/power.tcl``; the DRC deck of run
  signoff_final2 (rules V4 to V7, M5 to M9); the kit's tech LEF (via rules,
  cut classes, width tables) and the LEFs of ``fakeregfile_64x64`` and
  ``fakeram7_64x28``; OpenROAD PSM source (via cut count, pin nodes).
* Machine: every OpenROAD session single-threaded, one at a time, started
  only with 10 GB or more in the ``free`` column of ``free -g``, except one
  (09:43, a heat-map attempt, started at 9 GB free). No session ran from
  09:45 to 12:00: under 10 GB free while the 12-thread detailed route ran.
* Sessions: rebuild 40 s, 1.3 GB; estimate 3 min 7 s to 3 min 20 s,
  3.4 GB; all trials done by 12:46 UTC.

The estimate: ``scripts/ir_estimate.tcl``
-----------------------------------------

* Inputs by environment, as ``scripts/analog_ir.tcl``: ``IR_ODB``,
  ``IR_NET`` (VDD or VSS), ``IR_POWER_TABLE`` (``instances.tsv`` format,
  columns found by the header's ``instance`` and ``total_w``),
  ``IR_OUTPUT_DIR``, ``IR_POWER_TOML`` (default
  ``signoff/okabena_flr.power.toml``), ``IR_LIMITS``, ``IR_LIMIT_PCT``
  (default: ``ir_drop_pct`` of the limits).
* Resistances set on the technology's layers: M1 1.268, M2 0.832, M3 0.654,
  M4 0.487, M5 0.463, M6 0.38, M7-M9 0.401 ohm/sq; V1-V3 17.2, V4-V5 11.8,
  V6-V7 8.2, V8-V9 6.3 ohm per cut. No ``set_layer_rc``: PSM takes the
  database values only where the parasitics estimator has none.
* Power: each table instance with power above 0 W; macros with a pin on the
  net also draw ``macro_mw`` of their master from the limits, as the sign-off
  adds it: 0.1205 W from the table plus 0.0580 W = 0.1780 W, the sign-off's
  total.
* Feed points: each TOML point becomes a 1.6 um square pin box on M9, as the
  sign-off draws them; boxes live only in the session, the database is not
  written. A first version fed the net by a ``-vsrc`` file: VDD read 19.72
  instead of 17.16 mV at the worst standard cell and 28.23 instead of
  26.87 mV at tagtab bank 3 (points that miss the M9 nodes go to the nearest
  node); replaced.
* Output: worst drop (solver's worst node or worst pin, the larger), its
  place, worst standard cell, worst pin of each SRAM; ``IR ESTIMATE PASS``
  (exit 0), ``MISS`` (exit 1), ``FAIL`` on a bad input (exit 2).
* Check on ``/var/cache/okabena/build/final/okabena_flr.odb`` (md5 equal to
  the sign-off's ``layout/final.odb``):

  - VDD: 36.50 mV, 5.21% at ``u_hrt.u_low`` (73.315, 65.664); sign-off
    36.5 mV, 5.2146%, same pin.
  - VSS: 30.80 mV, 4.40%; worst pin 30.77 mV at ``u_tagtab.g_bank[1]``
    (24.34, 220.608); sign-off 30.8 mV, 4.3961%, same pin.
  - Worst standard cell: VDD 17.16 mV (``FILLER_1061_282``), VSS 21.66 mV,
    3.09% (``clkbuf_5_20_0_clock_trunk_net_0_regs``); sign-off voltage files
    17.16 and 21.66 mV.
  - All 18 SRAM pins on both nets within 0.02 mV of the sign-off's voltage
    files.

* Bad inputs: a power table with only its header: exit 2, ``has no
  instance with power (0 rows)``; feed points on layer ``M10``: exit 2,
  ``feed point layer M10 is not in the technology``.
* Not kept: per-layer drop maps through the IR heat map
  (``gui::dump_heatmap``): the heat map holds no data without the GUI
  (GUI-0072).

Where the drop builds up (base grid)
------------------------------------

* PSM counts a bar cut by its cut class: the grid's V5 (two 0.024 x 0.288 um
  bars) is 16 cuts, 0.74 ohm; its V4 ``VIA45_1_2_58_58`` is two square cuts,
  5.9 ohm; V6 ``via6_7_544_288_4_7_78_78`` 28 cuts, 0.29 ohm.
* PSM joins all supply pins of a macro at one node; its current enters each
  M4 bar at the bar's centre. The reported SRAM drop is that node's.
* VSS, tagtab bank 1 (30.8 mV), sign-off segment currents times resistance
  along the largest-current path, about 29 mV in all:

  - M4 bar, centre to M5 strap (0.64 um): 0.89 mA, 2.9 mV
  - V4, two cuts: 0.89 mA, 5.3 mV
  - M5 0.12 um strap to the M6 crossing: 1.6 mA, 2.5 mV
  - V5: 2.8 mA, 2.0 mV
  - M6 0.288 um, 0.78 um to the M7 strap at x = 25.76 um: 4.0 mA, 4.1 mV
  - V6: 5.2 mA, 1.5 mV
  - M7 to the M8 crossing: 3.5 mA, 2.1 mV
  - M8 to M9: about 1.8 mV
  - M9 (1.6 um) to the bump's feed point, 6.6 um: 3.9 mA, 6.8 mV

* Register files draw 7.43 mW each (5.43 mW Liberty, 2.0 mW ``macro_mw``):
  32 W/mm2; the two ``fakeram7_64x28`` 3.78 mW each: 43 W/mm2; the block
  3.1 W/mm2.
* ``u_hrt`` on VDD: all current of both RAMs through the one M6 VDD strap on
  their seam (the patch's vias); 6.3 mA through one V6 at x = 74.36 um.
* Deck limits used: V4 and V5 must be as wide as the metal above them
  (V4.M5.AUX.2, V5.M6.AUX.2), so V5 is one bar row; M5 widths are odd
  multiples of 0.024 um (0.12, 0.216, ...); V6 spacing 45 nm (cut pitch
  0.078 um); M8 and M9 at most 2.0 um wide, 1.0 um spacing beside edges of
  1 um or longer.
* No V5 cut-pitch trial ran: V5 is one row of bars, and at a 0.078 um pitch
  a 0.12 um strap holds one bar instead of two (bar 0.024 um, enclosure
  0.019 um each side, by the via rule's geometry).

Trials
------

* Method: ``runs/ir_grid/rebuild.tcl`` reads the final database, deletes
  all VDD and VSS special wiring, builds a trial grid (VDD/VSS part of
  ``flow/pdn.tcl``, changed), writes a copy. VDDA and VSSA kept. Signal
  wires stay where they are and are not looked at: new straps may short
  them; the solver sees only supply shapes, so these copies serve the
  estimate only.
* Rebuild check: ``grid_base.tcl`` (the current grid) plus
  ``flow/supply_patch.tcl`` gives the final database's 132,777 VDD and VSS
  boxes exactly (sorted lists equal); its IR figures are the base's.
* Feed points: trials that move M9 get theirs from ``flow/bumps.tcl`` on the
  trial database at the committed pitch, 40 um (``bumps_pitch.tcl``: the
  script with the pitch forced; on a routed database its own estimate
  counts fillers as logic and rejects every pitch). On the base grid it
  writes the committed TOML exactly.
* Cost: % of each layer's tracks over the core (M5 4010, M6 4510, M7 3007
  tracks) that a minimum wire cannot use beside a supply box (spacing
  0.072 um to wide wires); base M5 11.19%, M6 8.21%, M7 12.49%.
* Judged on VDD and VSS by ``scripts/ir_estimate.tcl`` with the sign-off's
  power table; bound 2.5%. Five trials, each on both nets.

.. list-table:: Worst drop (mV) and tracks taken (% of the core's)
   :header-rows: 1

   * - Trial
     - VDD
     - VSS
     - hrt VDD
     - tagtab VDD
     - tagtab VSS
     - cell VDD / VSS
     - M5
     - M6
     - M7
   * - base
     - 36.50
     - 30.80
     - 36.50
     - 30.54
     - 30.77
     - 17.16 / 21.66
     - 11.19
     - 8.21
     - 12.49
   * - t1
     - 17.90
     - 14.60
     - 17.88
     - 16.71
     - 10.72
     - 16.16 / 13.47
     - 11.38
     - 8.36
     - 12.60
   * - t2
     - 16.71
     - 13.50
     - 12.56
     - 16.71
     - 10.72
     - 16.16 / 13.47
     - 11.38
     - 8.41
     - 12.60
   * - t3
     - 20.02
     - 19.22
     - 16.59
     - 20.02
     - 14.09
     - 16.34 / 19.22
     - 11.38
     - 8.41
     - 12.51
   * - t4
     - 18.50
     - 16.83
     - 12.56
     - 18.49
     - 16.83
     - 15.79 / 14.10
     - 11.38
     - 8.17
     - 12.60
   * - t5
     - 18.32
     - 14.05
     - 15.28
     - 18.32
     - 12.36
     - 16.19 / 14.05
     - 11.17
     - 8.41
     - 12.60

* t1, all changes that take few tracks at once: M8 and M9 2.0 um at 6.0 um
  (from 1.6 at 8.0; 243 VDD and 264 VSS feed points, from 186 and 183, same
  40 um bumps); one macro grid for register files and ``fakeram7_64x28``:
  M5 0.216 um (V4 two bars of 8 cuts, 16 from 2; V5 four bars, 32 from 16), M6
  0.288 um at 3.0 um joined to the core's M7 (V6 at 0.078 um); no supply
  patch. VDD 17.90 mV (2.56%) MISS at ``u_hrt.u_high``: pdngen drops the M6
  straps where the two RAMs' halos overlap, leaving one M6 VDD strap per
  RAM, fed from the one M7 VDD strap over them (x = 74.36 um). VSS 14.60 mV
  (2.09%).
* t2, t1 with the RAMs on their own grid, M6 at 1.5 um (2 and 3 VDD straps):
  VDD 16.71 mV (2.39%) at tagtab bank 3 (24.34, 276.672), ``u_hrt`` 12.56 mV;
  VSS 13.50 mV (1.93%), worst pin a clock buffer at (17.442, 221.4) west of
  the tag table. PASS.
* t3, t2 with M8 and M9 as now (committed feed points): VDD 20.02 mV (2.86%)
  at tagtab bank 3; VSS 19.22 mV (2.75%) at a filler west of the tag table
  (16.794, 242.46). MISS: the SRAM grids alone do not reach 2.5%.
* t4, t2 with the register files' M6 at 5.4 um: VDD 18.50 mV (2.64%) at
  tagtab bank 3; VSS 16.83 mV (2.40%) at bank 5. MISS. M6 8.17%, below the
  base: the macro grid's M6 straps end at the last M5 strap, the core's
  crossed the whole tag table.
* t5, t2 with the SRAMs' M5 at 0.12 um: VDD 18.32 mV (2.62%) at tagtab
  bank 3; VSS 14.05 mV (2.01%). MISS.
* Over the tag table (x 18.16-38.93 um, y 176.66-290.79 um), t2 takes M5
  18.3% (base 13.7%), M6 13.9% (8.5%), M7 13.5% (13.1%) of the tracks; over
  the RAMs (x 64.0-82.63 um, y 54.45-70.54 um) M5 12.7% (12.6%), M6 20.9%
  (8.3%), M7 11.3% (11.3%) (``local_tracks.py``).
* t2 over the core against the base: M5 +0.19 points (+2.2 track-mm),
  M6 +0.20 (+1.7 track-mm), M7 +0.11 (+1.0 track-mm: the core's M7 straps
  end at other M8 crossings, e.g. VDD 6.16-290.16 um, was 7.36-289.02 um).
  M8 and M9 carry no signal tracks.
* Bump pitch 35 or 30 um: not run; the grid alone reaches 2.5% (t2).

Recommendation: t2, as ``runs/ir_grid/flow.diff``
-------------------------------------------------

* ``flow/pdn.tcl``: core M8 and M9 2.0 um wide, 1.0 um apart, 6.0 um pitch;
  grid ``sram`` keeps ``fakeram_256x128`` only; new grid ``sram_tag``
  (``fakeregfile_64x64``): M5 0.216 um at 2.16 um, M6 0.288 um at 3.0 um,
  connects M4-M5, M5-M6, M6-M7 (cut pitch 0.078 um); new grid ``sram_hrt``
  (``fakeram7_64x28``): the same with M6 at 1.5 um.
* ``flow/supply_patch.tcl``: leaves an M5 VDD strap that already crosses an
  M6 VDD strap; finds the M5-M6 via by the strap's width. On the t2 grid it
  adds nothing (14 straps already joined); on the current grid it gives the
  final database's boxes exactly.
* ``flow/bumps.tcl``: unchanged (40 um pitch kept). The bump map
  ``signoff/okabena_flr.power.toml`` must be written again by ``make bumps``
  on the new floorplan (M9 moves): 243 VDD and 264 VSS feed points.
* Why: the only trial within 2.5% on both nets: VDD 16.71 mV (2.39%),
  VSS 13.50 mV (1.93%); cost M5 +0.19, M6 +0.20, M7 +0.11 points of the
  core's tracks. Each part is needed: without the M8/M9 change 2.86%
  (t3); register-file M6 at 5.4 um 2.64% (t4); SRAM M5 at 0.12 um 2.62%
  (t5); RAM M6 at 3.0 um 2.56% (t1).
* Margin: 0.79 mV on VDD at tagtab bank 3; worst VDD standard cell 16.16 mV
  (2.31%) in the northwest corner (17.442, 288.63), 36 um north of the last
  VDD bump row.
* ``flow.diff`` applies cleanly to the work tree (``git apply --check``);
  rebuilt from the patched ``flow/pdn.tcl`` and ``flow/supply_patch.tcl``,
  the grid equals t2's box for box.

Not done
--------

* No sign-off, DRC, routing or timing on the new grid; the grid change
  enters at the floorplan, so every stage after it runs again.
* Untested cheaper mixes (trial budget used): 0.216 um M5 for VDD only
  (``-nets``), register-file M6 between 3.0 and 5.4 um, VSS M6 sparser than
  VDD M6.
* No EM check; the sign-off's largest segment currents were 7.6 mA (VDD)
  and 8.7 mA (VSS) on M9 next to feed points.
* ``doc/floorplan.rst`` (grid table, supply-patch note) not updated.
