Okabena-FLR integration notes
=============================

Okabena-FLR (``okabena_flr``) is a flat hard block with its own core PLL. It
sits between the PCIe Gen5 x16 controller on its west edge and the queue
engines on its east edge, and carries one 64-byte beat per cycle in each
direction at 1.0 GHz. Ports, beat formats and registers are specified in
doc/interface.rst. These notes give what chip integration needs beyond
that.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Layers
     - Budget outside the block
   * - West
     - PCIe controller, abutted
     - ``pcie_rx_*``, ``pcie_tx_*``
     - M4/M6
     - 400 ps
   * - West
     - isolation events and status
     - ``iso_*``
     - M4/M6
     - 450 ps
   * - East
     - queue engines, across a channel
     - ``qe_*``
     - M4/M6
     - 500 ps
   * - North
     - register ring
     - ``ring_*``, ``ring_clk``
     - M5/M7
     - 1.6 ns of 4.0 ns
   * - South
     - test controller
     - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_*``
     - M5/M7
     - 30% of 10 ns

* West and east budgets count from the port to the neighbour's register
  clock: the export's latency plus the neighbour's tree, 200 ps at SS. The block's own share is the rest of the period less 30 ps of
  uncertainty (doc/plan.rst, Sizes and margins).
* Each neighbour's tree, from the export port to its registers, is at
  most 200 ps at SS and at most 160 ps at TT and 140 ps at FF (the block's
  own tree's scaling, ``doc/constraints.rst``, Port budgets): the block's
  output hold is met against those figures.
* Every input is registered beside its pin and every output comes from a
  register beside its pin, so no combinational path crosses the block.
* No pin sits on the west edge beside the PLL (y below 50 um). ``ref_clk``
  enters just north of the PLL keep-out.

Pin orders
----------

* Pin orders for both neighbours are written by the physical flow from the
  placed pins. The floorplan stage leaves
  ``build/floorplan/okabena_flr.pin_order.txt``, and the hand-off target
  ``make views`` collects the block's views.
* Both were built from run r4's databases: the views in runs handoff_views
  and handoff_views2 (``runs/handoff_views.rst``); no run records a revision
  of the pin-order file. The hand-off notes are ``doc/handoff.rst``.

Clocks
------

* ``ref_clk``, 100 MHz, feeds the PLL and the flops that retime
  ``PLL_CTRL`` for its ``RST`` and ``FBDIV`` pins. The core clock is 10 x
  ``ref_clk``.
* The core clock leaves on ``clk_out_w`` (west) and ``clk_out_e`` (east, at
  the south end of the edge) at 150 +/- 20 ps after ``u_pll/CLKOUT``.
  Each neighbour's tree adds 200 ps, so its registers see the clock at
  about 350 ps, the same as the block's own latest sinks (insertion at most
  350 ps, skew at most 80 ps).
* The export arrivals are measured on the extracted layout.
* ``ring_clk`` (250 MHz) and ``ref_clk`` are asynchronous to the core clock
  and to each other. The block synchronizes every crossing itself.
* ``test_clk`` (100 MHz) drives both trees in ``shift`` mode.

Non-posted credit contracts
---------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Contract
   * - ``pcie_rx_np_ok``
     - block to controller
     - 1 while 3 or more host-table entries are free. The controller
       presents an MRd only while it is 1; an MRd presented with it at 1 may
       be held while ``pcie_rx_ready`` is 0; posted requests and completions
       may pass a held MRd.
   * - ``qe_tx_np_ok``
     - block to engines
     - 1 while 3 or more tags and lines are free, ``pcie_tx_np_ok`` is 1
       and the start-up window is over. The engines present a read only
       in a cycle with ``qe_tx_np_ok`` and ``qe_tx_ready`` both 1.
   * - ``pcie_tx_np_ok``
     - controller to block
     - 1 promises that the controller can take 8 more non-posted TLPs, so a
       read never holds ``pcie_tx`` and posted writes and completions never
       wait behind one.

