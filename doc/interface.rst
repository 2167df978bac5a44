Okabena-FLR interface specification
===================================

Okabena-FLR (``okabena_flr``) is the SR-IOV function isolation unit of the
host side of a 400 Gb/s SmartNIC. It sits between the PCIe Gen5 x16
controller (west) and the queue engines (east), carries one 64-byte beat per
cycle in each direction at 1.0 GHz, routes inbound TLPs to functions, tracks
the device's outstanding reads, and isolates a function on an FLR or error
event. This document is what verification works from: ports, beat formats,
registers and every rule that decides an observable outcome.

Functions
---------

* There are 4 PFs and ``NUM_VF`` VFs (parameter, default 32, 32 to 128,
  a multiple of 4). ``NUM_FUNC`` = 4 + ``NUM_VF``.
* Function numbers are 8 bits everywhere. Functions 0 to 3 are PF 0 to 3.
  PF ``p`` owns ``NUM_VF``/4 VF slots. VF ``n`` of PF ``p`` (``n`` from 1)
  is function 4 + ``p`` x (``NUM_VF``/4) + ``n`` - 1.
* A function is *enabled* when its PF has ``PF_ENABLE`` set and, for a VF,
  the PF has ``VF_ENABLE`` set and ``n`` <= ``NUM_VFS`` (``NUM_VFS`` values
  above ``NUM_VF``/4 count as ``NUM_VF``/4).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - ``core_clk``
     - ``u_pll/CLKOUT``, 10 x ``ref_clk``
     - 1.000 ns
     - everything but the ring node
   * - ``ring_clk``
     - port
     - 4.000 ns
     - ring node and staged configuration
   * - ``ref_clk``
     - port
     - 10.000 ns
     - PLL reference only
   * - ``test_clk``
     - port
     - 10.000 ns
     - both trees when ``test_mode`` = 1

* ``core_clk``, ``ring_clk`` and ``ref_clk`` are asynchronous to each other.
* ``rst_n`` is asynchronous and active low. It resets both domains. Each
  domain releases through its own two-flop synchronizer.
* At power-up ``rst_n`` is held low for at least four ``ref_clk`` periods
  with ``ref_clk`` running: the PLL's ``RST`` and ``FBDIV`` take known
  values only at ``ref_clk`` edges (PLL below). Later ``rst_n`` pulses may
  be of any width.
* PLL lock low resets the core domain alone, asynchronously. The core leaves
  reset two core cycles after lock is seen high through its synchronizer.
  A PLL reset written through ``PLL_CTRL`` drops lock and so resets the core.
* The PLL holds ``CLKOUT`` low while in reset or unlocked, and starts with a
  full high phase. Lock rises after 16 ``ref_clk`` cycles out of reset
  (behavioural model).

Core domain start-up
~~~~~~~~~~~~~~~~~~~~

After every core reset:

1. The core requests a configuration transfer from the ring node and waits
   for it (``STATUS.CORE_READY`` is 0 until it completes).
2. When the transfer completes, ``pcie_rx_ready``, ``qe_tx_ready`` and
   ``pcie_rx_np_ok`` may rise. Completions that arrive are dropped.
3. No tag is issued (``qe_tx_np_ok`` stays 0) for one completion-timeout
   window (``CPL_TIMEOUT`` x 64 cycles with ``pcie_rx_ready`` at 1) counted
   from the end of the transfer. Every completion that arrives in that window
   is dropped.

A core reset loses all core state: outstanding reads, buffered completions,
pending host reads (the host times them out), the frozen vector, error
status and counters. The ring node and its registers are not affected.

No port accepts a transfer while the logic behind it is in reset: in core
reset ``pcie_rx_ready``, ``qe_tx_ready``, both ``np_ok`` outputs,
``pcie_tx_valid``, ``qe_rx_valid``, ``qe_frz_valid``, ``iso_done_valid`` and
``iso_release_valid`` are 0, and ``iso_event_*`` and ``qe_frz_ack_*`` are
ignored. In ring reset ``ring_out_valid`` is 0 and ring flits are dropped.

