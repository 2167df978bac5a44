Correlation r4: timing before detailed route against the extracted SPEF
=======================================================================

Issue 11, item 2. One netlist, the one that was routed in run r4
(``build/grt_repair/okabena_flr.odb``, RTL 655d093), timed at SS with
``constraints/func.sdc`` and scan_en at 0, as ``flow/grt_repair.tcl`` times
it (corners ss and ff loaded, SDC read before any parasitics), under three
parasitic views. Script: ``scripts/correlation.tcl``. Work folder
``/var/cache/okabena/correlation`` (not committed).

Views
-----

* placement: ``estimate_parasitics -placement`` on
  ``build/grt_repair/okabena_flr.odb``, with ``flow/repair.tcl``'s wire RC
  (platform ``setRC.tcl``: signal 32.3 ohm/um, 0.1733 fF/um; clock wires as
  M5, 19.3 ohm/um, 0.1716 fF/um).
* grt: ``estimate_parasitics -global_routing`` on
  ``build/route/okabena_flr_grt.odb`` (the second global route, guides
  inside), with ``flow/grt_repair.tcl``'s layer and via RC.
* spef: ``build/route/okabena_flr.spef`` (OpenRCX, ``flow/extract.tcl``) read
  for both corners on ``build/route/okabena_flr.odb``.
* The spef view reads -563.4 ps, TNS -91.22 ns, the figures of
  ``build/eco/eco.rpt``; -563.4 ps is sign-off's setup at SS in run
  signoff5.
* The grt view reads -460.2 ps, the figure of ``build/route/route.rpt``;
  its TNS is -87.62 ns there against -71.24 ns in ``route.rpt``, which
  ``flow/groute.tcl`` times with the SS corner alone (not traced further).
* The spef view's wire decode (``dbWireDecoder``) adds up to 1,316,649 um
  and 1,463,723 vias, by layer M2 208,273, M3 464,092, M4 238,900, M5
  215,028, M6 133,540, M7 56,856 um: the router's own totals in
  ``runs/r4_655d093.rst``.
* The placement view of this netlist reads -144.8 ps: the -64.8 ps of
  ``build/repair/repair.rpt`` is the netlist before ``flow/grt_repair.tcl``
  (its repair_design and 3,374 hold buffers).

Correlation before the fix
--------------------------

Same netlist, SS, scan_en 0; "common 20" is the number of the SPEF's 20
worst endpoints that are among the view's 20 worst; "diff" is the view's
slack less the SPEF's on the 197 endpoints that fail by 100 ps or more in
the SPEF (positive: the view is optimistic).

=========  ========  ========  =========  =========  =========  ===========  ==========
view       WNS (ps)  TNS (ns)  failing    WNS less   common 20  diff mean    diff p90
                               endpoints  SPEF (ps)             (ps)         abs (ps)
=========  ========  ========  =========  =========  =========  ===========  ==========
placement  -144.8    -31.48    1,439      +418.6     6          +273.6       342.9
grt        -460.2    -87.62    2,024      +103.2     16         +51.8        71.4
spef       -563.4    -91.22    2,025      0          20         0            0
=========  ========  ========  =========  =========  =========  ===========  ==========

* The placement estimate misses 418.6 ps of the worst slack; the global
  route misses 103.2 ps.
* The SPEF's worst endpoint ``u_dpath.u_cplbuf.stage_data[131]`` reads
  +62.0 ps placed, -460.2 ps on the guides, -563.4 ps extracted.
* The full union of the 20-worst lists, with the fitted views beside them,
  is in "Correlation table" below.

Where the gap is: the worst path
--------------------------------

``u_dpath.u_rx.u_queue.read_pointer[1]`` to ``stage_data[131]``, found again
between the same pins in each view (``TAG.stages.tsv``).

* Path slack: +77.1 ps placed, -460.2 ps grt, -563.4 ps SPEF. Sum of the
  data stage delays: 792.0, 1,318.9 and 1,427.5 ps; the clock side moves
  the slack by 5 ps of the 640.5 ps gap.
* Net ``_071463_`` (``_104301_`` BUFx2_SL into 10 BUFx2 loads): HPWL
  150.6 um; placement estimate 26.70 fF (154 um); guides 344.3 um; routed
  344.1 um on M2 15.4, M3 35.3, M4 21.6, M5 115.4, M6 25.5, M7 130.9 um
  with 114 vias; wire C 56.54 fF grt, 62.62 fF SPEF; SPEF R 7.89 kohm. Net
  delay 17.0, 243.6, 265.5 ps; slew at the load 182.6, 756.4, 824.6 ps;
  the load's cell delay 98.4, 181.3, 193.3 ps.
