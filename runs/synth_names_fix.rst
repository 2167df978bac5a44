Synthesis with memories mapped before ``synth``: register names
===============================================================

The fix planned in ``runs/rtl_check_a59baa2.rst``, applied in
``flow/synth.tcl`` and run on the whole design. Compared with the netlist of
record (``build/synth``, RTL a59baa2, unchanged since). Scripts:
``runs/synth_names_fix/``. Outputs: ``/var/cache/okabena/synth_fix/``.

Change
------

* ``flow/synth.tcl`` wraps ORFS's one Tcl ``hierarchy`` call: ``hierarchy``,
  then ``proc; memory_collect; memory_map``, before ``synth -flatten -run
  :fine``. The hierarchy passes that ``synth`` runs itself are not wrapped.
* ``memory_collect`` finds 42 memories in the canonical RTLIL, the 15
  reshaped arrays of the record among them; ``memory_map`` leaves 0
  (``mems.tcl``: ``mems_collected.txt``, ``mems_left.txt``).
* No other flow or RTL file changed.

What was run
------------

* ``make BUILD=/var/cache/okabena/synth_fix NUM_CORES=1 synth`` from
  ``/work/main``, under ``/usr/bin/time -v``. ORFS ``WORK_HOME`` is
  ``/var/cache/okabena/synth_fix/synth/orfs``.
* Wall time 7 min 48 s: ``1_1`` canonicalize 10 s, ``1_2`` Yosys 7 min 15 s,
  ``1_synth`` database 15 s. Peak memory 0.99 GB, CPU 106%.
* The record took about 4 min (``inputs.sha`` 17:30, netlist 17:34; its
  ``1_2`` log is not kept). A 12-thread ECO route and a sign-off run shared
  the machine during this run.
* Nothing was written outside ``/var/cache/okabena/synth_fix``. No file
  under ``build/synth`` or ``/opt/orfs`` is newer than the run's start.
* ``stat_summary.py`` on both ``synth_stat.txt`` files. Standard-cell area is
  Yosys chip area less the macros' Liberty area, 14,592.614 um2 for 19
  macros.
* ``names.sh``: the sign-off style gate read of the RTL
  (``rtl_probe/rtl_names/read_rtl_gates.ys``, output paths changed),
  ``rtl_regs.py``, ``synth_regs.py`` and ``compare.py`` on both netlists.
  Wall time 100 s.
* ``classify.tcl`` and ``classify.py``: the same RTL read, then ``opt
  -full; opt_dff -sat; opt -full``. For each RTL register that has no
  same-name flop, the script shows whether it is constant, merged into
  another register's flop, or still a flop of its own. Wall time 194 s,
  2.0 GB.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Record
     - Fix
     - Change
   * - Standard cells
     - 107,307
     - 106,873
     - -434 (-0.40%)
   * - Logic cells (no buffers, ties), against 48,000
     - 95,898, 2.00
     - 95,407, 1.99
     - -491
   * - Buffers
     - 11,407
     - 11,464
     - +57
   * - Standard-cell area (um2)
     - 14,008.493
     - 13,946.484
     - -62.009 (-0.44%)
   * - Chip area with macros, Yosys (um2)
     - 28,601.107
     - 28,539.098
     - -62.009
   * - Flops (DFFHQNx1 + DFFASRHQNx1)
     - 21,270 (21,264 + 6)
     - 21,262 (21,256 + 6)
     - -8
   * - ICGs
     - 52
     - 51
     - -1
   * - Cells LVT / RVT / SLVT
     - 23,913 / 73,942 / 9,452
     - 23,598 / 75,840 / 7,435
     - 
   * - SLVT share (limit 28%)
     - 8.8%
     - 7.0%
     - -1.8 points

* The 8 fewer flops are the 8 unnamed read-pointer clones (``_185102_`` to
  ``_185109_`` in the record). The fix has none.
* ``synth_check.txt``: 0 problems.

Register names
--------------

.. list-table::
   :header-rows: 1

   * - Against the RTL's 21,666 registers
     - Record
     - Fix
   * - Flop names that are RTL register names
     - 19,522 of 21,270
     - 21,260 of 21,262
   * - Flop names that are not RTL register names
     - 1,748
     - 2
   * - Unnamed flops (``_N_``)
     - 8
     - 0
   * - RTL registers without a same-name flop
     - 2,144
     - 406

* Record, 1,748 names not in the RTL: 1,738 on the 15 widened arrays, 8
  unnamed clones, 2 ``u_rx.s2_kind``.
