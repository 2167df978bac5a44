Okabena-FLR control logic
=========================

The control part of ``okabena_flr`` holds the clock roots, the reset
sequencing, the register ring node with its configuration transfer and
status snapshot, and the isolation controller. The datapath (``u_dpath``)
sees only core-domain registers from it. The behaviour at the ports is set
by the Okabena-FLR interface specification. These notes record how the RTL
meets it and the choices the specification leaves open.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_pll``
     - ``flr_pll``
     - ``ref_clk``
     - PLL black box (``rtl/flr_pll.sv``), behavioural model in
       ``models/flr_pll.v``
   * - ``u_clkrst``
     - ``clkrst``
     - all
     - clock muxes, lock synchronizers, reset synchronizers, PLL control
       flops on ``ref_clk``
   * - ``u_ring``
     - ``ring``
     - ring and core
     - ring node (``ring_regs``), configuration transfer
       (``cfg_transfer``), status snapshot (``status``), start-up window
   * - ``u_iso``
     - ``iso``
     - core
     - event intake, frozen vector, notices, scrub bookkeeping, release
   * - ``u_dpath``
     - ``flr_dpath``
     - core
     - receive and transmit paths, tag table, payload buffer, host table

Clocks and muxes
----------------

.. list-table::
   :header-rows: 1

   * - Net
     - Mux instance
     - Input at ``test_mode`` = 0
     - Input at ``test_mode`` = 1
     - Loads
   * - ``core_clock``
     - ``u_clkrst/u_core_mux``
     - ``u_pll/CLKOUT``
     - ``test_clk``
     - every core flop and SRAM, ``clk_out_w``, ``clk_out_e``
   * - ``ring_clock``
     - ``u_clkrst/u_ring_mux``
     - ``ring_clk``
     - ``test_clk``
     - ring node, staged registers, ring side of both handshakes

* ``clock_mux`` is one continuous assignment with ``keep_hierarchy``. It is
  not glitch-free, because every change of ``test_mode`` is followed by a
  reset.
* ``clk_out_w`` and ``clk_out_e`` are driven straight from the core root
  net. The clock tree sets their arrival.
* The core mux is to be placed just outside the PLL keep-out.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted
     - Released
   * - ``ring_reset``
     - at once on ``rst_n`` low
     - 2 ring edges after ``rst_n`` rises (``u_ring_reset``)
   * - ``core_reset``
     - at once on ``rst_n`` low or PLL lock low
     - lock seen in the ring domain (2 to 3 ring cycles), then 2 core edges
       through ``u_lock_core``, then 2 core edges through ``u_core_reset``

* Both synchronizers are two flops with an asynchronous clear. Their
  outputs are used as synchronous active-high resets. Outside the PLL
  control flops on ``ref_clk`` (below) no other flop has an asynchronous
  reset, because the ASAP7 scan flops have none.
* The core clear is ``rst_n`` AND (lock AND lock in the ring domain). Lock
  low asserts it at once, because ``CLKOUT`` stops while the PLL is unlocked
  and no core edge could see the loss. The release waits for the ring
  domain's copy of lock, so the core clock runs 8 to 12 cycles with the
  chains held clear. Every synchronous-reset flop of the core then gets reset
  edges, also in a simulation that starts from unknown or random values.
* With ``test_mode`` = 1 both reset outputs follow ``rst_n`` directly and
  lock is ignored.
* The port outputs that the interface closes in reset (ready, ``np_ok`` and
  valid) are their internal flops ANDed with the asynchronously asserted
  reset at the top, so they are 0 from the assertion on, before any edge:
  the west ports (``pcie_*``, ``iso_*``) with one copy of
  ``u_core_reset``'s second stage, the east ports (``qe_*``) with another
  (``core_reset_port``), and ``ring_out_valid`` with ``ring_reset``.