* Net ``net21077`` (``wire21078`` BUFx2_L, a repair_design buffer of
  ``flow/grt_repair.tcl``, into ``_104753_/B``): HPWL 45.9 um; placement
  estimate 7.94 fF (45.8 um); guides 264.5 um; routed 263.7 um (5.76 x) on
  M2 41.4, M3 89.9, M4 71.4, M5 54.6, M6 6.4 um with 152 vias (V2 84, V3
  50); wire C 45.70 fF grt, 51.96 fF SPEF; R 9.34 kohm grt, 9.05 kohm SPEF.
  Net delay 6.8, 205.1, 232.1 ps; the load's cell delay 38.7, 114.2,
  122.9 ps.
* These two nets, their drivers and their loads make 670.9 ps of the
  path's 635.5 ps data gap; the other stages net -35.4 ps.
* The second worst (``g_queue[0].u_queue.read_pointer[0]`` to
  ``merge_handle[8]``) is the same: ``merge_handle[8]``'s D net 134.6 um
  HPWL, 279.9 um routed (48.4, 123.0, 128.0 ps); ``_106204_``'s input net
  123.7 um HPWL, 240.8 um routed (40.2, 72.8, 84.4 ps).

Where the gap is: detours round the macro columns
-------------------------------------------------

* Signal nets: routed length 1.089 x the placement estimate's over all
  135,496 nets. Of the nets of 20 um or more in the estimate, 824 route
  more than 1.5 x, 548 more than 2 x (54,266 um more than estimated) and
  185 more than 3 x.
* 544 of those 548 nets have pins on both sides of a macro column: 335
  across the tag-table register files (x 20.2 to 36.9 um, y 178.9 to
  291.0 um), 175 across the payload SRAMs' west column (x 56.9 to 90.4 um),
  90 across the east column (x 110.5 to 144.0 um; both y 123.0 to
  291.0 um). 256 have a pin in the 20.1 um channel between the payload
  columns.
* The macros' LEF obstructs M1 to M4. Signals route on M2 to M7, and the
  horizontal layers are M2, M4 and M6: only M6 crosses a column from west
  to east; the rest go round the column's end.
* The guides already carry the detours (guide length equals routed length
  within 1.1% on the long nets of the two worst paths): the global route
  sees them, the placement estimate cannot.
* The worst nets include the wire buffers that ``flow/grt_repair.tcl``'s
  repair_design inserted on the first route's guides (``net21xxx``): the
  second global route took them round the columns, so the -295.3 ps that
  repair left on the first route read -460.2 ps on the second.

Where the gap is: global route against SPEF (per um)
----------------------------------------------------

* Wire C per um of routed signal wire: SPEF 0.181 fF/um over all signal
  nets; the kit's signal value 0.1733 fF/um. Per um of the placement
  estimate's length, detours included: 0.197 fF/um (0.2019 fF/um on nets
  of 20 um or more).
* Signal nets by the placement estimate's length (est um = estimate's wire
  C / 0.1733 fF/um), SPEF against it:

  ==========  =======  =========  ========  ========  ========  ========  =========
  est length  nets     routed /   C per     C per     R per     R per     vias per
  (um)                 estimate   est um    routed    est um    routed    100 um
                                  (fF)      um (fF)   (ohm)     um (ohm)  routed
  ==========  =======  =========  ========  ========  ========  ========  =========
  0 to 5      101,708  0.982      0.1733    0.1765    95.75     97.52     388.7
  5 to 10     8,763    1.051      0.1894    0.1802    65.24     62.10     190.2
  10 to 20    7,976    1.055      0.1928    0.1828    58.94     55.88     157.2
  20 to 50    10,414   1.114      0.2040    0.1831    41.94     37.63     77.3
  50 to 100   5,778    1.125      0.2036    0.1809    32.44     28.83     49.4
  100 to 200  847      1.066      0.1891    0.1774    28.96     27.18     39.8
  200 and up  10       1.017      0.1759    0.1730    26.24     25.81     33.9
  all         135,496  1.089      0.1971    0.1809    46.58     42.77     109.7
  ==========  =======  =========  ========  ========  ========  ========  =========