A core reset ends every TLP under way. The block drops beats on ``pcie_rx``
and ``qe_tx`` up to the next ``sop``, and a receiver discards a TLP from the
block that the reset left without its ``eop``.

Modes
~~~~~

* ``func``: ``test_mode`` = 0, ``scan_en`` = 0.
* ``shift``: ``test_mode`` = 1, ``scan_en`` = 1. Both trees run on
  ``test_clk``, the reset synchronizers pass ``rst_n`` straight through, and
  16 scan chains (``scan_in[k]`` to ``scan_out[k]``) shift on ``test_clk``.
  Chains are inserted after synthesis; in the RTL ``scan_out`` is 0.
* Entering or leaving ``test_mode`` needs a reset (``rst_n``) afterwards.

Ports
-----

* West (``pcie_*``, ``iso_*``) and east (``qe_*``) budgets are the
  neighbour's share, from the port to or from the neighbour's register
  clock: the export's latency (``clk_out_w`` west, ``clk_out_e`` east) plus
  the neighbour's tree, 200 ps.
* Ring and test budgets are from the port to or from the mean clock arrival
  at the block's registers behind it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``ref_clk``
     - in
     - 1
     - W
     - 
     - PLL reference, 100 MHz
   * - ``ring_clk``
     - in
     - 1
     - N
     - 
     - ring clock, 250 MHz
   * - ``test_clk``
     - in
     - 1
     - S
     - 
     - scan clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - W
     - async
     - reset, active low
   * - ``clk_out_w``, ``clk_out_e``
     - out
     - 1
     - W, E
     - 150 +/- 20 ps
     - core clock for the neighbours
   * - ``pcie_rx_valid``, ``_sop``, ``_eop``
     - in
     - 1
     - W
     - 400 ps
     - inbound beat
   * - ``pcie_rx_data``
     - in
     - 512
     - W
     - 400 ps
     - payload
   * - ``pcie_rx_hdr``
     - in
     - 128
     - W
     - 400 ps
     - TLP header, valid with ``sop``
   * - ``pcie_rx_ready``
     - out
     - 1
     - W
     - 400 ps
     - beat taken when ``valid`` and ``ready``
   * - ``pcie_rx_np_ok``
     - out
     - 1
     - W
     - 400 ps
     - a non-posted request may be presented
   * - ``pcie_tx_valid``, ``_sop``, ``_eop``, ``_abort``
     - out
     - 1
     - W
     - 400 ps
     - outbound beat
   * - ``pcie_tx_data``, ``pcie_tx_hdr``
     - out
     - 512, 128
     - W
     - 400 ps
     - payload, header
   * - ``pcie_tx_ready``
     - in
     - 1
     - W
     - 400 ps
     - controller takes the beat
   * - ``pcie_tx_np_ok``
     - in
     - 1
     - W
     - 400 ps
     - controller can take 8 more non-posted TLPs
   * - ``qe_rx_valid``, ``_sop``, ``_eop``, ``_abort``
     - out
     - 1
     - E
     - 500 ps
     - beat to the engines
   * - ``qe_rx_data``, ``qe_rx_hdr``
     - out
     - 512, 128
     - E
     - 500 ps
     - payload, header
   * - ``qe_rx_function``, ``_queue``, ``_handle``
     - out
     - 8, 10, 10
     - E
     - 500 ps
     - function, queue, request handle
   * - ``qe_rx_ready``
     - in
     - 1
     - E
     - 500 ps
     - engines take the beat
   * - ``qe_tx_valid``, ``_sop``, ``_eop``
     - in
     - 1
     - E
     - 500 ps
     - beat from the engines
   * - ``qe_tx_data``, ``qe_tx_hdr``
     - in
     - 512, 128
     - E
     - 500 ps
     - payload, header
   * - ``qe_tx_function``, ``_queue``, ``_handle``
     - in
     - 8, 10, 10
     - E
     - 500 ps
     - function, queue, request handle
   * - ``qe_tx_ready``
     - out
     - 1
     - E
     - 500 ps
     - block takes the beat
   * - ``qe_tx_np_ok``
     - out
     - 1
     - E
     - 500 ps
     - a device read may be presented
   * - ``qe_frz_valid``
     - out
     - 1
     - E
     - 500 ps
     - freeze or release notice
   * - ``qe_frz_function``, ``qe_frz_kind``
     - out
     - 8, 2
     - E
     - 500 ps
     - 0 FLR freeze, 1 error freeze, 2 release
   * - ``qe_frz_ack_valid``, ``qe_frz_ack_function``
     - in
     - 1, 8
     - E
     - 500 ps
     - engines have dropped the function's old traffic
   * - ``iso_event_valid``, ``_function``, ``_kind``
     - in
     - 1, 8, 1
     - W
     - 450 ps
     - isolation event, kind 0 FLR, 1 error
   * - ``iso_done_valid``, ``iso_done_function``
     - out
     - 1, 8
     - W
     - 450 ps
     - scrub of the function finished
   * - ``iso_release_valid``, ``iso_release_function``
     - out
     - 1, 8
     - W
     - 450 ps
     - function released from isolation
   * - ``ring_in_valid``, ``_cmd``, ``_node``, ``_addr``, ``_data``
     - in
     - 1, 2, 4, 12, 32
     - N
     - 1.6 ns of 4.0 ns
     - ring flit in
   * - ``ring_out_valid``, ``_cmd``, ``_node``, ``_addr``, ``_data``
     - out
     - 1, 2, 4, 12, 32
     - N
     - 1.6 ns of 4.0 ns
     - ring flit out
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - S
     - 30% of 10 ns
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - S
     - 30% of 10 ns
     - scan chains

