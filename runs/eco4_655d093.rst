Run eco4: incremental route of r4's timing ECO, cause of DRT-1231
=================================================================

The repaired ECO database of run r4 (``build/eco/okabena_flr_repaired.odb``,
``flow/eco.tcl``: 3,335 new or resized cells, wires of 3,499 nets removed)
routed with ``flow/eco_route.tcl`` in its incremental mode
(``ECO_ROUTE_FULL=0``). RTL 655d093. Work folder
``/var/cache/okabena/eco_inc`` (a copy of the database; ``build/`` not
written). 4 threads pinned (``ECO_ROUTE_THREADS=4``).

Result
------

* Cause of DRT-1231 found (below); ``flow/eco_route.tcl`` changed so that the
  incremental mode removes the wires of the nets at risk before routing.
* The route did not finish: stopped by hand 14 min into the detailed
  router's first pass at 23.1 GB (budget 15 GB), with no DRT-1231 and 0
  violations reported at 20% of that pass. No extraction, no timing of the
  routed ECO; the figures against ``build/eco/eco.rpt`` (-104.3 ps, TNS -0.79
  ns, hold +10.0 ps) are not reached.

The repaired database
---------------------

Counted by script against ``build/route/okabena_flr.odb`` (names, masters,
places, pin lists):

* Signal nets: 132,316 with wires (all ROUTED), 6,493 without: 3,502 that
  had wires in route r4 (``eco.rpt``: 3,499 removed), 246 that had none in r4
  either, 2,745 made by the repair.
* No net that keeps its wires has a changed pin list or a changed, moved or
  resized cell (48 apparent ones are the 16 nets and 24 cells renamed by
  ``flow/rename_brackets.tcl``). No net is partly destroyed:
  ``odb::dbWire_destroy`` removes a net's whole wire.
* Pins on nets without wires: 18,387 on unchanged cells, 688 on Vt-swapped
  cells, 2,073 on resized cells, 4,702 on new cells.
* Every net that keeps its wires keeps the guides of r4's global route.

Cause of DRT-1231
-----------------

* Router (``FlexDR_init.cpp``, ``initNet_term_helper``): DRT-1231 is raised
  when none of a pin's access points lies inside the routing window that
  takes the pin. In the incremental mode (``RipUpMode INCR`` in the first
  three passes when nets have initial routing) a window takes the pins of a
  net that keeps its wires from the points of those wires that lie on a pin
  shape (vias, wire ends); nets without wires take their pins from the
  global route's pin gcells, which always hold an access point.
* Landing check (the check now in ``flow/eco_route.tcl``): 429,405 pins of
  standard cells have a via or wire end of their kept net on a pin shape.
  Against the access points of this session's pin access (run a1): 57 pins
  have such a point that is no access point. Against the access points
  stored by route r4: 67, the same 57 and 10 others (4 Y, 2 B, C, A, A2).
* The 57 pins: all ``SDFHx1_ASAP7_75t_L``, D (13), SE (20) and SI (24), the
  three pins of that cell with an M2 strap (SE: 1.02 um long). The cells are
  unchanged by the ECO (same master and place). Their nets keep whole wires
  and 3 to 43 guides each.
* Each of the 57 points lies on a gcell line (x or y a multiple of 570 dbu)
  across the strap, 3 dbu (39 pins) or 9 dbu (18 pins) from the nearest
  access point: a wire vertex of route r4 on a line along which the
  router's windows meet.
* Windows of the first three passes (7 gcells; offsets 0, -2 and -5 gcells,
  the router's strategy table): 35 of the 57 pins have a window that holds
  the point and none of the pin's access points, 1 in the first pass, 3 in
  the second, 31 in the third (access points of route r4; run a1's were not
  saved). The router stops on the first such window it meets.
* Runs eco1 and eco2 stopped on SE, SE and D pins of untouched flops: the
  same pin class. Their record read those nets as having lost their wires;
  on r4's database the nets at risk keep their wires. No a59baa2 ECO
  database is left on the machine; not checked there.
* Guides play no part: all 57 points lie inside their net's own M1 or M2
  guides (r4's global route), and the router takes these pins from the
  wires, not from the guides.
* Kept landings on SRAM and PLL pins (2,925) and on ports (2,716) all lie on
  stored access points; the check skips those pins.

Change to ``flow/eco_route.tcl``
--------------------------------

Incremental mode (``ECO_ROUTE_FULL=0``):

* No cell moves: the pre-moved cell of run eco1
  (``u_dpath.u_fdec.low[0][14]$_DFFE_PN_``, moved by 4 sites before every
  incremental route, run a0 included) and the move on DRT-1231 are gone
  from this mode.
* ``pin_access`` with the router's defaults (as ``flow/droute.tcl``; the
  earlier ``-min_access_points 6`` dropped), then the landing check
  (``landings.rpt``), then the wires of every net with a landing off the
  access points are removed.
* Global route of the nets without wires, then ``detailed_route
  -no_pin_access``: the router reuses the session's pin access (run a1: no
  second pin access).