* Against the kit's signal 32.3 ohm/um and 0.1733 fF/um: nets of 20 to
  200 um read 9 to 18% more C per estimated um (detours and coupling) and
  29.0 to 41.9 ohm/um; short nets carry their pin via stacks (V1 to V3,
  17.2 ohm each) in R.
* Layer C fitted to the SPEF (least squares over the guide length by layer,
  25,080 signal nets of 10 um or more), against the kit's ``setRC.tcl``:
  M2 0.1836 (0.1845), M3 0.1815 (0.1540, x1.18), M4 0.1842 (0.1894),
  M5 0.1826 (0.1716, x1.06), M6 0.1684 (0.1761), M7 0.2009 (0.1470,
  x1.37) fF/um. The same fit over routed length gives M3 x1.15, M7 x1.38.
  The long detoured nets run on M3, M5 and M7.
* Coupling: 57.7% of the SPEF's wire C is coupling capacitance (136.9 of
  237.3 pF; 54% on ``_071463_``, 64% on ``net21077``), read to ground at
  factor 1 as the flow and sign-off read it. The kit's layer C reads low
  on M3 (x1.18) and M7 (x1.37).
* Vias: the SPEF has 110 vias per 100 um of routed signal wire (49 on nets
  of 50 to 100 um); a fit of SPEF R over routed length by layer and vias
  gives 17.4 ohm a via (the kit's V1 to V3: 17.2 ohm). The global-route
  estimate prices its vias: its parasitics for ``net21077``, written with
  ``-spef_file``, hold 78 via resistors (68 of 17.2 ohm, 10 of 11.8 ohm)
  and 9.34 kohm in all, against 9.05 kohm extracted. Via resistance is not
  the gap.
* Layer mix: the guides' layer lengths equal the routed ones within 8 um a
  layer on the nets above (``net21077``: M2 49.6 against 41.4, M3 90.6
  against 89.9, M4 64.4 against 71.4 um). The estimate uses the route's
  layers; its per-layer C is low.
* Clock: the placement estimate (M5) puts ``merge_handle[7]``'s clock pin
  at 1,275.1 ps, the SPEF at 1,276.4 ps, the guides at 1,296.5 ps. The
  global route's clock nets read 16.5% more C than extracted (10,098 fF
  against 8,664 fF on 1,009 clock nets of 10 um or more; the clock nets'
  fitted C on M5 0.125 and M6 0.141 fF/um, against 0.183 and 0.168 for
  signal nets), so the grt view's clock is 16.0 to 27.5 ps late at the
  four flops of the two worst paths. Clock R per estimated um extracted is
  52.1 ohm/um against 19.3 for M5, but the M5 setting gives the right
  latency (see placement_fit below).

Fit and re-estimate
-------------------

Fitted values, tried on the same netlist and databases (``CORR_RC``):

* placement_fit: ``set_wire_rc -signal -resistance 3.58169E-02
  -capacitance 2.01934E-01`` (SPEF R and C over the estimate's length,
  17,049 signal nets of 20 um or more), clock as M5.
* placement_fit with the clock fitted as well (``set_wire_rc -clock
  -resistance 5.20669E-02 -capacitance 1.65565E-01``): -259.2 ps, TNS
  -190.86 ns, 3,570 failing: worse on every count; the clock stays M5.
* grt_fit: layer C from the guide fit above, layer R and via R at the
  kit's (``/var/cache/okabena/correlation/fit4/grt_rc.tcl``).
* Tried and rejected for the global route: R and C both fitted over routed
  length with vias folded into R (-672.3 ps, 108.9 ps pessimistic: the
  estimate prices its own vias); C fitted over routed length (-559.8 ps,
  TNS -113.70 ns); that C scaled to the SPEF's total (-522.6 ps, 40.8 ps
  optimistic, TNS -92.61 ns).

=============  ========  ========  =========  =========  =========  ===========  ==========
view           WNS (ps)  TNS (ns)  failing    WNS less   common 20  diff mean    diff p90
                                   endpoints  SPEF (ps)             (ps)         abs (ps)
=============  ========  ========  =========  =========  =========  ===========  ==========
placement      -144.8    -31.48    1,439      +418.6     6          +273.6       342.9
placement_fit  -222.9    -132.74   3,164      +340.5     6          +221.2       291.1
grt            -460.2    -87.62    2,024      +103.2     16         +51.8        71.4
grt_fit        -567.8    -127.20   2,773      -4.4       13         +5.2         32.6
spef           -563.4    -91.22    2,025      0          20         0            0
=============  ========  ========  =========  =========  =========  ===========  ==========