Beats and TLPs
--------------

* A beat moves at an edge where ``valid`` and ``ready`` are both high. A
  receiver uses the other signals only at that edge. While ``ready`` is low
  the sender keeps the beat, except for an isolation kill (below).
* A TLP is one or more beats, the first with ``sop``, the last with ``eop``
  (both on a one-beat TLP). ``hdr`` is valid on the ``sop`` beat.
  ``hdr[32k+31:32k]`` holds header DW ``k``, bit 31 being the most
  significant bit of its first byte, as in the PCIe header diagrams.
* Data beats are 64 bytes. A TLP carries at most 256 bytes (4 beats).
  Device reads (``qe_tx``) and host reads (``pcie_rx``) ask for at most
  64 bytes within one 64-byte block, so each completion is one beat.
* ``abort`` (``pcie_tx``, ``qe_rx``) is set only on a beat with ``eop`` that
  ends a TLP cut short by isolation. Such a beat carries no data; the
  receiver discards the whole TLP. The function, queue and handle of an
  abort beat are free.

Header fields used (DW0 for all, then by kind):

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - Fmt, Type
     - DW0[31:29], DW0[28:24]
   * - Tag[9], TC, Tag[8], Attr[2]
     - DW0[23], DW0[22:20], DW0[19], DW0[18]
   * - Attr[1:0], Length (DW)
     - DW0[13:12], DW0[9:0]
   * - Request: Requester ID, Tag[7:0]
     - DW1[31:16], DW1[15:8]
   * - Request address, 4 DW header
     - DW2 = A[63:32], DW3[31:2] = A[31:2]
   * - Request address, 3 DW header
     - DW2[31:2] = A[31:2], A[63:32] = 0
   * - Completion: Completer ID, Status, Byte Count
     - DW1[31:16], DW1[15:13], DW1[11:0]
   * - Completion: Requester ID, Tag[7:0], Lower Address
     - DW2[31:16], DW2[15:8], DW2[6:0]

Kinds: MRd (Fmt 000 or 001, Type 00000, non-posted), MWr (Fmt 010 or 011,
Type 00000, posted), Cpl (Fmt 000, Type 01010), CplD (Fmt 010, Type 01010).
A tag is 10 bits, {Tag[9], Tag[8], Tag[7:0]}.

Host to device: ``pcie_rx``
---------------------------

