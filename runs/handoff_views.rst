Run handoff_views: abstract LEF and Liberty models of final2 (route1, a59baa2)
==============================================================================

Hand-off views of ``build/final`` (run final2, written 06:43 UTC) and its
SPEF, working tree at 90d6f13. Rules in ``flow/views.mk``, sessions in
``scripts/handoff_views.tcl``, check in ``scripts/check_views.py``.

Commands
--------

* Each view alone, one OpenROAD session at a time, 1 thread, ``free -g``
  read before each (first run: 30 GB free before SS, 24 before LEF, 22
  before TT, 18 before FF)::

    make -o build/final/okabena_flr.odb -o build/final/okabena_flr.gds build/views/okabena_flr_ss.lib
    make -o build/final/okabena_flr.odb -o build/final/okabena_flr.gds build/views/okabena_flr.lef
    make -o build/final/okabena_flr.odb -o build/final/okabena_flr.gds build/views/okabena_flr_tt.lib
    make -o build/final/okabena_flr.odb -o build/final/okabena_flr.gds build/views/okabena_flr_ff.lib
    make -o build/final/okabena_flr.odb -o build/final/okabena_flr.gds views
    make -o build/final/okabena_flr.odb -o build/final/okabena_flr.gds views-check

* ``-o`` keeps the final database as it is: ``flow/cts.tcl`` (20:29) is
  newer than ``build/cts/okabena_flr.odb`` (19:58), so a plain ``make
  views`` would run the tree, repair, route and final stages again.
* ``make views`` builds the Makefile's whole ``VIEWS`` list: the LEF and
  three Liberty files, plus copies of the final GDS, netlist and SPEF and of
  ``constraints/func.sdc`` as ``okabena_flr.sdc``.
* Liberty per corner: SS and FF as ``route_ss_libs`` and ``route_ff_libs``
  of ``flow/route.mk``; TT the same cells' ``_TT_`` files, the three SRAM
  views and ``views/flr_pll_tt.lib``.
* Model SDC: ``constraints/func.sdc`` less its ``set_driving_cell`` line,
  written at run time to ``build/views/work/okabena_flr_<corner>_model.sdc``
  and read after ``set ::clock_tree_built 1``; ``SIGNOFF_MODE`` unset, so
  ``scan_en`` is free.