An MRd taken on ``pcie_rx`` with ``pcie_rx_np_ok`` = 0 and no free entry, or
a read taken on ``qe_tx`` at an edge with ``qe_tx_np_ok`` = 0, is dropped and
counted in ``REQ_UNCLAIMED``. ``pcie_rx_ready`` and ``qe_tx_ready`` never wait on a
tag or a host-table entry.

Isolation handshake
-------------------

#. An event arrives on ``iso_event_*`` (FLR or unmasked error).
#. The block freezes the function one cycle later and sends a freeze
   notice on ``qe_frz`` (kind 0 or 1) two or more cycles after the event.
   No data beat of the function is taken on either port from 4 cycles
   after the event on; a cut TLP ends with an abort beat.
#. The engines drop the function's old traffic and answer with
   ``qe_frz_ack``. An acknowledgement for a function that is not frozen is
   ignored.
#. The walker frees the function's tags, lines and buffered completions and
   answers its pending host reads with UR completions. ``iso_done`` follows
   within 600 cycles of the event, counting cycles with ``pcie_tx_ready`` =
   1; the UR completion of an MRd to a frozen function or to no function
   follows within 600 such cycles of its arrival.
#. The block releases the function after ``iso_done``, the acknowledgement,
   and one completion-timeout window (``CPL_TIMEOUT`` x 64 cycles with
   ``pcie_rx_ready`` at 1) since the last scrub that freed a tag whose
   completion was outstanding. It sends ``qe_frz`` kind 2 and pulses
   ``iso_release``.

``CPL_TIMEOUT`` x 64 must exceed the host's longest completion latency,
counted in core cycles from a read's sop taken on ``pcie_tx`` to its
completion first offered on ``pcie_rx``, without the cycles in which
``pcie_rx_ready`` is 0. The host's latency counted in every cycle, link
included, is never less, so a ``CPL_TIMEOUT`` above it meets the rule.
Shorter, a late completion of a released function, or of a read lost in a
core reset, can match a new read (doc/model.rst). Both windows (release and
start-up) count only cycles with ``pcie_rx_ready`` at 1, so while
``qe_rx`` back-pressure keeps ``pcie_rx`` closed, a release and the first
tag after a core reset wait.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains
     - Effect
   * - ``rst_n`` low
     - core and ring
     - everything, including the registers; each domain releases through its
       own synchronizer
   * - PLL lock low (``PLL_CTRL`` reset or lock loss)
     - core only
     - outstanding reads, buffered completions, pending host reads, frozen
       vector, error status and counters lost; registers kept. The core
       reloads the configuration, then issues no tag for one
       completion-timeout window (cycles with ``pcie_rx_ready`` at 1) and
       drops every completion in it
   * - ``test_mode`` change
     - both
     - needs ``rst_n`` afterwards

While a domain is in reset, its ports accept nothing: ``ready``,
``np_ok`` and every ``valid`` output are 0 and inputs are ignored. The host
times out the reads that a core reset loses.

Power
-----

* VDD and VSS at 0.7 V from a regular bump array over the block. Static IR
  within the block at most 3% (21 mV) on each. The chip's own drop comes on
  top and must be budgeted at chip level.
* VDDA and VSSA at 0.7 V from two bumps directly over the PLL in the
  southwest corner, kept off the core grid. The PLL draws 2 mW; static IR at
  most 2% (14 mV).
* The bump positions are in the bump map made by ``make bumps``.

Hand-off
--------

``make views`` builds, under ``build/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``okabena_flr.gds``
   * - Abstract
     - ``okabena_flr.lef``
   * - Timing model, SS, TT, FF
     - ``okabena_flr_ss.lib``, ``okabena_flr_tt.lib``, ``okabena_flr_ff.lib``
   * - Netlist
     - ``okabena_flr.v``
   * - Parasitics
     - ``okabena_flr.spef``
   * - Constraints
     - ``okabena_flr.sdc``

The PLL's own views are committed in ``views/``: ``flr_pll.lef`` and
``flr_pll_ss.lib``, ``flr_pll_tt.lib``, ``flr_pll_ff.lib``. Its behavioural
model is ``models/flr_pll.v``. The block views were built from run r4's final
database (runs handoff_views and handoff_views2, ``runs/handoff_views.rst``);
the final run's views are not yet written.