Each TLP is classified on its ``sop`` beat.

* **MWr, MRd (host requests)** are decoded by address (below). A request to
  an enabled function that is not frozen leaves on ``qe_rx`` unchanged, with
  ``qe_rx_function`` the function, ``qe_rx_queue`` the address bits
  [21:12] that lie below the stride (bits at and above stride log2 read 0),
  and ``qe_rx_handle`` the host-table entry for an MRd (0 for an MWr).
* **An MRd** to an enabled function takes a host-table entry (below),
  frozen or not. It is answered by the engines, or by a UR completion.
* **A request that decodes to no enabled function** is dropped (MWr) or
  answered with a UR completion from the function-less entry (MRd, Completer
  ID = PF 0's routing ID). Counted in ``REQ_UNCLAIMED``.
* **A request to a frozen function** is dropped before ``qe_rx``. An MRd
  gets a UR completion. A request already on its way is killed at the east
  kill point (isolation).
* **Cpl, CplD** (completions to device reads) are looked up by tag (below).
  An accepted completion leaves on ``qe_rx`` as a one-beat completion.
* **Any other kind** is dropped and counted in ``REQ_UNCLAIMED``.
* ``pcie_rx_ready`` never waits on a tag or a host-table entry. It falls
  only in core reset, while the configuration is not loaded, when
  ``qe_rx`` back-pressure fills the request path, or while completions
  buffered under back-pressure drain: once a line has waited 64 cycles in
  which ``qe_rx`` could take a beat, ``pcie_rx_ready`` falls at the next
  TLP boundary until no completion waits in the buffer. This bounds the
  wait of every buffered completion to 1,000 cycles with ``qe_rx`` ready
  (``doc/datapath.rst``, "Wait of a buffered completion"). At full load
  from an empty buffer no completion waits and ``pcie_rx_ready`` stays
  high.
* ``pcie_rx_np_ok`` is 1 while 3 or more host-table entries are free and the
  core is ready. The controller presents an MRd only in a cycle with
  ``pcie_rx_np_ok`` = 1; posted requests and completions may pass it. An MRd
  presented with ``pcie_rx_np_ok`` = 1 may be held while ``pcie_rx_ready``
  is 0. An MRd
  presented with ``pcie_rx_np_ok`` = 0 and no free entry is dropped and
  counted in ``REQ_UNCLAIMED``.

Address decode
~~~~~~~~~~~~~~

For each PF ``p`` with ``PF_ENABLE`` set, stride log2 ``S``
(``CTRL.STRIDE_LOG2``, 12 to 47) and base ``B`` (``BASE``, bits below ``S``
ignored), address ``A`` hits slot ``s`` = ``A[63:S]`` - ``B[63:S]`` when
0 <= ``s`` <= ``V``, where ``V`` is the effective ``NUM_VFS`` if
``VF_ENABLE`` is set, else 0. Slot 0 is the PF and slot ``n`` is VF ``n``,
as in the fixed-stride example of the PCIe SR-IOV overview. If several PFs
hit, the lowest ``p`` wins.

Routing IDs
~~~~~~~~~~~

* PF ``p``: ``RID.PF_RID``.
* VF ``n`` of PF ``p``: ``PF_RID`` + ``FIRST_VF_OFFSET`` + (``n`` - 1) x
  ``VF_STRIDE``, modulo 2^16.
* Software keeps routing IDs of enabled functions distinct. The table is
  rebuilt by the core on each configuration transfer.

Completion lookup
~~~~~~~~~~~~~~~~~

A completion with tag ``T`` is accepted when all of these hold, else it is
dropped and counted in ``CPL_DROPPED``:

* 256 <= ``T`` <= 767; the tag index is ``T`` - 256;
* the index is outstanding (issued, its completion not yet accepted);
* its Requester ID (DW2[31:16]) equals the routing ID of the entry's
  function;
* that function is not frozen, and the core is past its start-up window.

An accepted completion's data beat is stored in the entry's buffer line and
later leaves on ``qe_rx`` with:

* ``qe_rx_function``, ``_queue``, ``_handle``: the values of the read on
  ``qe_tx``;
* ``qe_rx_hdr``: DW0 = 0x4A000000 | (byte count / 4), DW1[11:0] = byte
  count, DW1[15] = 1 if the completion's status was not SC (0 otherwise),
  other bits 0. Byte count is 4 x the read's Length;
* ``qe_rx_data``: the completion's data beat as received (all 0 for a Cpl or
  a status other than SC);
