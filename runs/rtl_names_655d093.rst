Register names kept through synthesis: sign-off ``rtl`` on r4 (RTL 655d093)
============================================================================

Run signoff5 failed ``rtl`` on r4: 3,586 of 21,044 registers' next states and
192 of 2,346 macro inputs differ from the RTL; 630 RTL registers and 551
netlist registers without a partner. This record traces the partnerless groups
to the synthesis passes that caused them and changes ``flow/synth.tcl`` and
``flow/config.mk`` so that every flop keeps its RTL name. Work folder:
``/var/cache/okabena/rtlnames`` (scripts in ``scripts/`` and ``harness/``).

What was read
-------------

* ``signoff help overview``, ``function``, ``levels``, ``logic`` (equiv, rtl),
  ``closing``.
* The probe of the check on r4's ``grt_repair`` database
  (``/var/cache/okabena/probe_rtl``): ``points.txt`` (4,964 lines), the two
  RTL read scripts.
* The check's pairing and guessing code under ``/opt/signoff`` (read only):
  a netlist flop pairs with the RTL register of the same name (instance name
  without its ``$_DFF_P_`` suffix, or a net that carries its value).
  Registers that names leave unpaired are guessed as constants, merged copies
  or recoded state vectors of 64 bits or fewer; a guess that a proof refutes
  is dropped, and its members then have no partner either.
* ``runs/rtl_check_a59baa2.rst``, ``runs/synth_names_fix.rst``,
  ``runs/rtl_a5_rejected.rst``, ``flow/synth.tcl``, ``flow/config.mk``, ORFS
  ``scripts/synth.tcl`` and ``synth_preamble.tcl``.

Cause
-----

* 543 of the 630 and 551 names stand in both lists (``u_tagtab.valid`` 512,
  ``u_tagtab.freed_late`` 11, ``u_cplbuf.from_array`` 8,
  ``u_cplbuf.g_queue[*].u_queue.count`` 6 and ``read_pointer`` 4,
  ``u_hrt.buffer_valid`` 2). Each such pair is named alike in both designs. Its
  next state reads a register with no partner, so the check took its vector
  for a recoded state register; that guess failed and left both sides
  partnerless. These are consequences, not causes (read from the check's code;
  not traced point by point).
* ``u_dpath.alloc_index`` (RTL) and ``u_dpath.u_hrt.alloc_index`` (netlist),
  6 bits, are one flop under two names of the same net; they pair by either
  name and fell in the same way.
* The causes are the RTL registers without a same-name flop. r4's synthesized
  netlist against the check's own RTL read (``read_slang``, ``written``
  style): 406 of 21,680 RTL flops, and 2 flops whose name is no RTL name.

  - Merged into an equal flop by ``opt_merge``, 72: ``completion_index`` 9,
    ``u_rx.s2_index`` 9, ``u_tx.u_buffer.entry[676:668]`` 9, ``u_tx.t2_tag`` 9,
    ``u_rx.s2_header[79:72]`` 8, ``u_rx.s1_header[79:72]`` 8,
    ``u_tagtab.g_bank[*].u_bank.write_data`` 5 and ``write_address`` 5,
    ``u_tagtab.write_bank`` 3, ``issue_index`` 2, ``u_tagtab.issued[0]`` or
    ``write_valid`` 1, 4 more of one bit. These drive the tag SRAMs' ``waddr_in``,
    ``wdata_in[30..34]`` and ``wen_in``: the 192 macro inputs.
  - Recoded by the ``fsm`` pass, 1 RTL and 2 netlist: ``u_rx.s2_kind`` (3 bits
    in the RTL, 5 in the netlist).
  - Replaced by a constant 1 by ``opt_dff``, 9: ``u_hrt.queue_entry[0..2]``
    bits 45, 27 and 25 (``rtl/hrt.sv`` lines 202-217: no reset, loaded from
    the constant fields of ``ur_header``). The check starts a register that no
    reset sets at 0, so the RTL's bit goes from 0 to 1 and the netlist's is 1:
    no constant guess fits.
  - Constant in both designs, 324 (``u_hrt.queue_entry`` 174, ``function_of``
    64, ``write_data`` 31, ``u_rx.u_queue.slot`` 20, ``u_hrt.buffer_data`` 18,
    15 more): reset to the value they hold, or no reset and only ever 0. The
    check's constant guess covers these; none is among the 630.

* The ``(* keep *)`` copies (``from_array``, ``array_group``) did keep their
  flops in r4; ``from_array`` fails only as a reader of the merged registers.

Change
------

* ``flow/synth.tcl``, in the ``hierarchy`` wrapper, after ``proc;
  memory_collect; memory_map`` (kept from ``runs/synth_names_fix.rst``):

  - ``simplemap t:$*dff*``: every flop becomes one cell a bit;
  - ``setattr -set keep 1 t:$_*DFF*``: ``opt_merge`` merges no flop;
    ``opt_dff`` still folds enables and synchronous resets;
  - ``setundef -zero -init t:$_*DFF*``: every flop starts at 0 during synth, as
    the check starts it; ``opt_dff`` then keeps a flop whose constant D is 1
    and removes one that only holds its reset value or 0.