* grt_fit lands 4.4 ps from the SPEF's worst slack; on the 197 endpoints
  that fail by 100 ps or more, its slack is within 32.6 ps of the SPEF's
  for 90% of them. 17 of the SPEF's 20 worst are among its 40 worst; 13
  among its 20 worst (the SPEF's ranks 12 to 30 span 22 ps, -324.0 to
  -302.0 ps).
* grt_fit is pessimistic on marginal endpoints: TNS -127.20 against
  -91.22 ns, 2,773 failing against 2,025. At the kit's C the GR
  estimate's signal C totals 2.8% under the SPEF's (189,574 against
  194,955 fF); the fit raises M3, M5 and M7, so nets that run there without
  detours read high.
* placement_fit does not land: 340.5 ps optimistic at the worst endpoint,
  and pessimistic on the rest (TNS -132.74 ns). No per-um wire RC can
  price 548 nets that route 2 to 10 x their estimate round the macro
  columns while each length bin averages 0.98 to 1.13 x.

Proposed fix
------------

* Global-route estimate (``flow/grt_repair.tcl``, where the repair sees
  it, and ``flow/groute.tcl``, whose ``route.rpt`` slack reads it): after
  the M8 and M9 lines (``flow/grt_repair.tcl`` line 38,
  ``flow/groute.tcl`` line 31), add::

    # Layer C fitted to run r4's extracted SPEF over its guide lengths
    # (runs/correlation_r4.rst); layer R and via R stay at setRC.tcl's
    set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.8360E-01
    set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.8150E-01
    set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.8420E-01
    set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.8260E-01
    set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.6840E-01
    set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 2.0090E-01

* ``flow/kit.tcl`` is not changed: it is one of ``PLACE_INPUTS``
  (``flow/physical.mk`` line 33), so an edit re-runs placement in a build
  under way. The lines belong in ``set_kit_rc`` once a run starts from
  placement.
* ``flow/repair.tcl`` lines 39 to 42 stay as they are: the clock as M5
  matches the extracted latency within 1.3 ps, and the fitted signal RC
  moves the worst slack by 78 ps of the 418.6 ps gap while failing 1,725
  more endpoints.
* ``flow/eco.tcl`` and ``flow/cts.tcl`` are not changed: they time on the
  SPEF or on the placement estimate.
* The repair that sees the route is the one on the guides: with the
  fitted C, ``flow/grt_repair.tcl`` reads what the route builds within
  about 30 ps on the failing paths. Its setup repair is off
  (``GRT_REPAIR_SETUP ?= 0``, ``flow/route.mk`` line 52), so the
  placement stage's repair, on an estimate 418.6 ps optimistic here, is
  the only setup repair before the route. Turning it on
  (``GRT_REPAIR_SETUP=1``) is the flow change that lets a setup repair see
  the detours; run r3's setup repair there printed no progress in 2 h
  15 min at 4 threads.
* The detours are a floorplan matter: cells with pins on both sides of a
  macro column cross on M6 or go round. Keeping logic out of the channel
  between the payload columns and out of the strip west of the tag table
  (soft placement blockages) is the placement-side fix; not tried here.

Correlation table
-----------------

