Trial: the second global route in three sessions (not adopted)
==============================================================

Aim: each legalization of the second global route reads a saved database
in a fresh session, as the repair on the first global route does from
d60945f, so that the stage repeats (run rel4's stage, legalized in the
repair's session, mirrored 52,235 cells where a second run on the same
input mirrored 52,233: ``runs/probes/repeat_rel4.txt``, item 5).

Files
-----

* ``groute_three_sessions.tcl``: the trial's ``flow/groute.tcl``
  (``ROUTE_STEP``: ``repair`` routes globally and runs the repair round,
  leaving the incremental route open; ``route`` legalizes, routes the
  whole design globally, swaps Vt; ``final`` legalizes after the swaps,
  times and writes ``route.rpt``).
* ``route_three_sessions.mk.diff``: its rules against ``flow/route.mk``.
* ``excerpts.txt``: the trial's ``route.rpt`` beside rel4's, and the
  sessions' steps.

Run
---

* Input: a copy of run rel4's ``build/grt_repair/okabena_flr.odb``;
  ``make ROUTE_BUILD=<probe> -o <probe>/grt_repair/okabena_flr.odb
  <probe>/route/okabena_flr_grt.odb``, 6 threads, niced, beside rel4's
  ECO sessions and ECO route, 06:27 to 07:16 UTC on 24 Dec 2026.
* Repair session: equal to rel4's stage line for line (-201.5 to -18.4
  ps, 21 cells, 149 hold buffers).
* Route session: legalization mirrored 52,235 cells, as rel4's did (HPWL
  1,206,090.2 against 1,206,091.0 um). Then hold -21.9 ps on the full
  global route (rel4 -7.0 ps), setup -85.6 ps before the Vt swaps.
* Final session: -31.9 ps, TNS -1.15 ns, hold -49.4 ps after the Vt
  swaps; rel4's stage -16.4 ps, TNS -0.06 ns, hold -7.0 ps. The route gate
  (-30 ps) would stop it.

Finding
-------

* With the same legalization count, the figures part after it: a full
  global route in a fresh session against one made after the incremental
  round's route in the same session. Cause not traced.
* Not adopted; the stage stays in one session and does not repeat (README,
  Open). A second run of the trial, to show that it repeats, was not
  made.
