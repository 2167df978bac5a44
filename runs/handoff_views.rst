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
