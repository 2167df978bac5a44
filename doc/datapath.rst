Okabena-FLR datapath microarchitecture
======================================

The datapath (``flr_dpath``) carries both TLP paths of ``okabena_flr``
between the PCIe controller and the queue engines, keeps the tag table, the
completion payload buffer and the host request table, and runs the walker
that scrubs them. The isolation controller (``iso``), the register ring and
the clock and reset logic sit outside it. These notes give the pipelines edge
by edge and every hazard we handled. Port behaviour is defined in the
Okabena-FLR interface specification.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``rx``
     - ``pcie_rx`` input stage, classify, completion check, request queue
       (4 beats), ``pcie_rx_ready`` and ``pcie_rx_np_ok``
   * - ``fdec``
     - aperture constants (two register stages), two-cycle address decode,
       routing-ID table, enabled vector
   * - ``tagtab``
     - 8 tag banks (``sram_tag_bank``), valid, ready and error bitmaps,
       tag issue, drain pick, walker tag scan, free count
   * - ``cplbuf``
     - payload array (8 ``sram_payload``), two drain queues, bypass, the
       ``qe_rx`` merge stage
   * - ``hrt``
     - host table (2 ``sram_host``), entry flags, write buffer, UR reader,
       walker host scan
   * - ``tx``
     - ``qe_tx`` input stage, intake checks, tag issue, ID stamping,
       transmit queue (4 beats), UR merge
   * - ``port_buffer``
     - output buffer and kill point of one port (3 entries on ``qe_rx``,
       2 on ``pcie_tx``)
   * - ``walker``
     - pass control, frozen snapshot, count of UR completions not yet taken
   * - ``beat_fifo``
     - small FIFO used by the request queue and the drain queues

Every input port is registered at the pin and every output port comes from
a register. The two ``ready`` inputs are the exception: a beat moves at an
edge where ``valid`` and ``ready`` are both high, so ``qe_rx_ready`` and
``pcie_tx_ready`` select the next value of the output buffer directly. All
other logic sees only registered state, so these two inputs drive only the
buffer's load multiplexers (about 2,100 flops on ``qe_rx``, 1,400 on
``pcie_tx``). Resets are synchronous and reach only valid bits, pointers,
counts and bitmaps; wide data registers have no reset.

Tags and lines
--------------

* 512 tag indices, bank = index[2:0], row = index[8:3]. The link tag is
  256 + index, so Tag[9] = index[8] and Tag[8] = not index[8]. A completion
  tag is legal when Tag[9] differs from Tag[8]; its index is
  {Tag[9], Tag[7:0]}.
* The buffer line of a tag is fixed by its index: group = index[2], row =
  {index[8:3], index[1:0]}. A tag and its line are always taken and freed
  together, so one bitmap (valid) serves as both the free-tag and the
  free-line bitmap. The entry's line field is not used.
* Issue rotates over the banks in the order 0, 4, 1, 5, 2, 6, 3, 7, so
  consecutive reads alternate payload groups. The offer (bank and row) is
  chosen one cycle ahead from the valid bitmap with a 64-bit find-first and
  find-last per bank (no 512-entry encoder) and registered. The bitmap does
  not yet show an issue of the current cycle, so after an issue the bank
  issued now comes last in the rotation and is offered again only with a
  second free row: its lowest free row, or its highest when the lowest is the
  row issued now. So a read finds a tag whenever one is free, also when the
  last free tags sit in one bank. The tag table writes one bank per cycle,
  also for two issues in a row from one bank.
* Tag entry (64 bits): function [7:0], queue [17:8], handle [27:18],
  byte count [34:28]; bits [63:35] are spare.

.. list-table::
   :header-rows: 1

   * - Bitmap (512 flops each)
     - Set by
     - Cleared by
   * - valid
     - issue
     - drain read or bypass, drain free of a frozen line (one edge after
       the drain choice), kill-point return, walker free, core reset
   * - ready
     - payload write (also on a bypass, whose free clears it one edge
       later)
     - the same frees
   * - error
     - payload write (status not SC)
     - not cleared; read only while ready is set

The free-line count is a counter. A line is busy from the issue of its tag
until its completion has left the ``qe_rx`` buffer (taken, or dropped at the
kill point), or until the walker, a frozen-head free or a kill-point return
frees it. The drain frees the tag when it reads the line or takes the
bypass, but the beat then waits in the merge stage and the ``qe_rx`` buffer,
so the line is counted free only when that beat leaves the buffer. A free
line always has a free tag, so the one count serves both rules. Other frees
are bitmap clears, so a bit cleared twice in one cycle (for example by the
drain and the walker) is counted once by comparing the free sources.
The drain choice is registered as one index and its clear lands one edge
later. In that cycle the index still reads valid, and after a bypass also
ready, so the drain candidates, the walker free, the completion lookup and
the kill-point return all exclude the pending index, and a free of it is
not counted again. Frees
reach the count one cycle after their clear; issues are counted at once, so
the count never shows more free lines than there are. ``qe_tx_np_ok`` is
registered and is 1 while the count is 3 or more, ``pcie_tx_np_ok``
(registered at the pin) is 1, ``core_ready`` and ``tags_enabled`` are 1, and
the routing-ID table is filled. The two registers between the count and the
port and the intake stage let at most 3 reads pass after the count falls
below 3, and each finds a tag.

Completion path
---------------