* ``rst_n`` leaves a PLL that runs as after a reset (locked, ``RST`` 0,
  ``FBDIV`` 10) running, and resets any other at ``ref_clk`` edges (PLL
  control pins). A PLL reset written over the ring resets the core alone.
  The ring node keeps its registers.

PLL control pins
----------------

``u_pll`` times ``RST`` and ``FBDIV`` with setup and hold to ``REFCLK``, so
both leave ``ref_clk`` flops in ``u_clkrst``:

* ``PLL_CTRL[0]`` passes a two-flop synchronizer (``u_pll_reset_sync``,
  cleared by ``rst_n``); ``RST`` is one more flop behind it, so it follows
  a write at the third ``ref_clk`` edge after it (the fourth when the first
  stage resolves late).
* The divider register (``pll_divider``) loads ``PLL_CTRL[13:8]`` only at
  a ``ref_clk`` edge before which both the synchronized reset and ``RST``
  read 1: never at the edge at which ``RST`` rises. ``FBDIV`` so changes
  only while ``RST`` is 1 before and after the edge, whatever the ring
  divider holds (a scan shift leaves it unequal to ``FBDIV``). ``RST``
  falls one ``ref_clk`` period after the last load.
* A synchronized reset that reads 1 for one ``ref_clk`` period only gives
  a one-period ``RST`` and no load: ``PLL_CTRL[0]`` held at 1 for 30 ns
  (three ``ref_clk`` periods) or more always loads the divider.
* While ``test_mode`` is 1, ``RST`` and the divider register hold: a scan
  shift loads ``PLL_CTRL``'s ring flops with shift data, which does not
  reach the PLL, and the reset that ends test mode finds ``RST`` and
  ``FBDIV`` as test mode found them.
* The PLL model (``models/flr_pll.v``) fails a run where ``FBDIV`` changes
  other than while ``RST`` is 1, checked both at the change and on values
  sampled at each ``REFCLK`` falling edge, which no event order hides.
* The ring divider changes only on a write made while ``PLL_CTRL[0]``
  reads 1, at the latest at the ring edge that clears it. The
  synchronizer's first stage sees that clear one ``ref_clk`` edge before
  the last load, so the divider is then stable for at least 10 ns.
* ``rst_n`` reaches ``RST`` and the divider register only at ``ref_clk``
  edges; neither has an asynchronous clear or preset. ``u_ref_reset``
  asserts at once on ``rst_n`` low and releases two ``ref_clk`` edges
  after ``rst_n`` rises, so it holds a pulse of any width for at least two
  edges; ``ref_reset_retimed`` is that reset one edge later, and is the only
  form in which the two flops read it.
* At each edge with ``ref_reset_retimed`` at 1 and the PLL not running as
  after a reset (lock seen through ``u_lock_ref``, ``RST`` 0, ``FBDIV``
  10), ``RST`` is set to 1; at each such edge with ``RST`` already 1 the
  divider takes 10. ``RST`` falls at the first edge with
  ``ref_reset_retimed`` at 0, as ``PLL_CTRL[0]`` is then 0. Sequence for
  an ``rst_n`` that falls between edges e0 and e1 of ``ref_clk``: ``RST``
  1 from e2, ``FBDIV`` 10 from e3, ``RST`` 0 from the fourth edge after
  ``rst_n`` rises (the fifth where ``rst_n`` rises inside the recovery
  window of ``u_ref_reset``), and from e4 at the earliest.
* A PLL running at divider 10, out of reset and locked, keeps running
  through ``rst_n``: the core domain is reset and released by ``rst_n``
  alone.
* ``u_lock_ref`` (two flops, no clear) reads ``LOCK`` on ``ref_clk``:
  ``rst_n`` must not make a running PLL look unlocked. After power-up
  ``LOCK`` is 0, so the first ``rst_n`` resets the PLL from any state.