* Fix, 2 names not in the RTL: ``u_dpath.u_rx.s2_kind[3]`` and ``[4]``.
  The ``fsm`` pass re-encodes ``s2_kind``, so these 2 stay.
* No array is still reshaped. Every flop on the 15 arrays carries an RTL
  name, for example ``u_iso.owed`` 288 of 288, ``u_fdec.table_rid`` 576 of
  576 and ``u_tagtab.error`` 512 of 512. In the record these were 72, 144
  and 128.
* ``u_rx.u_queue.slot`` keeps the RTL numbering: 2,660 flops. The 20 RTL
  bits without a flop are the constant lanes ``[6..9]`` and ``[27]`` of the 4
  words. Nothing is renumbered.

RTL registers without a partner (fix, 406)
------------------------------------------

* Constant, 324 (``opt_dff -sat`` on the RTL read):

  - ``u_hrt.queue_entry`` 174;
  - ``u_hrt.function_of[*][7]`` 64;
  - ``u_tagtab.g_bank.u_bank.write_data`` 31;
  - ``u_rx.u_queue.slot`` 20;
  - ``u_hrt.buffer_data`` 18;
  - ``u_rx.s3_handle[9:6]`` 4;
  - ``u_rx_buffer.entry`` 4;
  - ``iso_done_function[7:6]`` and ``iso_release_function[7:6]`` 4;
  - ``u_hrt.scan_check_function[7]``, ``u_hrt.reading_function[7]``,
    ``u_rx.s3_function[7]``, ``u_status.add_ur_sent[1]`` and
    ``u_iso.done_above[0]``, 1 each.

* Constant 1 without reset, 9: ``u_hrt.queue_entry[0..2]`` bits 45, 27 and
  25. These come from ``ur_header``: ``header[47:45] = 3'b001`` and
  ``header[31:24] = 8'h0A``. ``opt_dff -sat`` keeps them on the RTL read
  because they have no reset; synthesis removes them.
* Merged into an equal flop, 72. The survivor's name is in brackets.

  - ``completion_index`` 9 (``u_rx.s3_header``);
  - ``u_rx.s2_index`` 9 (``u_rx.s2_header[23]``,
    ``u_tagtab.lookup_pending_index``);
  - ``u_tx.u_buffer.entry[676:668]`` 9 (``u_tx.u_buffer.return_index``);
  - ``u_tx.t2_tag`` 9 (``u_tagtab.issued_index[0]``, ``write_row[5]``);
  - ``u_rx.s2_header[79:72]`` 8 (``u_tagtab.lookup_pending_index``);
  - ``u_rx.s1_header[79:72]`` 8 (``u_rx.lookup_index``);
  - ``u_tagtab.g_bank.u_bank.write_data`` 5 (``u_tx.t2_header``);
  - ``u_tagtab.g_bank.u_bank.write_address`` 5 (``u_tagtab.issued_index[0]``);
  - ``u_tagtab.write_bank`` 3 (``u_tagtab.issued_index[0][2:0]``);
  - ``issue_index`` 2 (``u_tagtab.offer_position``);
  - ``u_tagtab.issued_index[0][8]``, ``lookup_pending_index[8]``,
    ``offer_position[2]`` and ``lookup_index[8]``, 1 each;
  - ``u_tagtab.issued[0]`` 1 (``u_tagtab.write_valid``). Both load
    ``issue_commit`` with a synchronous reset to 0. Synthesis merges them;
    on the RTL read they stay apart (``issued`` is a mapped memory word,
    ``write_valid`` a plain register).

* Re-encoded state machine, 1: ``u_rx.s2_kind[1]``.
* The record's 2,144 hold the same constant groups, the reshaped arrays,
  and merge groups whose survivor differs: ``u_tx.t2_tag`` 8 (fix 9),
  ``write_address`` 1 (5), ``write_bank`` 1 (3), ``write_valid`` 1 (0).

Not done
--------

* ``build/synth`` is not replaced. Floorplan, placement, clock tree, route
  and sign-off were not rerun on the new netlist (about 10 hours).
* The sign-off ``rtl`` check was not run on the new netlist. It reads the
  final netlist.
* No STA on the new netlist, so setup slack against the record is unknown.
* No equivalence proof of the new netlist against the RTL or the record.
* The classes of the 406 come from Yosys passes on the RTL read and from the
  RTL source; none of them is proven on the gate netlist.