Edges are counted from the edge ``n`` that takes the completion on
``pcie_rx``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - n
     - input registers (S1); completion kind, legal tag and tag index
       formed from the pins and registered
   * - n+1
     - tag bank read address sampled; kind, zero-data and error
       flags registered; Requester ID compared with the routing ID of every
       function, match vector registered (S2)
   * - n+2
     - bank mux; match bit and frozen bit of the entry's function, valid and
       not ready, ``tags_enabled``, same-index completion in S3, reissue
       check; result registered (S3)
   * - n+3
     - payload write; ready bit set, or the bypass frees the tag; merge
       stage loaded
   * - n+4
     - ``qe_rx`` output register loaded
   * - n+5
     - taken on ``qe_rx`` (bypass, ``qe_rx`` ready, no backlog)

``cpl_write_latency_cycles`` is 4. A Cpl or a completion with a status other
than SC is written with zero data. The drained header is built from the
entry's byte count and the error bit.

Request path
------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - n
     - input registers (S1); address bits 63:12 (3 DW or 4 DW header)
       formed from the pins and registered
   * - n+1
     - per-PF compare on address bits 63:12 as a tree of (greater, equal)
       pairs: A >= low, A < high, slot
       = A[S+5:S] - B[S+5:S] (low and high are multiples of 2^S, so A needs
       no mask)
   * - n+2
     - lowest PF wins, function number, queue bits, frozen check, host
       entry allocated for an MRd; result registered (S3)
   * - n+3
     - merge stage (from S3 or from the request queue)
   * - n+4
     - ``qe_rx`` output register
   * - n+5
     - taken on ``qe_rx`` at the earliest

Non-sop beats follow the decision made on their TLP's sop beat.
``pcie_rx_ready`` is registered; it is 1 when ``core_ready`` is 1 and the
beats in S1 to S3, the request queue and a possible beat at the next edge
fit in the 4-beat queue. Completions never wait, so ``pcie_rx_ready`` falls
only when ``qe_rx`` back-pressure fills the request queue.

* The request queue's head read mux and its fall-through select (queue
  head or S3) are split into 11 slices of 61 bits (670 bits in all). Each
  slice has its own registered copy of the read pointer and of the
  queue's not-empty flag (``beat_fifo`` parameter ``COPIES``), so that no
  register drives more than 61 of the 670 selects. Reason: run signoff5's
  worst setup path at SS, ``u_rx.u_queue.read_pointer[1]`` to
  ``u_cplbuf.stage_data[131]`` (-563.4 ps), ran through the single
  pointer's buffer tree. The copies equal the single registers in every
  cycle; behaviour is unchanged.
* The completion check's function test (``open_function`` at the entry's
  function) is selected in the tag table: one select a bank, on that
  bank's read data beside its register file, then the looked-up bank's
  bit (``lookup_open``). Reason: run signoff5's worst setup path at FF
  (-106.8 ps) ran from a tag bank's ``rdata_out`` through the 8-bank
  read mux and the 68-function select to ``u_rx.count_cpl_dropped``.
  Same value as before in every cycle.

Merge at qe_rx and ordering
---------------------------

At each edge the merge stage loads one beat, in this order of priority:

#. a request beat (request queue head, or S3 when the queue is empty);
#. a read of a queued line of the group not being written;
#. the completion being written at this edge (bypass).

A request TLP in progress holds the merge until its ``eop``, so no beat
comes between its beats. The merge loads only while the ``qe_rx`` buffer
count plus the merge stage is 2 or less, which keeps the 3-entry buffer from
overflowing without looking at ``qe_rx_ready``.

Both paths reach the merge at n+3. A completion taken at ``n`` can be merged
at n+3 at the earliest, and every request taken before ``n`` is then already
in the request queue or in S3, and goes first. So no completion passes an
earlier posted request (review case 4).

Drain and bypass
----------------

* Each bank keeps a registered first-ready row. The pick rotates over banks
  whose read port is free of the lookup and which have no entry in the
  drain; at most one entry a bank is in the drain, so each group queue (4
  entries, one for each bank of the group) never overflows. The bank is
  released one cycle after its entry leaves, so that its candidate is
  current.
* Each bank also keeps the row of its entry in the drain and a stale bit.
  From the pick until the entry leaves, the stale bit is set in any cycle in
  which the row's ready bit is clear. A stale entry counts as not ready at
  the head. So an entry freed by the walker or a kill-point return while it
  waits, whose index is then issued again and becomes ready for another read,
  is dropped instead of drained with the old read's metadata.
* The metadata (function, queue, handle, byte count) is read from the tag
  bank at the pick edge and pushed one cycle later into the queue of the
  line's group.
* At each edge one queue head is considered: the group not being written, or
  alternating groups when nothing is written. A head is its bank's drain
  entry, so each bank keeps the ready bit of its drain row with the stale
  bit, the error bit taken at the pick and the frozen bit of the entry's
  function; both heads select these bits by their bank before the choice. The chosen head is rechecked against the current ready bit, the
  stale bit and the frozen vector:

  .. list-table::
     :header-rows: 1

     * - Ready
       - Frozen
       - Action
     * - 0 or stale
       - any
       - dropped (the walker or a return freed it)
     * - 1
       - 1
       - freed without a read or a ``qe_rx`` slot
     * - 1
       - 0
       - read at this edge, freed, data to the merge stage, when a merge
         slot is free; with none free it stays the head, queued

* When no head is read at a write edge, the arriving completion bypasses the
  array and its tag is freed at once (its bitmap clear lands one edge
  later, like every drain free). So a stream of writes to one group
  never starves the drain.
* No bypass is taken in a cycle that frees a frozen head: the tag table
  registers one clear a cycle, so the arriving completion stays in the array
  and is drained later. Before this rule the table kept the frozen head's
  clear only, and the bypassed completion was drained a second time and left
  ``qe_rx`` twice (bench check in ``+test=kill_stall``, task
  ``frozen_drain_bypass_rounds``).