* ``RST``, the divider register and ``ref_reset_retimed`` stay out of the
  scan chains (``SCAN_EXCLUDE`` in ``flow/clock.mk``; in the layout of run
  rel7 they are the ECO's flops, ``flow/eco_patch_reset.tcl``).

Lock synchronizers
------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Domain
     - Clear
     - Use
   * - ``u_clkrst/u_lock_ring``
     - ring
     - none
     - ``STATUS.PLL_LOCK``, core clear release, snapshot ready bits
   * - ``u_clkrst/u_lock_core``
     - core
     - core clear
     - core reset release
   * - ``u_clkrst/u_lock_ref``
     - ``ref_clk``
     - none
     - whether ``rst_n`` resets the PLL (PLL control pins)

Configuration transfer
----------------------

The staged registers live in the ring domain. A transfer copies all of them
(668 bits at ``NUM_VF`` = 64) into a held copy, and the core loads that copy
whole in one cycle.

* The handshake is four-phase. The request and the acknowledge both return
  to 0, so a core reset in the middle of a transfer leaves a state that both
  sides can finish.
* A transfer starts when a ``COMMIT`` is pending or the core wants a
  configuration, and the synchronized acknowledge is 0. At that ring edge
  the held copy is loaded and the request rises.
* The core loads its configuration registers when the synchronized request
  is 1 and its acknowledge is 0. ``cfg_load`` is high for the one cycle in
  which the new values are first on ``cfg_*``.
* The core asks for a transfer after every core reset (``config_wanted``,
  synchronized into the ring domain), and ``core_ready`` is 1 once a
  transfer has landed.
* ``STATUS.BUSY`` is 1 from the ``COMMIT`` write until the acknowledge has
  returned to 0. A ``COMMIT`` during a transfer is kept and starts the next
  transfer.
* ``ERR_CLEAR`` bits are cleared in the ring domain when the held copy is
  taken, so each acts in one transfer only. A write to ``ERR_CLEAR`` in the
  same edge wins and acts in the next transfer.
* Measured in the scratch simulation: ``cfg_load`` 6.1 to 6.9 ns after the
  ``COMMIT`` edge with a 1.000 ns core clock.

Status snapshot
---------------

* The core counts ``count_*`` events in four 32-bit counters that wrap. The
  ``count_*`` inputs are registered first.
* A free-running four-phase loop copies the counters, the frozen vector, the
  error status, ``core_ready`` and ``tags_enabled`` into a core-side held
  copy when the request rises, and into the ring-side snapshot when the
  acknowledge rises. The longest interval between snapshots was 8 ring
  cycles in the scratch simulation (bound 40).
* The loop stops while the core clock stops. The ring side therefore clears
  its ``core_ready`` and ``tags_enabled`` bits while its copy of lock is 0.
  The counters and vectors keep their last values until the first snapshot
  after the core reset.

Ring node
---------

* The node has one register stage. ``ring_out_*`` is loaded at the edge
  that takes the flit, so the node compare and the read multiplexer sit
  between ``ring_in_*`` and that register (1.6 ns input budget of 4.0 ns).
* A write or read flit with ``node`` = ``RING_NODE`` (default 2) leaves as a
  write acknowledge with the written data, or as read data. Every other flit,
  valid or not, leaves unchanged. In ring reset ``ring_out_valid`` is 0.
* An address with ``addr[1:0]`` other than 0 is unused. Unused addresses
  read 0 and ignore writes. ``COMMIT`` reads 0.
* Register arrays hold only the bits of existing functions. Bits of
  functions at or above ``NUM_FUNC`` read 0 and ignore writes.
* ``PLL_CTRL[13:8]`` takes a write only while ``PLL_CTRL[0]`` already reads 1.
* ``CTRL`` reads back ``[5:0]``, ``[8]``, ``[9]`` and ``[23:16]``. Other bits
  read 0.

Isolation controller
--------------------

An event for function ``F`` sampled at edge ``n`` moves as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - ``n``
     - intake register takes ``iso_event_*``
   * - ``n`` + 1
     - ``frozen[F]``, ``pending[F]``, ``notice_wait[F]`` and
       ``ERR_STATUS`` set; ``ack_seen[F]`` cleared; freeze stage loaded;
       ``scrub_request`` rises
   * - ``n`` + 2
     - freeze notice on ``qe_frz`` (a release notice never takes this slot)
   * - ``n`` + 3
     - engines take the notice; ``notice_wait[F]`` clears unless a newer
       notice for ``F`` is in the freeze stage

Per-function state (``NUM_FUNC`` bits each):

.. list-table::
   :header-rows: 1

   * - State
     - Set
     - Cleared
   * - ``frozen``
     - taken event
     - release (a taken event in the same edge wins)
   * - ``pending``
     - taken event
     - ``scrub_start``
   * - ``covered``
     - ``scrub_start`` while ``pending``
     - ``scrub_finish``
   * - ``done_grant``
     - picked (one function a cycle)
     - next cycle, when ``iso_done`` is driven
   * - ``notice_wait``
     - taken event
     - freeze notice taken by the engines
   * - ``ack_seen``
     - ``qe_frz_ack`` while frozen and not ``notice_wait``
     - taken event
   * - ``err_status``
     - error event (masked or not)
     - ``cfg_load`` with the ``cfg_err_clear`` bit (a new error in the same
       edge wins)

Per-function done counts (8 bits each):

.. list-table::
   :header-rows: 1

   * - Count
     - Holds
     - Up
     - Down or load
   * - ``owed``
     - taken events whose ``iso_done`` is not yet picked
     - taken event
     - picked for ``iso_done``
   * - ``waiting``
     - of those, events whose pass has not finished
     - taken event
     - loaded from ``uncovered`` at ``scrub_finish``
   * - ``uncovered``
     - of those, events taken after the running pass started
     - taken event
     - cleared at ``scrub_start`` (an event in that edge stays)

* ``scrub_request`` is the registered OR of ``pending``. A pass started by
  ``scrub_start`` covers every pending function. ``scrub_finish`` ends the
  last started pass.
* Every taken event gets its own ``iso_done``. An ``iso_done`` for ``F`` is
  due while ``owed`` exceeds ``waiting``. Two events of ``F`` before one pass
  start are served by that pass and get two ``iso_done`` notices.
* Each count stops at 255. An event taken while 255 notices of its function
  are owed is still frozen, scrubbed and held from release by ``pending`` and
  ``covered``, but it gets no ``iso_done`` of its own. Reaching 255 needs 255
  events of one function within about two passes.
* ``iso_done`` leaves 2 cycles after ``scrub_finish``, then one a cycle. The
  picker is round robin: functions above the last one picked go first, so a
  function waits at most ``NUM_FUNC`` - 1 notices. Two lowest-first pickers
  (groups of 8 bits) run in parallel on the due vector with and without the
  mask of functions above the last pick; the mask is registered.
* Events for functions at or above ``NUM_FUNC`` and events in core reset are
  ignored.

Release rule
------------

``F`` is ready for release when it is frozen, is not pending or covered, owes
no ``iso_done`` (``owed`` = 0, none granted), has ``ack_seen`` and not
``notice_wait``, and the stale timer has run out.

* A pass takes its set from the frozen vector at its start. A function of
  that set released during the pass leaves the set: the datapath scans use
  the set ANDed with the current frozen vector (Okabena-FLR datapath
  microarchitecture, Walker).

* The stale timer is one completion-timeout window (``CPL_TIMEOUT`` x 64
  core cycles in which ``pcie_rx_ready`` is 1; the others do not count). It
  restarts on every ``stale_mark`` and has run out after a core reset.
* A release picker takes one ready function a cycle into a grant register.
  The grant waits while a freeze notice owns ``qe_frz``, and is dropped if
  its function stops being ready. An event of the granted function in the
  intake stage at the firing edge wins: ``frozen[F]`` stays set and no
  release notice leaves. So with the release notice taken at edge r, an
  event sampled at r-2 or earlier holds the release back, and one sampled
  at r-1 comes after the release and freezes ``F`` again.
* At the release edge ``frozen[F]`` clears, ``qe_frz`` carries ``F`` with
  kind 2 and ``iso_release_valid`` pulses with ``F``.
* An acknowledgement for a function that is not frozen, or one sampled at
  or before the edge at which the engines take the latest notice, is
  ignored. A 9-flop register of the freeze notice on ``qe_frz`` at the last
  edge marks an acknowledgement sampled at the notice's own edge, which
  ``notice_wait`` (cleared at that edge) does not.

Start-up window
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - After a core reset
   * - ``core_ready``
     - 0 until the first transfer lands, then 1
   * - ``tags_enabled``
     - 0 until ``CPL_TIMEOUT`` x 64 core cycles with ``pcie_rx_ready`` at 1
       have passed after that landing, and 2 cycles more, using the
       ``CPL_TIMEOUT`` just loaded; later transfers do not restart the window

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Source
     - Destination
     - Scheme
   * - ``u_pll/LOCK``
     - ``u_clkrst/u_lock_ring``, ``u_clkrst/u_lock_core``
     - two-flop synchronizer
   * - ``rst_n``, ``u_pll/LOCK``, ``u_clkrst/u_lock_ring`` output
     - ``u_clkrst/u_core_reset``, ``u_clkrst/u_ring_reset``,
       ``u_clkrst/u_ref_reset``, ``u_clkrst/u_lock_core``,
       ``u_clkrst/u_pll_reset_sync``
     - asynchronous clear of the reset chains
   * - ``u_ring/u_cfg_transfer`` request, acknowledge, ``config_wanted``
     - ``u_request_sync``, ``u_ack_sync``, ``u_want_sync``
     - two-flop synchronizer
   * - ``u_ring/u_cfg_transfer`` held copy
     - core configuration registers
     - held data, enabled by the synchronized request
   * - ``u_ring/u_status`` request, acknowledge
     - ``u_request_sync``, ``u_ack_sync``
     - two-flop synchronizer
   * - ``u_ring/u_status`` held copy
     - ring-side snapshot
     - held data, enabled by the synchronized acknowledge
   * - ``PLL_CTRL[0]``
     - ``u_clkrst/u_pll_reset_sync`` (``ref_clk``)
     - two-flop synchronizer
   * - ``PLL_CTRL[13:8]``
     - ``u_clkrst/pll_divider`` (``ref_clk``)
     - held data, enabled by the synchronized PLL reset

Fixes
-----

Bench runs below are ``tests/run_bench.sh`` at ``NUM_VF`` = 32, default
seed and seeds 2 to 6.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
     - Run that shows it
   * - Two FLR events of one function in consecutive cycles gave one
       ``iso_done``, then ``iso_release``
     - one ``pending`` and one ``done_due`` bit per function, so events
       before one pass start merged into one notice
     - ``owed``, ``waiting`` and ``uncovered`` counts per function; one
       ``iso_done`` per taken event; release needs ``owed`` = 0
     - ``event_storm`` failed at edge 2471 before, passes after
   * - ``iso_done`` picked lowest function first; at ``NUM_VF`` = 128 the
       last notice came 134 cycles after ``scrub_finish``
     - fixed-priority picker
     - round-robin picker with a registered mask; a due function waits at
       most ``NUM_FUNC`` - 1 notices
     - not shown by the bench, which runs at ``NUM_VF`` = 32
   * - A function released during a pass had its new reads freed by the
       walker (protocol model finding)
     - the pass set was the frozen vector at ``scrub_start``
     - the datapath scans use the pass set ANDed with the current frozen
       vector; ``iso`` is unchanged
     - ``event_storm``, which holds the ``release_during_pass`` case,
       passed before and after