* On a DRT-1231 still met: the named pin's net (or the port's net) loses
  its wires, the global route runs again and the detailed route starts
  again, at most 4 attempts; the same pin twice, or a net with no wires to
  remove, ends the stage. The lookup of pin, cell and net from the log line
  was run on the repaired database with a written log line; the restart
  itself has not run.
* ``eco_route.rpt`` gives the nets removed by the check, the DRT-1231 pins
  met, attempts, violations and signal nets left without wires.

Full mode (``ECO_ROUTE_FULL=1``): the same commands as before (all wires
removed, global route, ``detailed_route -min_access_points 6``, cell moved
on DRT-1231). Not run in this session.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Script
     - Start, end (UTC)
     - Reached
   * - a0
     - ``flow/eco_route.tcl`` before the change, ``ECO_ROUTE_FULL=0``
     - 01:03:14, 01:20:03 (stopped by hand)
     - global route 34 s (6,252 nets, overflow 0); pin access
       (``-min_access_points 6``) at 20,000 of about 82,000 groups; stopped to
       start a1; no DRT-1231 reached
   * - a1
     - ``flow/eco_route.tcl`` after the change, ``ECO_ROUTE_FULL=0``
     - 01:20:05, 02:13:25 (stopped by hand)
     - detailed route, first pass past 20%

Run a1 (wall 53 min 20 s, CPU 3 h 11 min):

* ``pin_access``: 29 min 18 s; 1,185 unique instances, 81,932 pattern
  groups, 453,450 standard-cell pins, 0 without access point; 2.0 GB.
* Landing check: 302 s; 57 nets lose their wires.
* Global route: 31 s; 6,304 nets, overflow 0; usage 3.05% (M2 4.53%, M3
  5.55%).
* Detailed route: 1,343,681 guides read, track assignment 1 min 19 s
  (5.7 GB); first pass 10% at 5 min 52 s (10.95 GB), 20% at 13 min 06 s
  (18.58 GB), 0 violations reported at both; no DRT-1231.
* DRT-1231 pins met: none (a0 did not reach the detailed route). No pass
  finished, so there is no violation count after an iteration.
* Memory rose about 1.5 GB a minute to 23.1 GB (peak 23.7 GB); available
  memory on the machine fell to 6.4 GB. The run was stopped there. Its
  pin access and check results were not written (the stage writes its
  database after the route only).

Timing set-up (ready, not used on the ECO)
------------------------------------------

* ``/var/cache/okabena/eco_inc/timing/run_timing.sh``: ``flow/extract.tcl``
  as the rule in ``flow/route.mk`` calls it, then ``flow/eco.tcl`` ended
  after its first slack lines (SPEF read at SS and FF over a placement
  estimate, before any repair).
* Seen to reproduce ``build/eco/eco.rpt``'s first line on route r4's
  database and SPEF: setup WNS -563.4 ps, TNS -91.22 ns, hold WNS -39.0 ps
  (378 s, 1 thread).

Not done, and why
-----------------

* A finished incremental route, its 0 router violations, extraction and
  setup and hold: not reached. The detailed router needs more than 23 GB on
  this design at 4 threads (memory follows the design, not the thread
  count), against a 15 GB budget; at 4 threads the first pass alone runs
  about 65 min (10% in 6.5 min), and passes 2 and 3 also set up every
  window in this mode.
* The retry path of the incremental mode (DRT-1231 after the check) was not
  met, so it has not run.
* The full mode was not run.

Weaknesses
----------

* The check takes a master pin's access points over all its pin-access
  indices (the per-index lists are not reachable from Tcl or Python): a
  landing on another cell class's access point passes the check. The retry
  path covers such a pin.
* The check is stricter than the router: 22 of the 57 nets removed have no
  failing window; they are routed again for nothing.
* The window count assumes the router's first three passes at 7 gcells with
  offsets 0, -2 and -5; a window grown by the router is not counted.
* The global route of the ECO nets does not count the kept wires (usage
  3.05%): the guides of the 6,304 nets are planned on an empty grid, and the
  detailed router has to find room round 132,259 kept nets.
* Run a1 exceeded the 15 GB budget for about 6 minutes (up to 23.7 GB). Its
  OOM score was raised so that the kernel would end it first, and a watch
  on available memory was kept until it was stopped.
* The analyses (landing checks, window count) ran in single-thread sessions
  beside the 4-thread route for about 20 minutes in all.