* ``sop`` = ``eop`` = 1, ``abort`` = 0.

Completions leave in any order, not necessarily the order of arrival.

Latency: a completion accepted at edge ``n`` is written into the payload
buffer at edge ``n`` + 3. When ``qe_rx`` is ready and holds no backlog it
leaves by the bypass and is taken on ``qe_rx`` at edge ``n`` + 5.
``cpl_write_latency_cycles`` counts edges from ``n`` to the write inclusive
(planned 4, bound 5); the bench infers it from the bypass as (take edge -
accept edge - 1).

Ordering at ``qe_rx``
~~~~~~~~~~~~~~~~~~~~~

* A completion never leaves ``qe_rx`` before a posted request (MWr) that was
  accepted on ``pcie_rx`` ahead of it and has not been dropped.
* Requests leave ``qe_rx`` in their ``pcie_rx`` order.
* A request accepted at edge ``n`` is taken at edge ``n`` + 5 at the
  earliest. At the merge, request beats go ahead of completion beats.
* Beats of one TLP leave back to back, with no other beat between them.

Device to host: ``qe_tx``
-------------------------

* **MRd (device read)**: one beat, Length 1 to 16 DW, within one 64-byte
  block. It takes a tag index and a buffer line, and leaves on ``pcie_tx``
  with Requester ID = routing ID of ``qe_tx_function`` and tag = 256 +
  index. The engines present a read only in a cycle with ``qe_tx_np_ok`` and
  ``qe_tx_ready`` both 1; a read taken at an edge with ``qe_tx_np_ok`` = 0 is
  dropped and counted in ``REQ_UNCLAIMED``.
* **MWr (device write)**: leaves on ``pcie_tx`` with Requester ID stamped,
  all other header and data bits unchanged.
* **Cpl, CplD (completion to a host read)**: ``qe_tx_handle`` names the
  host-table entry. It is sent when that entry is valid, belongs to
  ``qe_tx_function`` and the function is not frozen; the entry is freed when
  the beat is taken from ``qe_tx``, and the completion leaves with
  Completer ID = routing ID of the function, all else unchanged. Otherwise it
  is dropped and counted in ``CPL_DROPPED``.
* A TLP of a function that is frozen or not enabled is dropped at intake
  (a read before it takes a tag).
* ``qe_tx_ready`` never waits on a tag or a host-table entry.
* ``qe_tx_np_ok`` is 1 while 3 or more tags and 3 or more buffer lines are
  free, ``pcie_tx_np_ok`` is 1, the core is ready and past its start-up
  window.
* ``pcie_tx_np_ok`` = 1 promises that the controller can take 8 more
  non-posted TLPs. So a read never holds ``pcie_tx``, and posted requests
  and completions are never stuck behind a read.
* TLPs of one function leave ``pcie_tx`` in their ``qe_tx`` order.
  UR completions are inserted only between TLPs and take one slot each. A UR
  completion without Relaxed Ordering (Attr[1]) does not pass a posted
  request taken on ``qe_tx`` before the MRd's acceptance or, for a scrub's UR,
  before the event of its function.

Host request table
~~~~~~~~~~~~~~~~~~

64 entries. An entry holds the MRd's Requester ID, tag (10 bits), TC, Attr
(3 bits), Lower Address (A[6:0] with A[1:0] = 0), byte count (4 x Length,
modulo 4096) and function. The entry number is ``qe_rx_handle``. An entry
is freed by the engines' completion, or when the UR reader takes it for its
UR completion, a few cycles before that completion is sent; a new read may
get its handle in between.
Clearing a function's enable leaves its pending host reads in the table
until an event for the function scrubs them; software sends an FLR before
it disables a function.