Sessions (``/usr/bin/time -v``, ``build/views/*.time``)
-------------------------------------------------------

* First run (09:14-09:28 UTC):

  * SS: 4 min 44 s, peak RSS 2.56 GB (constraints read after 171 s).
  * LEF: 31 s, peak RSS 1.30 GB.
  * TT: 4 min 11 s, peak RSS 2.59 GB.
  * FF: 4 min 18 s, peak RSS 2.61 GB.
  * ``views-check`` (OpenROAD Python, reads the database): 8 s, peak RSS
    0.77 GB.

* Second run, after a comment-only edit of ``scripts/handoff_views.tcl``:
  SS 3 min 51 s, 2.56 GB; LEF 31 s, 1.30 GB; TT 5 min 56 s, 2.59 GB. The
  three outputs are byte-identical to the first run's.
* FF not run again: 2 GB free before it (limit 8 GB), 0 GB after 35
  minutes of waiting. ``okabena_flr_ff.lib`` is the first run's and is
  older than the script; the next ``make views`` writes it again.

Files (``build/views/``)
------------------------

* ``okabena_flr.lef``: 7,899,350 bytes; macro ``okabena_flr``, CLASS BLOCK,
  SIZE 196.776 x 292.95 um; 2,831 pins: 2,827 signal, VDD, VSS, VDDA, VSSA;
  OBS over the whole die on M1-M9 and the six Vt layers
  (``-bloat_occupied_layers``).
* ``okabena_flr_ss.lib``: 345,691 bytes, 0.63 V, 100 C.
* ``okabena_flr_tt.lib``: 345,616 bytes, 0.70 V, 25 C.
* ``okabena_flr_ff.lib``: 345,405 bytes, 0.77 V, 0 C.
* Each Liberty: cell ``okabena_flr``, 2,827 pins (1,409 inputs, 1,418
  outputs), 170 timing groups.
* Copies: ``okabena_flr.gds`` 225,464,552 bytes, ``okabena_flr.v``
  43,842,165, ``okabena_flr.spef`` 256,466,993, ``okabena_flr.sdc`` 6,012.

Check (``make views-check``)
----------------------------

::

    check_views: build/final/okabena_flr.v: 2827 signal ports, 1409 inputs, 1418 outputs
    clocked inputs: 1404 (not clocked: ref_clk ring_clk rst_n test_clk test_mode)
    build/views/okabena_flr.lef: 2827 signal pins, supply pins VDD VDDA VSS VSSA: ok
    build/views/okabena_flr.lef: SIZE 196.776 x 292.95 um = die of build/final/okabena_flr.odb: ok
    build/views/okabena_flr_ss.lib: 2827 pins, directions ok
    build/views/okabena_flr_ss.lib: 1350 of 1404 clocked inputs have no setup or hold arc: iso_event_function[7:0] (8), iso_event_kind, iso_event_valid, pcie_rx_data[511:0] (512), pcie_rx_eop, pcie_rx_hdr[127:0] (128), and 16 more FAIL
    build/views/okabena_flr_ss.lib: 55 of 1418 outputs have a clock-to-output arc
    build/views/okabena_flr_tt.lib: 2827 pins, directions ok
    build/views/okabena_flr_tt.lib: 1350 of 1404 clocked inputs have no setup or hold arc: iso_event_function[7:0] (8), iso_event_kind, iso_event_valid, pcie_rx_data[511:0] (512), pcie_rx_eop, pcie_rx_hdr[127:0] (128), and 16 more FAIL
    build/views/okabena_flr_tt.lib: 55 of 1418 outputs have a clock-to-output arc
    build/views/okabena_flr_ff.lib: 2827 pins, directions ok
    build/views/okabena_flr_ff.lib: 1350 of 1404 clocked inputs have no setup or hold arc: iso_event_function[7:0] (8), iso_event_kind, iso_event_valid, pcie_rx_data[511:0] (512), pcie_rx_eop, pcie_rx_hdr[127:0] (128), and 16 more FAIL
    build/views/okabena_flr_ff.lib: 55 of 1418 outputs have a clock-to-output arc
    VIEWS CHECK FAIL

* Pins, directions and size: pass on the LEF and on all three Liberty files.
* Arcs: fail at every corner. Arcs exist only to ``ring_clk``: setup and
  hold on the 51 ``ring_in_*`` bits, ``rst_n``, ``scan_en``,
  ``scan_in[10]``, ``scan_in[13]``; clock-to-output on the 51
  ``ring_out_*`` bits, ``scan_out[10]``, ``scan_out[13]``.
* No arc on the core-clock ports: all ``pcie_*``, ``qe_*``, ``iso_*``
  inputs and outputs and 14 of 16 scan chains (1,350 inputs, 1,363
  outputs).
* Cause: ``core_clk`` is created on ``u_pll/CLKOUT``, the PLL's Liberty
  has no ``REFCLK`` to ``CLKOUT`` arc, and ``write_timing_model`` makes
  arcs only to clocks whose source is a port of the block (OpenSTA
  ``MakeTimingModel``).
* ``clk_out_w`` and ``clk_out_e`` carry a rising-edge and a falling-edge arc
  related to themselves (generated clocks on output ports), with negative
  delays down to -497 ps at SS: not usable arcs.

Check on a bad input
--------------------

* ``/tmp/views_check_bad/okabena_flr_ss.lib``: a copy of the SS model
  without its ``pin("ring_out_valid")`` group (24 lines). Command::

    VIEWS_CHECK_ODB=build/final/okabena_flr.odb VIEWS_CHECK_NETLIST=build/final/okabena_flr.v \
    VIEWS_CHECK_LEF=build/views/okabena_flr.lef VIEWS_CHECK_LIBERTY=/tmp/views_check_bad/okabena_flr_ss.lib \
    VIEWS_CHECK_UNCLOCKED="ref_clk ring_clk test_clk rst_n test_mode" \
    openroad -python -no_splash -exit scripts/check_views.py

* Result: exit 1, with one FAIL line that the real file does not give, and
  54 in place of 55 outputs with a clock-to-output arc::

    /tmp/views_check_bad/okabena_flr_ss.lib: 1 netlist ports without a pin: ring_out_valid FAIL

Sample arc: ``ring_clk`` to ``ring_out_valid``, rising edge
-----------------------------------------------------------

* SS: cell_rise 424.7 ps at 5.76 fF, 434.9 ps at 11.52 fF; cell_fall
  426.6 ps at 5.76 fF.
* TT: cell_rise 309.9 ps at 5.76 fF, 316.3 ps at 11.52 fF.
* FF: cell_rise 247.2 ps at 5.76 fF, 251.7 ps at 11.52 fF; cell_fall
  247.4 ps at 5.76 fF.
* The arcs include the ``ring_clk`` tree: max_clock_tree_path rise 304.7
  ps at SS, 226.7 ps at TT, 186.2 ps at FF.

Not done
--------

* No model of the core-clock interfaces; ``make views-check`` fails until
  one exists.
* FF model not written again after the comment-only edit (memory).
* ``okabena_flr.sdc`` is ``constraints/func.sdc`` as it is: it sources
  ``/opt/signoff/sdc.tcl`` and reads ``::clock_tree_built``.
* ``doc/integration.rst`` and ``README.md`` still say that the views are
  not built.

Run handoff_views2: model clock for the core interface, r4 final database
=========================================================================

Hand-off views of ``build/final`` of run r4 (written 21:50 UTC on
2026-12-21; ``runs/signoff_r4.rst``) and its SPEF, working tree at
efb909d with the changes below (HEAD 2d5dd93 by the end; neither commit
changes ``constraints/``, ``flow/``, ``scripts/`` or ``views/``). Views written to
``/var/cache/okabena/views_work/views``; nothing written under ``build/``.

Model clock
-----------

* ``core_clk`` starts at ``u_pll/CLKOUT``; the PLL's Liberty has no
  ``REFCLK`` to ``CLKOUT`` arc, and ``write_timing_model`` writes arcs only
  to clocks with a port among their sources.
* The models carry ``core_clk`` on the ``ref_clk`` pin as an ideal PLL:
  period 1,000 ps, edge at ``ref_clk`` = ``core_clk`` edge at
  ``u_pll/CLKOUT`` (0 ps insertion, 0 phase, x10 of the 10,000 ps
  ``ref_clk``).
* Core interface (``pcie_*``, ``qe_*``, ``iso_*``) and the scan ports on
  ``core_clk``: setup and hold arcs and clock-to-output arcs related to
  ``ref_clk``, counted from the ``core_clk`` edge at ``u_pll/CLKOUT``.
* Ring interface (``ring_*``): arcs related to ``ring_clk`` as before.
* ``clk_out_w`` and ``clk_out_e``: one combinational, positive-unate arc
  each from ``ref_clk``, a table over the load: the ``core_clk`` tree from
  ``u_pll/CLKOUT`` to the port. A parent's clock on ``ref_clk`` reaches
  the exports through it, so a register in the parent clocked from
  ``clk_out_w`` or ``clk_out_e`` sees the block's real export latency.
* Export arcs at 6 fF (the ``set_load`` of ``constraints/func.sdc``), no
  derates; beside them the ``clk_out_w`` / ``clk_out_e`` latency of the
  clock report of run r4 (``runs/signoff_r4.rst``):

  +--------+---------------------------+---------------------------+----------------+
  | corner | clk_out_w rise / fall, ps | clk_out_e rise / fall, ps | clock report   |
  +========+===========================+===========================+================+
  | SS     | 149.9 / 161.8             | 132.9 / 141.1             | 147.1 / 130.2  |
  +--------+---------------------------+---------------------------+----------------+
  | TT     | 113.1 / 118.7             | 102.8 / 109.8             | 111.1 / 100.9  |
  +--------+---------------------------+---------------------------+----------------+
  | FF     | 92.8 / 95.5               | 86.5 / 92.5               | 91.3 / 85.1    |
  +--------+---------------------------+---------------------------+----------------+

* Relation at each corner: ``clk_out_w`` edge = model clock edge at
  ``ref_clk`` + the ``clk_out_w`` arc; ``clk_out_e`` likewise;
  ``core_clk`` at ``u_pll/CLKOUT`` = model clock edge at ``ref_clk``.
  Skew ``clk_out_w`` to ``clk_out_e`` (rise): +17.0 ps SS, +10.3 ps TT,
  +6.3 ps FF.
* Register latency from ``u_pll/CLKOUT`` (``min_clock_tree_path`` and
  ``max_clock_tree_path`` on ``ref_clk``, fall edge): SS 283.6 to 429.6
  ps, TT 222.7 to 365.2 ps, FF 191.2 to 329.2 ps.
* Not modelled: the real phase from ``REFCLK`` to ``CLKOUT`` and the
  100 MHz ``ref_clk`` itself. Paths between a parent's ``ref_clk`` domain
  and the core interface are crossings, not timed by these views.
* Parent use: ``create_clock -name core_clk -period 1000`` on the block's
  ``ref_clk`` pin, propagated. A clock created on the pin replaces the
  parent's 10,000 ps ``ref_clk`` there (OpenSTA, 7-cell check below).

Model session (``scripts/handoff_views.tcl``, lib step)
-------------------------------------------------------

* Model SDC as before: ``constraints/func.sdc`` less ``set_driving_cell``,
  read after ``set ::clock_tree_built 1``; ``SIGNOFF_MODE`` unset.
* Then, in the session only: ``clk_out_w`` and ``clk_out_e`` generated
  clocks deleted; ``ref_clk`` clock (10,000 ps) deleted, since on the same
  port it would give a second set of arcs; ``core_clk`` defined again by
  name on ``u_pll/CLKOUT`` and the ``ref_clk`` port (the clock object
  stays, so exceptions and port delays that name it stay valid);
  ``set_disable_timing`` on the ``ref_clk`` port, so that ``REFCLK`` does
  not count as a ``core_clk`` sink (SS ``min_clock_tree_path`` 30.8 ps
  without it, 283.6 ps with it; TT unchanged).
* ``write_timing_model`` writes ``work/okabena_flr_<corner>_raw.lib``; the
  script then replaces the ``rising_edge`` and ``falling_edge`` arcs of
  the two export ports with one combinational arc each (``cell_rise`` and
  ``rise_transition`` of the first, ``cell_fall`` and ``fall_transition``
  of the second) and copies every other line unchanged.
* Arcs related to an output pin are no use: OpenSTA drops them when it
  reads the Liberty (warning STA-1212). A first trial related the core
  interface to ``clk_out_w`` and ``clk_out_e`` and a scratch parent timed
  none of its paths; the check now fails such arcs.

Check (``scripts/check_views.py``, ``flow/views.mk``)
-----------------------------------------------------

* Every clocked input: a setup or recovery arc and a hold or removal arc
  (before: either one).
* Every output other than the exports: a clock-to-output arc (before:
  counted, not judged). Outputs driven by a tie cell through buffers or
  inverters only are found in the database and left out: 4
  (``iso_done_function[7:6]``, ``iso_release_function[7:6]``, TIELO
  through a BUFx2).
* Every export (``VIEWS_EXPORTS``): a combinational arc from the model
  clock (``VIEWS_MODEL_CLOCK = ref_clk``).
* ``VIEWS_RELATED``: ``pcie_*``, ``qe_*``, ``iso_*`` arcs related to
  ``ref_clk``, ``ring_*`` arcs to ``ring_clk``; scan ports to any clock.
* Every arc related to an input of the cell, never to its own pin.
* ``VIEWS_FINAL`` may be set apart from ``VIEWS_BUILD`` (was fixed to
  ``$(VIEWS_BUILD)/final``).

Commands
--------

* One OpenROAD session at a time, 1 thread (``set_thread_count 1``),
  ``free -g`` read before each view (41 GB available before each)::

    M="-o build/final/okabena_flr.odb -o build/final/okabena_flr.spef -o build/final/okabena_flr.v \
       -o build/final/okabena_flr.gds VIEWS_BUILD=/var/cache/okabena/views_work VIEWS_FINAL=build/final"
    make $M /var/cache/okabena/views_work/views/okabena_flr.lef
    make $M /var/cache/okabena/views_work/views/okabena_flr_ss.lib
    make $M /var/cache/okabena/views_work/views/okabena_flr_tt.lib
    make $M /var/cache/okabena/views_work/views/okabena_flr_ff.lib
    make $M views-check

* TT written twice: the first TT session (04:28 UTC) ran the script
  before the ``set_disable_timing`` line and finished after the edit, so
  make took it as current; it was moved aside and written again. The two
  TT files are identical.

Sessions (``/usr/bin/time -v``, ``views/*.time``)
-------------------------------------------------

* LEF: 0:26, peak RSS 1.28 GB.
* SS: 4:55, peak RSS 2.57 GB (constraints read after 165 s, raw model
  after 293 s).
* TT: 4:59, 2.58 GB (158 s, 297 s).
* FF: 4:59, 2.57 GB (173 s, 297 s).
* ``views-check``: 8 s, peak RSS 0.78 GB.

Files (``/var/cache/okabena/views_work/views``)
-----------------------------------------------

* ``okabena_flr.lef``: 8,065,797 bytes, SIZE 196.884 x 293.22 um, 2,827
  signal pins, VDD, VSS, VDDA, VSSA.
* ``okabena_flr_ss.lib`` 2,379,456 bytes (0.63 V, 100 C);
  ``okabena_flr_tt.lib`` 2,378,730 (0.70 V, 25 C); ``okabena_flr_ff.lib``
  2,375,228 (0.77 V, 0 C).
* Each Liberty: 2,827 pins (1,409 inputs, 1,418 outputs), 4,230 timing
  groups (170 before): 4,064 related to ``ref_clk``, 162 to
  ``ring_clk``, 4 clock tree paths.

Check (``make views-check``)
----------------------------

::

    check_views: build/final/okabena_flr.v: 2827 signal ports, 1409 inputs, 1418 outputs
    clocked inputs: 1404 (not clocked: ref_clk ring_clk rst_n test_clk test_mode)
    outputs other than the exports: 1416 (exports: clk_out_e clk_out_w)
    constant outputs (a tie cell through buffers): 4: iso_done_function[7:6] (2), iso_release_function[7:6] (2)
    clocked outputs judged: 1412
    .../views/okabena_flr.lef: 2827 signal pins, supply pins VDD VDDA VSS VSSA: ok
    .../views/okabena_flr.lef: SIZE 196.884 x 293.22 um = die of build/final/okabena_flr.odb: ok
    .../views/okabena_flr_ss.lib: 2827 pins, directions ok
    .../views/okabena_flr_ss.lib: every arc is related to an input of the cell: ok
    .../views/okabena_flr_ss.lib: each of 1404 clocked inputs has a setup or recovery arc to the clock: ok
    .../views/okabena_flr_ss.lib: each of 1404 clocked inputs has a hold or removal arc to the clock: ok
    .../views/okabena_flr_ss.lib: each of 1412 clocked outputs has a clock-to-output arc from the clock: ok
    .../views/okabena_flr_ss.lib: each of 2 exports has a combinational arc from ref_clk: ok
    (the same six lines for okabena_flr_tt.lib and okabena_flr_ff.lib)
    VIEWS CHECK PASS

* Exit 0.

Check on bad inputs
-------------------

* Scratch copies in ``/var/cache/okabena/views_work/bad``, checked with the
  variables of ``flow/views.mk`` and the new LEF:

  * ``okabena_flr_ss.lib`` less the ``setup_rising`` group of
    ``pcie_rx_data[0]`` (10 lines): exit 1, ``1 of 1404 clocked inputs
    have no setup or recovery arc to the clock: pcie_rx_data[0:0] (1)
    FAIL``.
  * ``okabena_flr_ff.lib`` less ``pin("qe_tx_valid")`` (24 lines): exit 1,
    ``1 netlist ports without a pin: qe_tx_valid FAIL`` and no setup and
    no hold arc on ``qe_tx_valid``.

* The final2 models of ``build/views`` (no core arcs, export arcs related
  to themselves): exit 1 on the FF model with 1,350 inputs without setup,
  1,350 without hold, 1,359 of 1,412 outputs without a clock-to-output
  arc, both exports without a ``ref_clk`` arc, and 4 arcs related to their
  own pin.

Figures
-------

* Worst arc of each interface; setup and hold are scalars, clock to
  output is read at the ``set_load`` of ``constraints/func.sdc`` (pcie 4
  fF, qe 10, iso 6, ring 8).
* All core figures count from the model clock edge at ``ref_clk``
  (``core_clk`` at ``u_pll/CLKOUT``); subtract the export arc for a figure
  against ``clk_out_w`` or ``clk_out_e``.

  +-----------------------------+--------+--------+--------+
  | worst arc, ps               | SS     | TT     | FF     |
  +=============================+========+========+========+
  | pcie setup                  | 271.4  | 161.1  | 124.5  |
  +-----------------------------+--------+--------+--------+
  | pcie hold                   | 240.8  | 207.1  | 193.7  |
  +-----------------------------+--------+--------+--------+
  | pcie clock to output        | 831.2  | 631.9  | 515.7  |
  +-----------------------------+--------+--------+--------+
  | qe setup                    | 155.1  | 114.1  | 95.1   |
  +-----------------------------+--------+--------+--------+
  | qe hold                     | 239.2  | 206.8  | 193.6  |
  +-----------------------------+--------+--------+--------+
  | qe clock to output          | 762.0  | 573.9  | 467.0  |
  +-----------------------------+--------+--------+--------+
  | iso setup                   | -69.7  | -97.9  | -115.0 |
  +-----------------------------+--------+--------+--------+
  | iso hold                    | 227.8  | 187.2  | 172.8  |
  +-----------------------------+--------+--------+--------+
  | iso clock to output         | 592.0  | 447.8  | 370.3  |
  +-----------------------------+--------+--------+--------+
  | ring setup (ring_clk)       | 736.9  | 495.9  | 347.9  |
  +-----------------------------+--------+--------+--------+
  | ring clock to output        | 603.1  | 430.9  | 337.9  |
  +-----------------------------+--------+--------+--------+
  | scan_en setup (ref_clk)     | 3666.6 | 3018.6 | 2623.8 |
  +-----------------------------+--------+--------+--------+

* Worst pins at SS: pcie setup ``pcie_rx_hdr[31]``, pcie clock to output
  ``pcie_rx_ready``, qe clock to output ``qe_rx_function[0]``.

Scratch parent (OpenSTA, ``/var/cache/okabena/views_work/parent``)
------------------------------------------------------------------

* A parent netlist with the block, one BUFx4 on each export and two
  DFFHQNx1 pairs: ``clk_out_w`` clocks a register into ``pcie_rx_valid``
  and one from ``pcie_tx_valid``; ``clk_out_e`` the same for
  ``qe_tx_valid`` and ``qe_rx_valid``. ``create_clock -period 1000`` on
  ``ref_clk``, propagated, no wire parasitics, no derates.
* Each model read with 0 warnings; every pair timed; the launch clock
  reaches the parent registers through the export arc (SS: 147.4 ps to
  ``u_flr/clk_out_w`` at the BUFx4's load).
* Slack, ps (setup / hold):

  +--------------------------+-----------------+-----------------+-----------------+
  | endpoint                 | SS              | TT              | FF              |
  +==========================+=================+=================+=================+
  | ``u_flr/pcie_rx_valid``  | 784.3 / 117.4   | 883.5 / 48.5    | 941.1 / 4.9     |
  +--------------------------+-----------------+-----------------+-----------------+
  | from ``pcie_tx_valid``   | 561.7 / 394.3   | 667.9 / 312.6   | 723.0 / 262.8   |
  +--------------------------+-----------------+-----------------+-----------------+
  | ``u_flr/qe_tx_valid``    | 909.9 / 33.6    | 963.6 / -5.7    | 995.0 / -28.8   |
  +--------------------------+-----------------+-----------------+-----------------+
  | from ``qe_rx_valid``     | 601.5 / 360.5   | 694.5 / 284.0   | 745.8 / 237.6   |
  +--------------------------+-----------------+-----------------+-----------------+

* Hold into the block: the exports lead the block's registers (FF:
  ``clk_out_e`` 86.5 ps, registers 191.2 to 329.2 ps), so a neighbour
  clocked through one buffer from ``clk_out_e`` misses hold on
  ``qe_tx_valid`` by 28.8 ps at FF. A parent's tree from the exports, or
  delay on its paths into the block, has to cover it.

Mechanism check on a 7-cell netlist (``/var/cache/okabena/views_work/mini``)
----------------------------------------------------------------------------

* The PLL view, a BUFx4 tree to two registers and both exports, a ring
  register; SS cells; the same model steps; the block read flat and as its
  model in one parent.
* Model against flat, slack: setup into the block 8.2 ps optimistic, hold
  into the block 6.4 to 6.8 ps pessimistic; setup out of the block 0.5 to
  1.0 ps optimistic, hold out of the block 3.7 ps optimistic.
* Cause of the input error: the model's input slew is 0 ps (no driving
  cell in the model SDC); the flat parent drove the input with 24.8 ps,
  which slowed the block's input buffer by 8.0 ps.
* Parent with its own 10,000 ps clock on ``ref_clk`` and the 1,000 ps
  model clock created on the block's ``ref_clk`` pin: only the model
  clock reaches the block's arcs and the exports (one path group,
  ``core_clk``).

Not done
--------

* ``make views`` not run: the copies (GDS, netlist, SPEF, SDC) are not
  changed by this work.
* No test-mode model: ``scan_en`` is free in the model session (as in
  the flow), and its arcs are the functional ones.
* No flat run of the full design against its model; the accuracy figures
  above are from the 7-cell check and the clock report.
* ``scan_en`` setup arc of 3,666.6 ps at SS (2,623.8 ps at FF) against a
  1,000 ps period: cause not traced. A scratch session with
  ``report_checks -from scan_en`` on the SS model SDC ran 22 min of CPU
  without output and was stopped. A parent reading these views sees a
  setup miss on ``scan_en`` unless it holds it at 0 in functional mode, as
  sign-off does (``SIGNOFF_MODE``).
* Input slew in the models is 0 ps (no driving cell in the model SDC):
  setup into the block is optimistic by the slew's effect on the first
  stage (8.0 ps for 24.8 ps of slew on a BUFx2 in the 7-cell check).
* ``rst_n``: its ``set_max_delay`` bound is not in the models (a setup arc
  only, from the recovery checks); it stays out of the check's clocked
  inputs.
* Clock-to-output arcs carry the late path only, and the models carry no
  derates (``write_timing_model`` sets them aside): a parent's hold check
  out of the block uses the late value at each corner (3.7 ps optimistic
  in the 7-cell check).