* In steady state with ``qe_rx`` ready every completion takes the bypass and
  the output moves one beat a cycle. After back-pressure the backlog drains
  at one line a cycle while at least about four banks hold ready lines.

Wait of a buffered completion
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The wait is counted from the payload write edge (n+3) to the edge that
  loads the completion's beat into the merge stage, or to its frozen-head
  free. A bypassed completion waits 0 cycles.
* Bound under full load (every source valid and every sink ready, as in
  ``doc/interface.rst``, Figures) with no line buffered: 0 cycles. Every
  completion takes the bypass.

  - ``pcie_rx`` gives one beat a cycle at most, and the request and
    completion paths both reach the merge at n+3, so each edge brings one
    new beat to the merge: a request beat or a completion, never both.
  - A completion is written without the bypass only when (a) a queued
    request beat or an open request TLP holds the slot, (b) the ``qe_rx``
    buffer has no room, (c) a head of the other group is read, or (d) a
    frozen head is freed. (a) and (b) need ``qe_rx`` back-pressure: with
    ``qe_rx`` ready the request queue empties and the merge always has room.
    (c) and (d) need a line already in the array.

* A backlog forms only under ``qe_rx`` back-pressure. Once ``qe_rx`` is
  ready and the request queue and the ``qe_rx`` buffer have emptied, the
  number of buffered lines never rises: a head read at a write edge is
  replaced by the arriving completion. It falls by one at an edge with no
  new beat at the merge and a readable head, or by a frozen-head free, a
  walker free or a kill-point return.
* After back-pressure, no finite bound holds while ``pcie_rx`` delivers a
  beat every cycle. Each of these sequences is legal under
  ``doc/interface.rst`` and holds a buffered line ``L`` of group 0 for as
  long as it lasts:

  #. The host sends MWr beats at one a cycle. Request beats go first at
     every edge, so no head is read. A scratch bench run (not kept, RTL
     655d093) held 294 completions buffered under a ``qe_rx`` stall through
     a 3,000-edge MWr stream; the worst waited 3,296 cycles with ``qe_rx``
     ready.
  #. The host answers only group-0 tags at one a cycle (with every group-1
     tag outstanding, issue offers only group-0 banks, so the tags come
     back again). Every edge writes group 0, so the head is taken from
     group 1, which is empty, and each arrival takes the bypass.
  #. Completions to lower rows of ``L``'s bank that are buffered by swaps
     (a group-1 head read at their write edge) leave before ``L``: the bank
     offers its lowest ready row. This one is reasoned from the pick, not
     simulated.

* Those sequences held lines without bound on RTL 1cfbbfd and before. The
  drain hold (RTL of this drop) bounds the wait:

  - ``cplbuf`` counts the cycles in which a line waits (a ready candidate
    in the tag banks, a pick or a drain-queue entry) and the merge has room.
    After ``DRAIN_WAIT`` = 64 such cycles it sets ``drain_hold``
    (registered), until no line waits.
  - ``rx`` takes ``pcie_rx_ready`` low while ``drain_hold`` is set, at the
    next TLP boundary of the input (never inside a TLP, so an open request
    TLP can always end and free the merge).
  - With no new beats, requests already in S1 to S3 and the request queue
    leave first (ordering unchanged), then the drain reads a head in every
    free slot, alternating groups.