UR completion
~~~~~~~~~~~~~

One beat: DW0 = Cpl (Fmt 000, Type 01010) with the request's Tag[9:8], TC
and Attr, Length 0; DW1 = {Completer ID, Status 001, BCM 0, byte count};
DW2 = {Requester ID, Tag[7:0], 0, Lower Address}; DW3 = 0; data 0;
``sop`` = ``eop`` = 1. Completer ID is the routing ID of the entry's
function (PF 0's for a function-less entry).

Isolation
---------

Events
~~~~~~

``iso_event_valid`` with a function below ``NUM_FUNC`` is an event. An FLR
(kind 0) is always taken. An error (kind 1) sets the function's
``ERR_STATUS`` bit and is taken unless its ``ERR_MASK`` bit is set. Other
events are ignored. One event per cycle. Events are taken from the first
cycle after core reset; until the configuration has loaded, every
``ERR_MASK`` bit acts as 0.

A taken event for function ``F`` at edge ``n``:

* sets ``F``'s frozen bit at ``n`` + 1;
* sends one freeze notice on ``qe_frz`` (``kind`` = event kind), taken by the
  engines without handshake, at ``n`` + 2 or later (a release notice never
  delays it);
* from edge ``n`` + 4 on, no data beat of ``F`` is taken on ``pcie_tx`` or
  ``qe_rx``. ``iso_kill_latency_cycles`` counts edges from ``n`` to the last
  data beat of ``F`` taken on either port, inclusive (planned 4, bound 6).
  UR completions and abort beats are not data beats.

Kill points
~~~~~~~~~~~

The last stage of ``pcie_tx`` and of ``qe_rx`` checks every beat against
the frozen vector. A TLP of ``F`` taken before ``F``'s event counts as a TLP
of a frozen function from the event on, also after ``F``'s release: no data
beat of it is taken from edge ``n`` + 4 on.

* A TLP of a frozen function whose ``sop`` beat has not been taken is not
  sent. A read so dropped returns its tag and line at once. A completion to
  a host read so dropped is answered with a UR completion built from its
  header (Requester ID, tag, TC, Attr, Lower Address, Byte Count).
* A TLP of a frozen function whose ``sop`` beat has been taken ends with
  one beat carrying ``eop`` = 1 and ``abort`` = 1; its other beats are
  dropped.
* An isolation kill may withdraw an untaken beat (``valid`` falls) or replace
  it with the abort beat while ``ready`` is low. Neighbours use signals only
  at an edge where ``valid`` and ``ready`` are both high.

Scrub
~~~~~

A walker scrubs the tag table and the host request table against the set of
frozen functions. For a frozen function ``F`` it:

* frees every outstanding tag of ``F`` and its buffer line; a later
  completion to that tag is dropped by the lookup rules;
* frees every buffered completion of ``F`` without sending it;
* sends one UR completion on ``pcie_tx`` for every pending host read of
  ``F`` (and of the function-less entries), and frees the entry.

``iso_done_valid`` with ``F`` is given once, for each taken event, when a
scrub that started after the event has finished and every UR completion for
``F``'s entries has been taken on ``pcie_tx``. ``scrub_cycles`` counts
cycles from the event edge to ``iso_done`` (bound 600).
Several ``iso_done`` notices due in one cycle leave one per cycle.

While ``F`` is frozen every new MRd to it gets a UR completion, within 600
cycles of its arrival, as does every MRd that decodes to no function. The
600-cycle bounds on ``iso_done`` and on the UR completion of an MRd to a
frozen function or to no function count cycles with ``pcie_tx_ready`` = 1.

Release
~~~~~~~

``F`` is released when all of these hold:

* ``iso_done`` has been given for ``F``'s latest event;
* ``qe_frz_ack`` for ``F`` has been taken after ``F``'s latest freeze notice
  (one sampled at the edge at which the engines take the notice is not
  after it);
* one completion-timeout window has passed since the last scrub that freed
  a tag whose completion was still outstanding (so no late completion can
  match a reissued tag of a released function). The window counts only
  cycles with ``pcie_rx_ready`` at 1. ``CPL_TIMEOUT`` x 64 must exceed the
  host's longest completion latency, counted from a read's sop taken on
  ``pcie_tx`` to its completion first offered on ``pcie_rx``, without the
  cycles in which ``pcie_rx_ready`` is 0.

On release the frozen bit clears, a notice with ``kind`` = 2 leaves on
``qe_frz`` and ``iso_release_valid`` pulses with ``F``. An acknowledgement
for a function that is not frozen is ignored.

* Once all three hold, the release notice follows within ``NUM_FUNC`` + 10
  cycles, one cycle more for each freeze notice sent meanwhile.
* With the release notice taken at edge r: an event sampled at r - 2 or
  earlier holds the release back; one sampled at r - 1 comes after it and
  freezes ``F`` again. Traffic of ``F`` taken on ``pcie_rx`` from edge r - 2
  on, and on ``qe_tx`` from edge r - 1 on, is handled as that of a released
  function; earlier traffic taken while ``F`` was frozen is dropped.

Other functions
~~~~~~~~~~~~~~~

A scrub takes no slot on ``qe_rx`` and only the UR completions' slots on
``pcie_tx``. ``iso_lost_slots`` counts, over each scrub (event to
``iso_done``) with every source valid and every sink ready, the cycles in
which ``qe_rx`` or ``pcie_tx`` moved no beat, less the beats of ``F`` that
were dropped there; bound 0.

Register ring
-------------

The ring runs on ``ring_clk``. Each cycle a node takes one flit from
``ring_in_*`` and gives one on ``ring_out_*`` at the next edge.

.. list-table::
   :header-rows: 1

   * - ``cmd``
     - Flit
   * - 0
     - write ``data`` to ``addr`` of node ``node``
   * - 1
     - read ``addr`` of node ``node``
   * - 2
     - write acknowledge (``data`` = written value)
   * - 3
     - read data

A valid write or read flit whose ``node`` equals the block's node number
(parameter ``RING_NODE``, default 2) is replaced, one cycle later, by its
acknowledge or read-data flit with the same ``node`` and ``addr``. Every other
flit passes unchanged one cycle later. Addresses are byte addresses of 32-bit
registers; unused addresses read 0 and ignore writes.

Register map
~~~~~~~~~~~~

Staged registers (S) are written by the ring and reach the core at the next
``COMMIT``. Status registers (R) are snapshots of core state, refreshed at
least every 40 ring cycles.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Kind
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4F4B0001 with [15:8] = ``NUM_VF``
     - block identity
   * - 0x004
     - ``COMMIT``
     - WO
     - 
     - any write starts a configuration transfer
   * - 0x008
     - ``CPL_TIMEOUT``
     - S
     - 16
     - [19:0] completion-timeout window, units of 64 core cycles with
       ``pcie_rx_ready`` at 1
   * - 0x010
     - ``PLL_CTRL``
     - RW
     - 0x00000A00
     - [0] PLL reset, [13:8] feedback divider; the divider changes only on a
       write made while [0] already reads 1; after ``rst_n`` the PLL pins
       equal the reset value (divider 10, out of reset)
   * - 0x014
     - ``STATUS``
     - RO
     - 
     - [0] PLL lock, [1] transfer busy, [2] core ready, [3] tags enabled
   * - 0x020
     - ``CPL_DROPPED``
     - R
     - 0
     - [31:0] completions dropped
   * - 0x024
     - ``UR_SENT``
     - R
     - 0
     - [31:0] UR completions sent
   * - 0x028
     - ``TLP_KILLED``
     - R
     - 0
     - [31:0] TLPs dropped or cut at kill points or at ``qe_tx`` intake
   * - 0x02C
     - ``REQ_UNCLAIMED``
     - R
     - 0
     - [31:0] requests matching no enabled function, and other drops
   * - 0x040 + 4k
     - ``ERR_MASK[k]``
     - S
     - 0
     - masks errors of functions 32k to 32k+31
   * - 0x080 + 4k
     - ``FROZEN[k]``
     - R
     - 0
     - frozen bits of functions 32k to 32k+31
   * - 0x0A0 + 4k
     - ``ERR_STATUS[k]``
     - R
     - 0
     - error bits of functions 32k to 32k+31, sticky
   * - 0x0C0 + 4k
     - ``ERR_CLEAR[k]``
     - S
     - 0
     - bits set here clear ``ERR_STATUS`` at the next ``COMMIT``, once
   * - 0x100 + 0x20p
     - ``BASE_LO``
     - S
     - 0
     - PF ``p`` aperture base A[31:0]
   * - 0x104 + 0x20p
     - ``BASE_HI``
     - S
     - 0
     - A[63:32]
   * - 0x108 + 0x20p
     - ``CTRL``
     - S
     - 0x0000000C
     - [5:0] stride log2, [8] PF enable, [9] VF enable, [23:16] NumVFs
   * - 0x10C + 0x20p
     - ``RID``
     - S
     - 0
     - [15:0] PF routing ID
   * - 0x110 + 0x20p
     - ``VF_RID``
     - S
     - 0
     - [15:0] First VF Offset, [31:16] VF Stride

``k`` runs from 0 to 7 (``k`` x 32 >= ``NUM_FUNC`` reads 0). Staged fields
read back as last written; bits outside the listed fields read 0 and ignore
writes.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A ``COMMIT`` (or a core request after core reset) copies every staged
register into a held copy, then a synchronized request and acknowledge
hand it to the core, which loads it whole in one cycle. ``STATUS.BUSY``
reads 1 while a transfer runs, from the ``COMMIT`` write or the core's
request until the acknowledge is back. A
``COMMIT`` during a transfer starts another one after it. The core applies a
new configuration between beats: traffic in flight completes under the
configuration it started with.

PLL
---

* ``flr_pll`` (instance ``u_pll``) multiplies ``ref_clk`` by the feedback
  divider (10 at reset). Its reset and divider come from ``PLL_CTRL``
  through ``ref_clk`` flops: ``RST`` follows ``PLL_CTRL[0]`` at the third
  or fourth ``ref_clk`` edge after the write, and ``FBDIV`` takes the register's
  divider at the edges before which both the synchronized reset and ``RST``
  read 1, so only while ``RST`` is 1 (``doc/control.rst``, PLL control
  pins). ``PLL_CTRL[0]`` held at 1 for 30 ns or more loads the divider.
  While ``test_mode`` is 1 both hold.
* ``rst_n`` changes ``RST`` and ``FBDIV`` only at ``ref_clk`` edges. A PLL
  locked at divider 10 and out of reset keeps running through ``rst_n``.
  Any other PLL is reset: ``RST`` rises at the second ``ref_clk`` edge
  after ``rst_n`` falls, ``FBDIV`` takes 10 one edge later, and ``RST``
  falls at the fourth or fifth edge after ``rst_n`` rises; the PLL then
  locks at divider 10 and the core leaves reset after lock
  (``doc/control.rst``, PLL control pins).
* Lock is synchronized into the core domain (core reset) and the ring domain
  (``STATUS.PLL_LOCK``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Bound
   * - ``rx_beats_per_kcycle``
     - beats taken on ``qe_rx`` per 1000 cycles, over a window with every
       source valid and every sink ready
     - >= 1000
   * - ``tx_beats_per_kcycle``
     - the same on ``pcie_tx``
     - >= 1000
   * - ``cpl_write_latency_cycles``
     - worst, accept edge to payload write, inclusive
     - <= 5
   * - ``iso_kill_latency_cycles``
     - worst, event edge to the last data beat of the function, inclusive
     - <= 6
   * - ``scrub_cycles``
     - worst, event edge to ``iso_done`` under full load
     - <= 600
   * - ``iso_lost_slots``
     - worst, over scrubs under full load
     - 0