Union of the 20 worst endpoints of each view, slack in ps, sorted on the
SPEF (``/var/cache/okabena/correlation/correlation.tsv``; ``$_*`` suffixes
of the register names left out)::

    endpoint                                       placement  grt     placement_fit  grt_fit  spef
    u_dpath.u_cplbuf.stage_data[131]/D             62.0       -460.2  -0.4           -567.8   -563.4
    u_dpath.u_cplbuf.merge_handle[8]/D             -60.7      -393.4  -136.9         -461.8   -464.4
    u_dpath.u_cplbuf.merge_handle[9]/D             -60.9      -361.0  -132.2         -424.9   -447.3
    u_dpath.u_cplbuf.merge_handle[7]/D             -144.8     -367.2  -222.9         -422.5   -443.3
    u_dpath.u_cplbuf.merge_function[7]/D           -51.8      -354.8  -120.3         -413.2   -421.3
    u_dpath.u_cplbuf.merge_header[47]/D            -73.9      -344.5  -128.0         -392.3   -410.6
    u_dpath.u_cplbuf.merge_handle[6]/D             -104.5     -329.6  -175.7         -377.8   -409.9
    u_dpath.u_rx.count_cpl_dropped/D               -60.9      -403.9  -111.5         -429.8   -392.8
    u_dpath.u_rx.completion_valid/D                -51.7      -385.1  -97.6          -412.2   -388.7
    u_dpath.u_cplbuf.merge_header[0]/D             -29.2      -315.3  -73.2          -358.5   -374.4
    u_dpath.u_cplbuf.merge_function[6]/D           -41.7      -300.3  -100.3         -345.4   -365.8
    u_dpath.u_cplbuf.bank_function[7][4]/D         38.2       -263.3  -22.1          -302.1   -324.0
    u_dpath.u_cplbuf.merge_handle[1]/D             -36.4      -251.2  -92.7          -285.3   -322.0
    u_dpath.u_cplbuf.bank_function[5][4]/D         37.8       -259.8  -21.6          -299.0   -320.5
    u_dpath.u_cplbuf.merge_handle[0]/D             -37.0      -273.9  -93.5          -310.6   -320.3
    u_dpath.u_cplbuf.bank_function[4][4]/D         41.2       -259.6  -17.3          -298.9   -319.4
    u_dpath.u_cplbuf.bank_function[0][4]/D         41.3       -257.2  -17.6          -296.5   -317.0
    u_dpath.u_cplbuf.bank_function[6][4]/D         55.2       -247.7  -4.1           -287.0   -314.2
    u_dpath.u_cplbuf.g_group[0].g_macro[2].u_payload.u_macro/ce_in
                                                   38.6       -287.1  -13.3          -321.3   -308.8
    u_dpath.u_cplbuf.merge_handle[4]/D             -33.5      -238.9  -83.4          -270.2   -307.9
    u_dpath.u_cplbuf.g_group[0].g_macro[3].u_payload.u_macro/ce_in
                                                   33.7       -279.3  -19.5          -314.6   -307.3
    u_dpath.u_tx.u_buffer.out_header[106]/D        -31.4      -267.8  -76.1          -298.2   -305.7
    u_dpath.u_cplbuf.stage_data[122]/D             29.1       -241.2  -32.7          -323.6   -304.8
    u_dpath.u_cplbuf.stage_data[127]/D             15.5       -232.0  -46.4          -314.1   -302.6
    u_dpath.u_cplbuf.stage_data[126]/D             17.5       -236.1  -44.0          -317.7   -302.5
    u_dpath.u_cplbuf.stage_data[124]/D             32.1       -236.8  -29.4          -318.7   -302.0
    u_dpath.u_cplbuf.merge_handle[5]/D             -32.8      -266.3  -82.0          -298.7   -294.6
    u_dpath.u_cplbuf.stage_data[102]/D             33.5       -233.4  -26.3          -312.0   -294.2
    u_dpath.u_cplbuf.stage_data[103]/D             32.2       -234.6  -27.6          -313.1   -293.0
    u_dpath.u_tx.u_buffer.out_header[102]/D        -32.3      -267.0  -77.6          -297.6   -280.4
    u_dpath.u_cplbuf.stage_data[134]/D             -93.9      -187.2  -197.0         -245.5   -234.0
    u_dpath.u_fdec.slot[2][5]/D                    -83.2      -175.5  -120.9         -190.5   -149.8
    u_dpath.u_tx.u_buffer.out_header[109]/D        -86.2      -112.0  -145.2         -130.0   -110.5
    u_dpath.u_tx.u_buffer.out_header[114]/D        -97.7      -121.7  -157.6         -141.2   -109.0
    u_dpath.u_tx.u_buffer.out_header[115]/D        -72.4      -96.3   -129.5         -116.1   -95.7
    u_dpath.u_tx.u_buffer.out_header[110]/D        -74.0      -93.1   -131.0         -110.9   -83.2
    u_dpath.u_rx_buffer.entry[1188]/D              -63.7      -70.6   -93.0          -83.2    -60.9
    u_dpath.u_rx_buffer.entry[1138]/D              -62.6      -72.6   -92.4          -85.5    -59.4
    u_dpath.u_rx_buffer.entry[1145]/D              -61.9      -71.2   -91.4          -83.9    -58.7
    u_dpath.u_rx_buffer.entry[1142]/D              -61.7      -71.0   -91.1          -83.8    -58.7
    u_dpath.u_rx_buffer.entry[1143]/D              -61.8      -69.5   -91.5          -82.2    -58.3
    u_dpath.u_rx_buffer.entry[1139]/D              -60.9      -69.2   -90.4          -81.8    -58.2
    u_dpath.u_rx_buffer.entry[1140]/D              -60.8      -68.9   -90.3          -81.3    -58.1
    u_dpath.u_rx_buffer.out_header[89]/D           -57.1      -65.6   -91.7          -79.8    -43.9
    u_dpath.u_tagtab.ready[0][6]/D                 -40.3      12.9    -123.0         -23.7    -42.8
    u_dpath.u_tagtab.valid[0][6]/D                 -35.5      13.0    -117.7         -23.5    -41.5
    u_dpath.u_tagtab.ready[0][61]/D                -36.3      13.9    -120.4         -27.2    -39.2
    u_dpath.u_tagtab.ready[0][63]/D                -35.2      13.9    -118.6         -27.6    -37.9
    u_dpath.u_tagtab.valid[0][46]/D                -32.9      22.6    -115.4         -14.0    -29.1
    u_dpath.u_tagtab.ready[0][46]/D                -32.9      22.8    -115.5         -13.8    -27.5
    u_dpath.u_tagtab.valid[0][61]/D                -35.1      26.0    -119.1         -20.6    -26.8
    u_dpath.u_tagtab.valid[0][63]/D                -33.8      26.0    -117.4         -21.6    -26.5