* Bound: 1,000 cycles with ``qe_rx`` ready, for every completion under any
  legal input, plus the idle edges that ``pcie_rx`` leaves inside the
  request TLP in progress when the hold sets (the open TLP holds the merge
  until its ``eop``, and the block cannot end it; see "Not checked by the
  bench" below). Derivation: 64 cycles to the hold; the rest of the TLP in
  progress on ``pcie_rx`` and the beats in S1 to S3 and the 4-beat request
  queue (at most 3 more beats of a 4-beat TLP, ``doc/interface.rst``, plus
  3 stages and 4 queue entries: 10 beats); then at most 512 buffered lines,
  one a cycle, each bank releasing its drain entry one cycle after it
  leaves (a bank holds at most 64 lines, so 8 banks keep the one merge slot
  busy); 64 + 10 + 512 + the pick and queue latency (4) = 590 cycles,
  stated as 1,000. ``full_tables`` (512 lines buffered at once) reaches
  507.
* Cost: none at full load from an empty buffer (no line ever waits, so the
  hold never sets); after back-pressure the input pauses until the backlog
  is drained. ``doc/interface.rst`` allows ``pcie_rx_ready`` low for that.
* Bench checks (every run):

  - every delivered completion waits at most 1,000 cycles, counted in edges
    with ``qe_rx_ready`` high (``CPL_WAIT_BOUND`` in ``tb/okabena_model.sv``);
  - under full load from an empty buffer (``qe_rx`` ready at the 32 edges
    before the accept and at every edge to the take, every completion
    accepted more than 4 edges earlier already delivered, no completion of a
    frozen function accepted in the last 1000 edges) each completion waits 0
    cycles: taken on ``qe_rx`` 5 edges after its accept;
  - ``pcie_rx_ready`` is not low for more than 8 edges without a completion
    waiting in the buffer once ``qe_rx`` has been ready for 64 edges;
  - each run prints the worst wait (``CPL_WAIT`` line). Edges with
    ``qe_rx_ready`` low are not counted: the figure leaves out the sink's
    stalls.

* Busy-input rounds at the end of ``cpl_order`` (task
  ``buffered_then_busy_input``):

  - setup: the host's completions held until every tag holds a read, then
    sent one a cycle under a 24-edge ``qe_rx`` stall, below the hold's 64
    waiting cycles: 24 completions buffered in each round (seed 1); then
    ``qe_rx`` ready;
  - round 0: MWr TLPs at one beat a cycle for 1,500 edges (sequence 1
    above); only the hold lets the backlog out before the stream ends, and
    the 1,000-cycle bound check fails without it (1,503 cycles on sign-off
    mutant 94, whose wait counter counts cycles without room);
  - round 1: MWr TLPs of 2 to 4 beats with an idle edge (``pcie_rx_valid``
    low) before each non-sop beat at 50%, for 600 edges, while the backlog
    waits; the model fails a completion ``sop`` between two beats of a
    request TLP (``doc/interface.rst``, "Ordering at ``qe_rx``"); sign-off
    mutant 106 (an open request TLP does not hold the merge) fails there at
    edge 7,355;
  - RTL 1cfbbfd (no hold) fails round 0: 1,502 cycles.

* Not checked by the bench: idle edges inside a request TLP on ``pcie_rx``
  for more than a few edges. The open TLP holds the merge and the hold waits
  for its ``eop``, so the bound then rests on the host. A scratch run (not
  kept, RTL 7e17709) with 24 completions buffered and 1,200 idle edges after
  the ``sop`` of a 4-beat MWr failed the bound check: 1,205 cycles.
  ``doc/interface.rst`` sets no limit on idle edges inside a TLP.

* Worst waits of the bench runs, edges with ``qe_rx_ready`` high (runs not
  listed: 0, no completion buffered). RTL 1cfbbfd has no drain hold; the
  bound check fails on it (``backpressure``, 1,356 cycles).

  .. list-table::
     :header-rows: 1

     * - Run
       - RTL 1cfbbfd (no hold)
       - With the drain hold
       - Completions delivered after a wait (with the hold)
     * - ``workload``
       - 0
       - 0
       - 0
     * - ``backpressure``
       - 1,356
       - 106
       - 233
     * - ``cpl_order``
       - 405 before the busy-input rounds; fails round 0 with them (1,502)
       - 174
       - 814
     * - ``full_tables``
       - 507
       - 507
       - 507
     * - ``ordering``
       - 612
       - 128
       - 408
     * - ``kill_stall``
       - 309
       - 76
       - 55

* Counted in every edge, stalls included (scratch probe of ``cplbuf``'s own
  signals on RTL 655d093, not kept), the worst waits without the hold were
  1,505 cycles (``backpressure``), 1,487 (``ordering``), 795
  (``full_tables``), 429 (``cpl_order``) and 309 (``kill_stall``); the
  worst frozen-head free came 122 cycles after its write (``kill_stall``).
  Not measured with the hold.
* Waits that end in a frozen-head free are not seen at the ports and are
  not checked by the bench.

Transmit path
-------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - n
     - ``qe_tx`` input registers (T1), with the ``qe_tx_np_ok`` value seen
       by the engines
   * - n+1
     - function enabled and not frozen, kind; MRd: tag issued (valid bit
       set), Requester ID and tag 256 + index stamped; MWr: Requester ID
       stamped; Cpl/CplD: host entry valid, not UR-due, same function,
       handle[9:6] = 0, entry freed, Completer ID stamped (T2)
   * - n+2
     - tag bank write of the new entry; ``pcie_tx`` output register loaded
       from T2 through the empty transmit queue, or the beat enters the
       transmit queue
   * - n+3
     - taken on ``pcie_tx`` at the earliest

A TLP of a frozen or not-enabled function is dropped at T1 (``TLP_KILLED``),
so a read of a frozen function never takes a tag. A read presented with
``qe_tx_np_ok`` = 0 or with no tag, and any other kind, are dropped
(``REQ_UNCLAIMED``); a host completion that fails the check is dropped
(``CPL_DROPPED``). ``qe_tx_ready`` uses the same reservation rule as
``pcie_rx_ready`` with a 4-beat queue. ``pcie_tx_np_ok`` = 0 holds off new
device reads through ``qe_tx_np_ok`` (review case 2).

UR completions enter the ``pcie_tx`` buffer only between TLPs, one slot each,
in UR queue order. A UR completion without Relaxed Ordering (Attr[1]) does not
pass a posted request taken on ``qe_tx`` before its cause (the MRd's
acceptance, or the event that froze its function):

* The cause comes at least three edges before the UR header enters the
  3-entry UR queue in ``hrt`` (``ur_push``), so every such request is then in
  T2 or the transmit queue, or already in the ``pcie_tx`` buffer, which sends
  in order.
* ``tx`` keeps one count for each UR queue entry: the beats in T2 and the
  transmit queue when the header entered, less one for each beat that leaves
  them toward the buffer since. The head UR is merged when its count is 0 or
  its Attr[1] is set; ``ur_go`` is registered (15 flops in all).
* The count covers every beat ahead, posted or not, so a UR waits at most 5
  merged beats after it enters the queue, each one a cycle with
  ``pcie_tx_ready`` = 1. A waiting UR takes no slot, so the transmit queue
  beats go on (``iso_lost_slots`` 0). ``scrub_cycles`` of the bench runs is
  unchanged (worst 260, ``event_storm``).
* A UR built at the kill point from a host completion stands in that
  completion's place.

Host request table
------------------

* 64 entries, 56 bits in two 64 x 28 macros: Requester ID [15:0], tag
  [25:16], TC [28:26], Attr [31:29], Lower Address [38:32], byte count
  [50:39], 5 spare bits.
* Flops per entry: valid, function, UR-due, written, covered. UR-due marks a
  function-less entry, an entry of a function frozen at allocation, and an
  entry marked by the walker. A function-less entry has function 0, so its
  Completer ID is PF 0's routing ID.
* Every MRd takes an entry at n+2 (frozen or not, function-less when no
  function hits). With no free entry the MRd is dropped (``REQ_UNCLAIMED``).
* ``pcie_rx_np_ok`` is 1 while 3 or more entries are free after every MRd
  already taken on ``pcie_rx``. The count holds the allocations up to S2 in
  the cycle; the MRd in S1 and one possible MRd at the next edge (when
  ``pcie_rx_np_ok`` and ``pcie_rx_ready`` are both 1 now) are added before
  the compare, so the register is loaded from the count without a further
  stage. An MRd presented with ``pcie_rx_np_ok`` = 1 always finds an entry.
  With exactly 3 entries free and no MRd arriving, ``pcie_rx_np_ok``
  alternates between 1 and 0, because the possible MRd is counted only while
  it is 1.
* The SRAM port serves the UR reader first. Writes wait in a 2-entry buffer
  and take the port when it is idle, or at once when the buffer is full. A
  newer allocation of the same entry cancels an older buffered write; the
  UR reader takes only entries whose write has completed.
* Engine completions are checked against the flops only and free the entry
  at T2.
* UR reader: first valid, UR-due, written entry; SRAM read, header built as
  in the specification with the routing ID of the entry's function, pushed
  into a 3-entry UR queue. The entry is freed at the read, a few cycles
  before its UR completion is taken on ``pcie_tx``. The next candidate is
  found both with and without the entry being read, and the read selects
  one.
* The free-entry count takes allocations at once and frees one cycle late.
  It is compared with 3, 4 and 5 in parallel, and the number of MRds still
  ahead of the allocation selects the result.

Kill points
-----------

Each ``port_buffer`` entry keeps a registered kill mark: set in any cycle
in which the entry's function is frozen and kept until the beat leaves, also
after the function's release. The incoming beat brings its own registered
mark, kept the same way: the merge stage on ``qe_rx`` (from the mark of the
request head, S3 or a request queue slot, kept in ``rx``), and on
``pcie_tx`` a mark for each transmit queue slot and for T2. ``rx`` (S2 to
S3) and ``tx`` (T1 to T2) also keep a mark of the TLP open at the intake, so
beats that arrive after a release, of a TLP whose sop passed before the
event, carry it too. So a beat of F taken before F's event never leaves
after it, wherever it waited; completions in the payload array are freed by
the walker. A frozen bit set at edge n+1 reaches these marks at n+2, and the
head of the buffer after n+3 is already checked, so no data beat of the
function is taken at n+4 or later (``iso_kill_latency_cycles`` 4). The head
check reads only registered marks, and the buffer count and the pop select
one result.

Each ``port_buffer`` (``u_tx.u_buffer``, depth 2; ``u_rx_buffer``, depth 3)
holds its beats in slots with a registered read pointer (the head) and write
pointer:

* A slot is written only from the input, at the write pointer. A pop moves
  the read pointer, the count, the head flags, the port selects and the
  event flops (43 flops at depth 2, 55 at depth 3), never a slot, so the
  port's ready input reaches no slot enable.
* The head check writes no slot: its outcome is kept in three head flags
  (dead, abort, made UR) and applied at the port read. A made-UR head gives
  the UR header built from the slot's header, ``sop`` = ``eop`` = 1 and data
  0; an abort head gives header and data 0 and ``eop`` = 1.
* The port reads the head slot through one-hot selects that are registers
  of their own (8 copies for the data, 2 for the header, 1 for the rest),
  loaded with the head after the edge: one AND-OR level after a flop.

The head is checked every cycle it is or becomes the head:

.. list-table::
   :header-rows: 1

   * - Head beat
     - Action
   * - marked sop of a host completion (``pcie_tx``)
     - replaced in place by a UR completion built from its own header
   * - other marked sop beat
     - withdrawn (valid falls for one cycle); rest of the TLP dropped; a
       read returns its tag and line (none when the tag was issued again
       since)
   * - later marked beat
     - replaced by one beat with ``eop`` = 1, ``abort`` = 1, data and header
       0; rest of the TLP dropped
   * - UR completion, abort beat
     - never killed

Each dropped beat leaves one empty cycle on the port. A killed MRd on
``qe_rx`` keeps its host entry, which the walker answers with a UR
completion. Kill-point events are registered and reach the counters and the
tag table one cycle later.

Walker
------

* ``scrub_start`` is a registered one-cycle pulse raised when ``iso``
  requests a pass and none is running. The frozen vector is sampled into the
  pass set at the edge where ``iso`` sees the pulse.
* The scans use the pass set ANDed with the current frozen vector. A
  function of the set that is released during the pass (it waited only for
  its acknowledgement or the stale timer) leaves the set at its release, so
  its new reads and host entries are not freed or marked. The AND is taken at
  the set check, one cycle before the free or mark. That is safe: a read of
  the released function is issued at the earliest in the cycle after the
  release edge, its valid bit is set one edge later, and an older owner of
  the same index is caught by the check of issues in the three cycles before
  the free.
* Tag scan: a row counter for each bank; a bank is read when neither the
  lookup nor the drain uses its port. One cycle after the read the entry's
  function is checked against the set and the result registered. One cycle
  later the entry is freed when its valid bit is still set and the index was
  not issued in the three cycles before (the row is written two edges after
  the issue, so the read may have returned the previous owner). If the ready
  bit was clear, ``stale_mark`` pulses.
* Host scan: one entry a cycle. The entry's function is read in one cycle
  and checked against the set in the next; a valid entry of a function in
  the set is marked UR-due and covered. An entry allocated between the two
  steps is skipped; it is UR-due from its allocation when its function is
  frozen.
* ``scrub_finish`` pulses when both scans are done, including their last
  check, no covered entry remains, and every UR completion counted for the
  pass (covered entries and completions replaced at the kill point) has been
  taken on ``pcie_tx``.
* Passes run one at a time; a request during a pass starts the next pass
  after ``scrub_finish``.
* A pass takes 64 cycles plus one cycle for each read slot that the lookup
  or the drain takes from the slowest bank, and two cycles of the free
  pipeline. A scratch simulation of the datapath measured 68 cycles from
  ``scrub_start`` to ``scrub_finish`` with traffic spread over the banks. In the
  worst case, completions and drains aimed at one bank, the lookup can take
  at most 64 slots plus one issue in eight on that bank and the drain one
  slot in three, which bounds the pass at about 240 cycles. This bound is
  computed, not simulated.

Hazards
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Handling
   * - DR-1 host table port used three ways
     - UR reader first, 2-entry write buffer, tx checks flops only
   * - DR-2 completions carry no request identity
     - handle kept in the tag entry and returned on ``qe_rx_handle``
   * - DR-3 a blocked read blocks everything
     - ``qe_tx_np_ok`` and ``pcie_rx_np_ok`` at 3 or more free; ready never
       waits on a tag or an entry
   * - DR-4 drain spends slots on frozen lines
     - frozen head freed without read or slot; requests to a frozen function
       dropped at n+2
   * - DR-5 killed reads hold tags
     - frozen check at ``qe_tx`` intake before the tag; a read withdrawn at
       the kill point returns its tag and line
   * - DR-6 same-group writes starve the drain
     - head from the other group; bypass when none is read
   * - DR-7 quarantine at scrub
     - no generation bit: the walker frees tag and line at once; a late
       completion fails the Requester ID check or the valid check; ``iso``
       holds release for one timeout window after the last ``stale_mark``
   * - DR-8 walker and drain free the same line
     - every queued drain entry checked against its ready bit in every cycle
       it waits (stale bit per bank); double clears harmless and counted
       once
   * - DR-9 core reset with reads out
     - bitmaps, counts and queues reset; ``tags_enabled`` (from ``clkrst``)
       blocks issue and drops completions for one timeout window
   * - Case 1: walker frees a line another function now owns
     - walker frees only with the valid bit set and no issue of the index in
       the three cycles before the free; a read waiting in ``tx`` is marked
       when its tag is issued again, and then returns nothing at the kill
       point
   * - Case 2: reads beyond the controller's credit
     - ``pcie_tx_np_ok`` gates ``qe_tx_np_ok``
   * - Case 3: release handshake
     - in ``iso``; the datapath gives ``scrub_finish`` and ``stale_mark``
   * - Function released during a pass
     - the scans use the pass set ANDed with the current frozen vector
   * - Last free tags in the bank just issued
     - that bank is offered again from its second free row
   * - Case 4: completion passes a posted request
     - equal path lengths to the merge, requests first
   * - Case 5: tags and requester check
     - tags 256 to 767 only; Requester ID equals the routing ID of the entry's
       function
   * - Case 6: stalled beat killed
     - the held head is checked every cycle and withdrawn or replaced
   * - Killed read whose tag is issued again in the same cycle
     - the kill point compares the beat's tag with the issue of that cycle
       and returns nothing
   * - Same completion twice within two cycles
     - S2 compares its index with the completion in S3
   * - Completion to a tag issued in the same or previous cycle
     - the tag bank row is stale then, so the lookup rejects it
   * - Completion accepted just before a freeze
     - checked at n+2 against the frozen vector, written by n+3; the walker
       samples its set at the edge after ``scrub_start`` and frees nothing
       before the third edge after that

Status counts
-------------

.. list-table::
   :header-rows: 1

   * - Output
     - Events
   * - ``count_cpl_dropped``
     - completion not accepted at ``pcie_rx``; host completion failing the
       check at ``qe_tx``
   * - ``count_ur_sent``
     - UR completion taken on ``pcie_tx``
   * - ``count_tlp_killed``
     - TLP dropped at ``qe_tx`` intake; TLP withdrawn, cut or replaced at
       either kill point
   * - ``count_req_unclaimed``
     - request matching no enabled function, MWr to a frozen function, MRd
       with no free entry, other kinds on ``pcie_rx``; read presented
       without ``qe_tx_np_ok`` or with no tag, other kinds on ``qe_tx``

Configuration
-------------

The ``cfg_*`` inputs and ``cfg_load`` change at the same edge ``e``. The
aperture constants pass through two register stages: the first (clamped
stride, slot count) loads at e+1, and the second (low and high limits, base
slot, queue mask, PF enables) holds in the cycle of ``cfg_load`` and loads
at e+2 from the first stage and ``cfg_*``. So the decode changes from the
old constants to the new ones at one edge, e+2, and no request is decoded
with a mix of both. The first beat that ``pcie_rx_ready`` can admit after a
configuration transfer after reset is taken at e+2 at the earliest and
decoded in the following cycle.

The enabled vector follows the ``cfg_*`` inputs at e+1. After ``cfg_load``
the PF routing IDs load at e+1 and the VF routing IDs one slot a cycle,
``NUM_VF``/4 cycles in all (the last at e + ``NUM_VF``/4 + 1). The table
has no reset, so after a core reset ``fdec`` holds ``table_ready`` at 0
until its first fill is complete; a ``cfg_load`` during that fill restarts
it. ``pcie_rx_ready``, ``qe_tx_ready`` and both ``np_ok`` outputs use
``core_ready`` AND ``table_ready``, so after reset they rise
``NUM_VF``/4 + 2 cycles after the first ``cfg_load`` (10 cycles at
``NUM_VF`` = 32) and no TLP is stamped or checked against an entry from
before the reset. After a later ``cfg_load`` traffic keeps flowing, and in
the fill window a completion check or an ID stamp for a VF may see its old
or its new routing ID; each entry changes at one edge. Stride log2 values
outside 12 to 47 are clamped to that range.

Timing changes
--------------

The first synthesis of this datapath missed 1.000 ns at the SS corner by
up to 228 ps. We restructured the long paths in the RTL and kept every
port latency of the interface specification. We compared each figure
below from an ORFS synthesis with ideal clocks, 30 ps setup uncertainty and
derates, and took the worst path per endpoint from OpenSTA. The "before"
figures come from the original RTL at ``NUM_VF`` = 64 and at
``NUM_VF`` = 32, and the "after" figures from this RTL at ``NUM_VF`` = 32,
the current default. Placement adds about 100 to 200 ps of wire to long
paths, so we aim for 100 ps of slack at synthesis.

.. list-table::
   :header-rows: 1

   * - Change
     - Path
     - Before, 64 (ps)
     - Before, 32 (ps)
     - After, 32 (ps)
     - Flops
   * - Walker free in two steps: set check registered, free decided one
       cycle later; free count summed from registered free events
     - tag bank read data to ``free_tags``, ``tags_free_enough``
     - -228
     - -172
     - +141
     - +77
   * - Requester ID compared with every routing ID at n+1; only bit
       selects follow the bank read
     - tag bank read data to ``completion_valid``, ``count_cpl_dropped``
     - -174
     - -110
     - +193
     - +36
   * - Aperture constants in two stages, loaded at one edge; limits kept
       from bit 12 up
     - configuration to the ``high`` limits
     - -51
     - -65
     - +106
     - -44 in ``fdec``, -96 in the configuration transfer
   * - Address compared with the limits without a mask
     - stride to ``hit``
     - -16
     - -37
     - +144
     - 0
   * - Issue offer chosen one cycle ahead and registered; choices with and
       without an issue made in parallel; count with and without an issue
       formed first
     - issue position to the valid bitmap, to the transmit queue's cancel
       bits
     - -22, +9
     - +18, +59
     - +119, +350
     - -47
   * - Host scan in two steps
     - host table scan to ``covered``
     - -5
     - +93
     - +279
     - +15
   * - Next UR candidate found with and without the entry being read
     - UR candidate loop
     - +30
     - +34
     - +248
     - 0
   * - Host table frees counted one cycle late
     - engine completion check to ``hosts_free_enough``
     - +47
     - +71
     - +488
     - +2
   * - Kill point looks up the frozen bit of each candidate beat before the
       count selects one
     - ``pcie_tx`` buffer entries and outputs
     - +66
     - +35
     - +163
     - 0
   * - Both drain heads checked before the choice; payload enables and
       pops per group; drain and bypass clears decoded from registered
       indices
     - merge control to the ready and valid bitmaps, to the payload
       enables
     - +67
     - +88
     - +119, +155
     - 0
   * - Scan state taken from the row counters
     - drain pick to the walker's ``scanning`` and row counters
     - +36
     - -2
     - +124
     - -1

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, 64
     - Before, 32
     - After, 32
   * - Worst setup slack (ps)
     - -228
     - -172
     - +106
   * - Total negative slack (ps)
     - -7,843
     - -2,083
     - 0
   * - Cells
     - 105,617
     - 97,413
     - 97,449
   * - Logic cells (no buffers or ties)
     - 94,155
     - 86,917
     - 86,469
   * - Flops
     - 21,551
     - 20,301
     - 20,237

* The worst path after the changes is the configuration path from the
  clamped stride to the ``high`` limits (+106 ps). It is local to ``fdec``.
* The worst path moved by 20 ps between synthesis runs with small changes
  elsewhere in the RTL (+86 ps and +106 ps). A form of the ``high`` adder
  with the mask after the sum synthesized to +27 ps, so we kept the mask on
  the operand.
* The cell count is about 1.8 times the first plan of 48,000 (the plan is
  now about 108,000 cells at ``NUM_VF`` = 32). The receive and
  transmit paths and the two port buffers hold 12,088 of the 20,237 flops,
  because every beat stage carries 512 data and 128 header bits.
* The port behaviour is unchanged cycle for cycle, with two exceptions. The
  walker frees a tag one cycle later, so ``stale_mark`` pulses one cycle
  later. The host scan marks an entry one cycle later, so a scrub's UR
  completions leave one cycle later. A scratch simulation of the datapath
  compared every output, every cycle, before and after the changes, and
  found only these differences.

Placed timing changes
^^^^^^^^^^^^^^^^^^^^^

A trial placement of the RTL after the fixes below missed 1.000 ns at the
SS corner by 537 ps with about 2,000 failing endpoints, against +96 ps at
synthesis: placed gate delays are 40 to 130 ps under real loads, so a stage
of more than about 12 gate levels plus a fanout tree does not fit. We cut
the five worst endpoint groups by logic depth and fanout; every port
latency of the interface specification is unchanged. The "before" figures
are the trial placement's worst slack per group.

.. list-table::
   :header-rows: 1

   * - Change
     - Path
     - Before, placed (ps)
     - After, placed (ps)
   * - Drain clear registered as one index and applied one edge later;
       readers exclude the pending index; ready set on every payload write
       and cleared again by the bypass free
     - drain queue read pointer to the valid, ready and error bitmaps
       (1,536 endpoints)
     - -537
     - none of the 2,000 worst; worst bitmap path -243, from the walker free
   * - Head checks from per-bank bits (ready bit of the drain row with the
       stale bit, error bit taken at the pick, frozen bit of the bank's
       function) selected by the head's bank; merge data register loaded
       without the read decision
     - drain queue read pointer to ``merge_header``, ``merge_function``,
       ``merge_queue``, ``merge_handle``
     - -521
     - -173
   * - Kill point frozen bits registered per entry from the current vector;
       incoming beat brings its own registered bit (merge stage, transmit
       queue slots, T2)
     - ``qe_rx`` buffer frozen copy to ``out_data``, ``out_header``
       (370 endpoints)
     - -325
     - none of the 2,000 worst; the outputs fail from ``qe_rx_ready`` (-215)
   * - Aperture compares as a tree of (greater, equal) pairs; page formed
       at the pin
     - S1 header to ``u_fdec.hit``, ``u_fdec.slot``
     - -312
     - none of the 2,000 worst
   * - Completion kind, legal tag and tag index formed at the pin and
       registered in S1
     - S1 header to the tag bank address mux and the drain pick
     - -266
     - none of the 2,000 worst; drain pick to the bank address -343

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial placement
     - After the changes
   * - Worst setup slack (ps)
     - -537
     - -393
   * - Failing endpoints
     - about 2,000
     - 3,605
   * - Total negative slack, endpoints (ps)
     - not recorded
     - -432,684

* Both placements are the project's place stage on an ORFS synthesis at
  ``NUM_VF`` = 32; slacks are from OpenROAD with placement parasitics.
* The worst paths are now the two ``ready`` inputs: ``pcie_tx_ready`` to
  the ``pcie_tx`` buffer entries (-393, 283 endpoints) and ``qe_rx_ready``
  to the ``qe_rx`` buffer entries and outputs (-215, 950 endpoints). A
  registered ``ready`` with a skid entry is not yet made.
* Other open paths: S2 to the host table ``alloc_index`` (-362), the drain
  pick to the tag bank address (-343), the ``tx`` engine completion check
  to the host table flags (-352), the walker free to the
  bitmaps (-243), the ``qe_rx`` buffer count to the merge data register
  (-224), ``fdec`` hit to ``forward_tlp`` (-194), the ``fdec`` ``high``
  limits (-171).
* ``tests/run_bench.sh`` passes all 12 runs with the default seed and with
  seeds 2 and 3 (36 runs) on this RTL; seeds 4 to 6 were not run.

Fixes
-----

Bench runs below are ``tests/run_bench.sh`` at ``NUM_VF`` = 32: all 12 runs
with the default seed and with seeds 2 to 6 pass (72 runs).

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
     - Run that shows it
   * - A device read presented with ``qe_tx_np_ok`` = 1 was dropped
       (``REQ_UNCLAIMED``), so a later read of the same function left
       ``pcie_tx`` first
     - the offer after an issue left out the bank issued now; with the last
       free tags in that bank no tag was offered
     - the bank issued now stays eligible, last in the rotation, from its
       second free row (find-first and find-last per bank)
     - ``cpl_order`` failed at edge 4933 before, passes after
   * - ``qe_tx_np_ok`` = 1 with all 512 lines holding completions and
       ``qe_rx_ready`` low
     - the count took a line as free when the drain read it, while its beat
       still sat in the merge stage and the ``qe_rx`` buffer
     - count of free lines: a drained line is counted free when its beat
       leaves the ``qe_rx`` buffer (taken or killed)
     - ``full_tables`` failed at edge 3340 before, passes after
   * - ``pcie_rx_np_ok`` = 1 with 62 to 64 host entries in use; an MRd
       presented with ``np_ok`` = 1 was dropped
     - the count saw an MRd only at its allocation in S2, and two registers
       followed the count, so four MRds could pass the count
     - the MRd in S1 and a possible MRd at the next edge are added to the
       count; one register between the count and the port
     - ``full_tables`` passes (the failure showed once the line count was
       fixed)
   * - A drain entry freed and reissued while queued could drain with the
       old read's metadata (protocol model finding)
     - only the queue head was checked against the ready bit
     - stale bit per bank, set in any cycle the queued entry's ready bit is
       clear
     - no bench run failed before; ``backpressure`` (case
       ``candidate_freed_and_reissued``) passes after
   * - The walker freed new reads of a function released during the pass
       (protocol model finding)
     - the pass set was fixed at ``scrub_start``
     - the scans use the pass set ANDed with the current frozen vector
     - no bench run failed before; ``event_storm`` (case
       ``release_during_pass``) passes after
   * - After the first ``cfg_load`` a VF's routing ID could be read from
       the unreset table
     - the VF entries fill one slot a cycle and have no reset
     - ``table_ready`` holds both ``ready`` and both ``np_ok`` outputs until
       the first fill after reset is complete
     - no bench run failed before; ``config`` and ``resets`` pass after

Synthesis after the fixes, with the flow and settings of the timing table
above (ORFS synthesis, ``NUM_VF`` = 32, SS corner, worst path per endpoint):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fixes
     - After the fixes
   * - Worst setup slack (ps)
     - +106
     - +96.0
   * - Total negative slack (ps)
     - 0
     - 0
   * - Cells
     - 97,449
     - 106,995
   * - Logic cells (no buffers or ties)
     - 86,469
     - 94,558
   * - Flops
     - 20,237
     - 21,161

* The worst path is now the issue offer: valid bitmap to ``offer_row``
  (+96.0 ps), through the find-last and the row compare. Two other paths are
  below 100 ps: the ``fdec`` ``high`` limit (+98.1 ps) and a second
  ``offer_row`` bit (+99.2 ps).
* The done counts in ``iso`` add 863 flops (443 to 1,306) and most of the
  added logic; the drain stale bits add 56 flops in ``tagtab``.
