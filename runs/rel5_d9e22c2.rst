Run rel5: every stage from an empty build folder at RTL d9e22c2 (in progress)
============================================================================

First layout of the RTL, constraints and flow of issues 24 to 26. Started
in the session of 24 Dec; not finished at its landing (see State at the
landing).

Setup
-----

* ``git clone /work/main /work/rel5`` of the integration branch; ``build``
  linked to the empty ``/var/cache/okabena/build_rel5`` (not committed).
  ``make signoff`` (log ``/var/cache/okabena/rel5.log``). Threads as
  ``flow/*.mk`` pin them.
* First start at 7ed051d, 21:24 UTC; stopped at 21:54 in the tree stage,
  after its placement read -128.1 ps from ``u_clkrst.u_core_reset.stage2``
  to ``pcie_rx_np_ok`` through five buffers of the reset tree (the port
  gate of item 4); excerpts ``runs/rel5_excerpts/place_7ed051d*.txt``.
  d9e22c2 gives each side's port gates a copy of the reset flop.
* The first start's repair session (on its tree database of 21:53) was
  not stopped with its ``make`` and ran beside the second start until
  22:44, when it was found and stopped before it wrote a database; both
  wrote ``build/repair/repair.log`` from 22:22. Its last line there: after
  setup repair -116.4 ps, TNS -0.4 ns (7ed051d's RTL, 2,863 s). Lines with
  a session time under 1,300 s are the second start's.
* Second start at d9e22c2, 21:54 UTC: synthesis ran again (RTL changed).
  Later commits change no stage input (bench, model, documents).
* Beside it: sign-off's CI groups on the integration branch
  (``signoff run --only lock,design,bench,coverage,mutants``, -j 6), the
  bench seed sweeps, helpers' Verilator and Icarus runs (4 threads each).

Trial t7 before it (9066d9f's RTL, the new port budgets)
--------------------------------------------------------

* ``make repair`` on a clone of 9066d9f with ``constraints/func.sdc`` of
  72ec478 (``/var/cache/okabena/build_t7``), 18:22 to 20:19 UTC.
* Tree stage: the offsets read with no clock parasitics (SDC sourced before
  ``estimate_parasitics``) gave 114.0 ps west at SS; with them 47.5 ps west,
  65.7 ps east at SS (83.0 / 106.2 ps at FF). 72ec478 makes the repair and
  global-route stages read the offsets again after their parasitics.
* Repair (``runs/rel5_excerpts/t7_repair_9066d9f_sdc.txt``): after
  ``repair_design`` -206.2 ps, TNS -282.8 ns; legalized -88.7 ps, TNS
  -124.5 ns (rel1: -23.8 ps, TNS -1.9 ns); 9,920 hold buffers (rel1 8,411).
* Violating endpoints after it, by startpoint
  (``runs/rel5_excerpts/t7_repair_groups.txt``): ``qe_rx_ready`` 1,972
  (-72.0 ps), ``pcie_tx_ready`` 570 (-32.4 ps), then internal groups of
  58 or fewer. The ready inputs chose between the hold and pop contents of
  every ``port_buffer`` entry flop (about 1,400 a buffer); 213abff gives
  ``port_buffer`` read and write pointers, so they drive 43 and 55 flops.

Stages (database times, UTC)
----------------------------

* Synthesis 21:58: 100,995 cells (91,405 logic, 9,588 buffers), SLVT 8.6%
  (rel1: 109,149 cells).
* Placement 22:10 (``runs/rel5_excerpts/place_d9e22c2.txt``): 52.69%,
  WNS -96 ps, TNS -0.70 ns (ideal clocks; r8 and rel1 -77 ps, TNS -10.4
  ns); worst ``u_rx_buffer.head_made_ur`` to ``qe_rx_eop`` (-96 ps), then
  ``u_iso.frozen`` to ``u_cplbuf.merge_function`` (-76 ps); no ready-port
  path among the worst ten. Global-route estimate 1 overflow.
* Scan 22:12; tree 22:22: exports 148.2 / 169.4 ps at SS (placement estimate).
* Repair: offsets read with the tree's parasitics 42.0 ps west, 60.2 ps
  east at SS (79.3 / 102.5 ps at FF); after ``repair_design`` -144.4 ps,
  TNS -55.4 ns (t7: -206.2 ps, -282.8 ns).
* Repair to 23:07 (``runs/rel5_excerpts/repair.rpt``): after setup repair
  -19.4 ps, TNS -0.1 ns; 10,844 hold buffers (rel1 8,411); legalized
  -78.6 ps, TNS -2.2 ns, hold +4.4 ps (rel1: -23.8 ps, -1.9 ns).
* Worst path after the repair (``runs/rel5_excerpts/repair_worst_path.txt``):
  ``u_rx_buffer.select_data[16]`` (clock 368.9 ps) to ``qe_rx_data[345]``,
  -78.6 ps at SS, through three hold buffers (about 150 ps at SS) that hold
  repair at FF put there for the output minimum of -102.5 ps (east offset
  at FF: export 114.3 + 200 - mean 211.8 ps). The 200 ps neighbour tree at
  FF is the requirements' single figure; at SS the east offset is 60.2 ps.

State at the landing
--------------------

* First global route 23:10: overflow 0; setup -413.6 ps, TNS -40.53 ns at
  SS (rel4: -104.1 ps, TNS -15.26 ns); offsets on its guides 34.7 ps west,
  39.8 ps east at SS (74.8 / 84.9 ps at FF).
* Repair on it, stopped at 23:27 UTC for the landing: after
  ``repair_design`` -154.5 ps, TNS -47.31 ns; hold +5.1 ps after its first
  hold pass. Its paths were not read.
* Stopped with its ``make`` at 23:27 UTC, before the landing. ``make signoff`` in ``/work/rel5``
  continues from the last written stage (the repair on the first global
  route) where ``/var/cache/okabena/build_rel5`` is still there.