Not done
--------

* The fitted C was not tried in a repair: ``flow/grt_repair.tcl`` was not
  run with it, and no route followed. Whether a repair on grt_fit ends
  within 30 ps of its SPEF is not shown.
* The fit comes from this one route (r4); it was checked on the same
  netlist it was fitted on, not on another run.
* The soft blockages were not tried.
* The grt view's TNS differs from ``route.rpt``'s (-87.62 against
  -71.24 ns, two corners against one); the cause was not traced.
* Hold and the FF corner were not compared.
* ``set_layer_rc`` applies to clock nets too: with the fitted C the grt
  view's clock, already 16.0 to 27.5 ps late, moves 2.8 to 5.4 ps later at
  the flops of the two worst paths (``merge_handle[7]``: 1,299.3 ps
  against 1,296.5 ps).
* Cause of the M3 and M7 excess C (neighbour density, the M8 grid above
  M7) not traced: the fit is empirical.

Commands
--------

Run from ``/work/main``, each session one thread, pinned (``taskset -c 13``
or ``14``), two at a time::

    C=/var/cache/okabena/correlation
    CORR_VIEW=placement CORR_ODB=build/grt_repair/okabena_flr.odb CORR_OUT=$C/before \
      CORR_PAIRS=$C/pairs_spef10.txt CORR_THREADS=1 CORR_NETSTATS=1 \
      openroad -no_init -exit scripts/correlation.tcl
    CORR_VIEW=grt CORR_ODB=build/route/okabena_flr_grt.odb ... (same)
    CORR_VIEW=spef CORR_ODB=build/route/okabena_flr.odb \
      CORR_SPEF=build/route/okabena_flr.spef ... (same)
    # fitted views: CORR_TAG=placement_fit2 CORR_RC=$C/fit2/placement_rc.tcl,
    # CORR_TAG=grt_fit4 CORR_RC=$C/fit4/grt_rc.tcl
    CORR_VIEW=merge CORR_OUT=$C CORR_MERGE="placement before/placement grt before/grt \
      placement_fit fit2/placement_fit2 grt_fit fit4/grt_fit4 spef before/spef" \
      openroad -no_init -exit scripts/correlation.tcl

* ``scripts/correlation.tcl`` in its final code re-ran the placement and
  spef views (``$C/final_check``): endpoint and stage files identical to
  the first runs'. grt_fit4 ran on the same code. The merge, rewritten
  after, gives the same table byte for byte. Wall time: placement 308 s, grt 197 s, spef 540 s (one
  thread each, beside other jobs).
* ``pairs_spef10.txt``: the SPEF view's 10 worst paths (start and end
  pins), so that every view reports the stages of the same paths.
* The fits and tables: ``$C/tools/fitvalues.py``, ``guidefit.py``,
  ``layerfit.py``, ``metrics.py``, ``stages.py`` (work folder only).
* A wrong ``CORR_VIEW`` stops the script with exit 1 (checked with
  ``CORR_VIEW=bogus``); a merge with a view's files missing stops it too.