* ``flow/synth.tcl``, new ``release_kept_flops``, called first in the
  ``dfflibmap`` wrapper: unsets ``init`` and the flops' ``keep``, then
  ``opt_clean`` drops the flops that nothing reads. The old per-register keep
  split for ``(* keep *)`` registers is covered by the same keep and is gone.
* ``flow/config.mk``: ``SYNTH_ARGS = -noabc -nofsm``. Single-bit flops stop
  ``fsm_detect`` as well; the flag makes it explicit.
* Nothing in the change names a register or module, so it holds for a new RTL
  drop. No RTL change is needed.

What was run
------------

* RTL register list: the check's ``read_slang-written`` script on RTL 655d093
  and on 1cfbbfd, 75 s each, then ``runs/rtl_probe/rtl_names/rtl_regs.py``.
  Comparison: ``scripts/names.py`` (flop instance names without the cell-type
  suffix against every public name of each RTL flop's Q).
* Harness (``harness/run.sh``): ORFS's synth steps up to flop mapping on r4's
  ``1_1_yosys_canonicalize.rtlil``, whole design, 1 thread, 3 min 10 s to
  4 min 6 s a run, 1.0 GB.
* Full synthesis, Makefile rule, from a copy of HEAD 1cfbbfd (the RTL drop of
  signoff5's worst paths) with the changed files:
  ``make synth BUILD=/var/cache/okabena/rtlnames/build NUM_CORES=2``, cores
  4-5, 9 min 37 s, 0.98 GB.
* Full synthesis of RTL 655d093 with the changed files, against r4:
  ``make synth BUILD=/var/cache/okabena/rtlnames/build655 NUM_CORES=1``,
  core 6, 9 min 44 s, 0.96 GB.
* ``signoff run okabena_flr.toml --only rtl --out
  /var/cache/okabena/rtlnames/out -j 2`` from the 1cfbbfd copy, files.synth
  and files.odb the synthesized netlist and database (no scan, no layout),
  cores 4-5, 6 min 2 s, 3.8 GB. The same on 655d093 from its copy
  (``okabena_flr_655.toml``, ``out655``), 5 min 50 s; on r5a's netlist,
  34 min 20 s, 6.0 GB; on the ablation (``buildA``, ``-j 1``, core 6),
  18 min 50 s. Ablation synthesis: 9 min 28 s, NUM_CORES=1, core 6.
* Yosys step (``1_2_yosys``): 537 s against r5a's 528 s on 1cfbbfd, 539 s
  against r4's 505 s on 655d093 (machine shared); Yosys user time 324 s
  against 269 s, 286 s against 282 s.

Register names
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Flops
     - Flops without an RTL name
     - RTL flops without a same-name flop
   * - r4 netlist (655d093, flow of record)
     - 21,276
     - 2
     - 406 of 21,680
   * - harness, flow of record
     - 21,276
     - 2
     - 406
   * - harness, keep on every flop, ``-nofsm``
     - 21,347
     - 0
     - 333
   * - harness, keep, without ``-nofsm``
     - 21,347
     - 0
     - 333
   * - harness, keep, init 0, ``-nofsm`` (the change)
     - 21,356
     - 0
     - 324
   * - full synthesis 655d093, the change
     - 21,356
     - 0
     - 324 of 21,680
   * - r5a netlist (1cfbbfd, flow of record)
     - 21,297
     - 2
     - 418 of 21,713
   * - full synthesis 1cfbbfd, the change
     - 21,389
     - 0
     - 324 of 21,713

* The 324 left are the constants listed under Cause.
* In r5a the flow of record also merged copies of the new RTL: of the 11
  ``(* keep *)`` flops ``u_rx.u_queue.g_copies.not_empty_copy``
  (``rtl/beat_fifo.sv`` line 60) one is left, ``u_rx.u_queue.head_valid_copy[0]``,
  which drives all 11 slices of the request queue's read mux; the 2
  ``u_rx.u_queue.read_pointer`` flops merged into ``read_pointer_copy``. The
  old keep split selected flops one cell away from a keep wire
  (``w:* a:keep %i %ci1 t:*dff* %i``); ``not_empty_copy`` is only an alias of
  the output port ``head_valid_copy``, which its flop drives, so the split
  missed it. With the change all 11 not-empty copies, the 22
  ``read_pointer_copy`` flops and ``read_pointer`` are flops of their own.

Cells and area
--------------

``scripts/cell_count.tcl`` on each synthesis database; Yosys chip area with
macros from ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r4 (655d093)
     - Change (655d093)
     - r5a (1cfbbfd)
     - Change (1cfbbfd)
   * - Cells (19 macros)
     - 108,056
     - 106,786
     - 107,777
     - 107,609
   * - Logic cells
     - 96,023
     - 95,387
     - 96,315
     - 96,175
   * - Buffers
     - 12,031
     - 11,397
     - 11,460
     - 11,432
   * - Flops (DFFHQNx1 + DFFASRHQNx1)
     - 21,276
     - 21,356
     - 21,297
     - 21,389
   * - ICGs
     - 51
     - 51
     - 51
     - 51
   * - SLVT share (limit 28%)
     - 7.4%
     - 8.1%
     - 8.1%
     - 7.8%
   * - Chip area, Yosys (um2)
     - 28,638.899
     - 28,567.486
     - 28,638.170
     - 28,639.905

* The change adds 80 flops on 655d093 and 92 on 1cfbbfd; cells fall by 1,270
  and 168, area by 71.4 um2 and rises by 1.7 um2. The cell differences beyond
  the flops are ABC's: one run each, not repeated. The ablation below, 9 flops
  fewer than the change, came out at 109,066 cells and 28,762.843 um2: ABC's
  result moves by about 1.3% in cells and 0.4% in area on small input changes.
* ``synth_check.txt``: 0 problems.

Sign-off rtl check
------------------

* 1cfbbfd with the change, synthesized netlist and database: every item
  proved, 345 s wall (``out/report.json``; ``points.txt`` empty).

  - ports: the same port bits as the RTL;
  - outputs: 1,402 of 1,402 proved;
  - registers' next states: 21,677 of 21,677 proved;
  - clocks and edges: 21,354 of 21,354; resets and sets: 21,354 of 21,354;
  - macro inputs: 2,346 of 2,346 proved;
  - the one failed item is ``pending/*``: the row ``okabena_flr:rtl`` in
    ``signoff/pending`` has nothing left under it on this input.

* 655d093 with the change, synthesized netlist and database (configuration
  name ``okabena_flr_655``, so no pending row applies): PASS, 6 of 6 items,
  332 s; outputs 1,402 of 1,402, registers 21,644 of 21,644, clocks and resets
  21,321 of 21,321, macro inputs 2,346 of 2,346 proved.
* 1cfbbfd with the change but without ``setundef -zero -init`` (ablation,
  ``buildA``, ``out_abl``, 1 thread): FAIL, 5 of 6 items, 1,104 s. 6 of
  21,674 registers' next states differ (``u_tx.u_buffer.entry[1224]``,
  ``[1226]``, ``[1244]``, ``u_tx.u_buffer.out_header[25]``, ``[27]``, 1 more),
  all through the 9 RTL registers without a partner, ``u_hrt.queue_entry[0..2]``
  bits 45, 27 and 25. The init step is needed.
* r5a's synthesized netlist and database (1cfbbfd, flow of record;
  ``okabena_flr_r5a.toml``, ``out_r5a``): FAIL, 4 of 6 items, 2,032 s. 3,364 of
  21,089 registers' next states and 176 of 2,346 macro inputs differ; 622 RTL
  and 530 netlist registers without a partner (``u_tagtab.valid``,
  ``u_cplbuf.from_array`` and others, as on r4). The same check on the same
  RTL passes only with the change; r5a's layout will fail ``rtl``.
* Against the probe on r4 (flow of record): 2,801 s, 3,586 registers and 192
  macro inputs failing, 630 and 551 registers without a partner. With the
  change only the 324 constants are left to the check's guessing step, and
  its constant guesses hold.
* Notes of the run: compared only with ``scan_en = 0``, ``test_mode = 0``; 16
  ``scan_out`` outputs not compared ([[inserted]]).

Not done
--------

* The check was run on the synthesized netlist of 1cfbbfd, not on a placed or
  routed database; scan insertion and later stages were not rerun. The check's
  pairing reads the flops' instance names, which the later stages keep.
* No check on a layout of either RTL with the change: r4's layout is not
  rebuilt, and r5a was placed from a netlist of the flow of record.
* The row ``okabena_flr:rtl`` in ``signoff/pending`` is not touched here: it
  stands for the final database, which still fails until a run is rebuilt from
  a netlist of the change.
* No STA on the new netlists.
* The harness stops before ABC and flop mapping; flop names were also compared
  on both full netlists.

Weaknesses
----------

* ``init`` 0 during synth is the check's model of a register that no reset
  sets, not the silicon's: such a flop powers up at any value. Synthesis may
  therefore fold a never-written, never-reset flop into a constant 0 where it
  would otherwise fold it into an X; both are valid for an X in the RTL, and
  the netlist has no ``init`` left.
* keep holds dead flops and their fan-in through synth; Yosys user time rose
  21% on 1cfbbfd, 1.5% on 655d093. They are removed before flop mapping.
* Cell and area figures are one ABC run each; ABC moves them by up to 1.3% on
  small input changes, more than the change's own effect.
* The 324 constant registers still have no partner; the check's constant
  guess covers them on both RTLs, but a guess can fail on another RTL.
