RC correlation of the global-route estimates
============================================

The specification asks for per-layer R and C that bring the global-route
delays of the 1,000 worst setup paths within 5% of their delays on OpenRCX
parasitics. ``make rc-correlation`` extracts the routed layout with OpenRCX,
finds the same start and end points again, and compares the data path
delays.

On the layout of 685b9a0 the check failed:

::

    rc_correlation: data path delay of global route against extraction, error: max 6.88%, mean 1.10%,
                    95th percentile 2.75%, mean signed +1.03% (positive: the estimate is slower)
    rc_correlation: FAIL 26 paths are off by more than 5.0%

All 26 paths start at ``u_reorder.write_kind`` and fan out to the reorder
unit's ``recovered`` and ``weak_ready`` flags. Stage by stage, every net on
them had 1 to 5 fF more capacitance in the estimate than in extraction. The
layer values themselves were right for routed wire (they had been fitted to
the router's lengths). The estimate's own routes run from gcell to gcell,
and on short nets they are longer than the router's wires, so the estimate
counted more wire than exists.

The fix (commit 6867ddd) fits each layer's capacitance against the lengths
that the estimate itself counts. The script runs the estimate once per
layer with a unit capacitance on that layer only, which gives every net's
estimated length by layer, and fits the extracted capacitance of all signal
nets by their relative error. Resistance stays fitted to routed lengths.

.. list-table::
   :header-rows: 1

   * - Layer
     - C before (fF/um)
     - C fitted (fF/um)
   * - Metal2
     - 0.1350
     - 0.1283
   * - Metal3
     - 0.1609
     - 0.1464
   * - Metal4
     - 0.1550
     - 0.1392
   * - Metal5
     - 0.1332
     - 0.1427
   * - TopMetal1
     - 0.1366
     - 0.1368

The values were fitted on the layout of 685b9a0 and then used to build the
layout of 6867ddd from synthesis. On that new layout, which the fit had not
seen:

.. list-table::
   :header-rows: 1

   * - Layout
     - Max error
     - Mean error
     - Mean signed
     - Paths over 5%
   * - 685b9a0, routed-length fit
     - 6.88%
     - 1.10%
     - +1.03%
     - 26
   * - 6867ddd, estimate-length fit
     - 4.43%
     - 0.52%
     - -0.09%
     - 0

A refit on the new layout moves no layer's capacitance by more than 3.8%
(Metal5), so the table is close to settled. The less pessimistic estimate
let the flow add fewer repair buffers: the flow's extracted setup slack went
from +0.437 to +0.266 ns, still met with margin. The write_kind paths remain
the worst correlated ones, at about 4.4%.

Release 1.2: one figure in any session, and the worst path at its cause
------------------------------------------------------------------------

Release 1.1's final database, the ECO's, read 5.60% on one path, from
``u_reorder.weak_pointer[1]`` to the enable of the reorder store's flags
clock gate (4.660 ns estimated, 4.413 ns extracted). Release 1.0's
global-route stage had read the same path at 4.632 ns (4.97%) in its own
session, and a new session on its saved database read 4.660 ns.

Same figure in any session
~~~~~~~~~~~~~~~~~~~~~~~~~~

The global-route stage of release 1.0 was run again from its clock-tree
database, at 8 threads, and its estimate at the end of the stage was
written as SPEF. It was compared with the estimate of a new session on the
database that the stage saved (the same DEF, byte for byte):

- Every net had the same global route, and all but one net the same
  resistance. The worst path's nets had the same lengths by layer in both
  (230.4 um on the output net of ``remap108061``, for example).
- Capacitance differed on 93,432 of 207,491 nets, by +0.27% on average and
  by up to +30% on small nets. On the output of ``remap108061`` it was
  25.9 fF in the stage and 27.2 fF in the new session, which makes the
  NAND4's stage 17 ps slower.
- Of the 2,000 paths that the stage lists, 1,926 were also in the new
  session's list, and these differed by up to 36.6 ps.
- A new session's estimate is the same at 1, 4, 8 and 15 threads, path for
  path.

So the stage's session, after repair and an incremental global route, kept
capacitance that the saved database does not give back. Choosing the
estimate's kind again before the stage's last estimate (the router's
default kind; ``tools/route_estimate.tcl``) made the stage's estimate equal
to the new session's on every net. The global-route stages now do that
before their reports and the list of worst paths. ``make rc-correlation``
estimates the paths in a session of its own on the saved global-route
database. It also fails unless the stage's list and its own have the same
paths and agree within 1 ps on each. On release 1.1's databases:

::

    rc_correlation: the global-route stage's estimate against a new session's: 1926 of 2000 paths in common,
                    largest difference 36.6 ps; worst path 5.2946 ns in the stage and 5.3073 ns in the new session
    rc_correlation: FAIL the stage's estimate and a new session's differ by more than 1 ps a path, or in their paths

That was release 1.0's layout. The ECO's global-route stage starts from a
saved database, and its list already agreed with a new session's (0.0 ps).
On both layouts of release 1.2 the stage and the new session agree on all
2,000 paths, with a largest difference of 0.0 ps.

Cause of the outliers
~~~~~~~~~~~~~~~~~~~~~

``make rc-correlation`` now writes the 20 worst correlated paths stage by
stage to ``rc/worst_paths.txt``. For each stage it gives the delay of the
driver and its wire on both parasitics, the net's estimated and extracted
capacitance and resistance, its lengths by layer in the global and the
detailed route, its vias and the driver's cell. The tables of release
1.1's final database and of release 1.2's are kept in
``runs/rc-worst-paths-1.1.txt`` and ``runs/rc-worst-paths-1.2.txt``, as
that script wrote them. These are the stages of release 1.1's worst path
that differ by more than 10 ps (C in fF, R in ohm, lengths in um):

.. list-table::
   :header-rows: 1

   * - Driver, cell
     - Est. - ext. (ps)
     - C est. / ext.
     - R est. / ext.
     - Global route
     - Detailed route, vias
   * - ``rebuffer14943``, inv_2
     - +21.5
     - 38.5 / 32.9
     - 549 / 488
     - M2 14, M4 65, M5 194
     - M2 2, M3 17, M4 58, M5 169; 19
   * - ``rebuffer29438``, buf_1
     - +17.5
     - 26.9 / 22.9
     - 539 / 460
     - M3 22, M4 94, M5 101
     - M2 21, M3 109, M4 48; 19
   * - ``remap108061``, nand4_1
     - +90.1
     - 27.2 / 20.7
     - 284 / 237
     - M3 14, M4 29, M5 187
     - M2 1, M3 2, M4 1, M5 172; 8
   * - ``u_reorder._06078_``, nor4_1
     - +14.6
     - 1.4 / 1.7
     - 124 / 84
     - M2 14, M3 14
     - M2 3, M3 5; 4
   * - ``u_reorder._06410_``, or2_2
     - +26.3
     - 27.7 / 18.8
     - 272 / 189
     - M2 29, M3 36, M4 22, M5 29, TM1 137
     - M2 4, M3 10, M4 23, M5 8, TM1 121; 10
   * - ``rebuffer71106``, buf_1
     - +56.4
     - 47.4 / 35.9
     - 326 / 323
     - M3 50, M4 122, M5 216
     - M2 1, M3 2, M4 117, M5 251; 8

The global route's lengths include one gcell for each wire, as its report
counts them. Each candidate cause was checked on these nets and on the
whole block:

- **A detour that the router did not take.** The output of
  ``remap108061`` runs straight along Metal5 in the detailed route, 175 um
  in all. The global route has two gcells of Metal4 and one of Metal3 more,
  a step up and down that the router did not take. The output of
  ``u_reorder._06410_`` reaches an SRAM pin on the centre strip's north
  edge from logic south of the strip. The global route takes 272 ohm of
  wire for it, over all five layers, and the router 189 ohm, mostly
  straight up on TopMetal1. Over the whole block such detours cancel: on
  nets of 100 to 200 um the estimate counts 1.01 times the routed length
  (median).
- **A different layer.** ``rebuffer29438``'s net is on Metal5 in the global
  route and on Metal2 to Metal4 in the detailed one. The layers' values lie
  between 0.128 and 0.146 fF/um, so a change of layer moves a net's
  capacitance by 14% at most, and by less than that here.
- **Gcell overhead on short nets.** On nets under 10 um the estimate counts
  1.03 times the routed length (median), which the fit against the
  estimate's own lengths absorbs. None of the outlier stages is short.
- **A weak driver on a long wire.** The three stages that carry 173 of the
  path's 247 ps are a nand4_1 on 175 um of wire, a buf_1 on 370 um and an
  or2_2 on 166 um. On ``remap108061`` the delay grows by 14 ps for each fF
  of error. Global-route repair had made both buf_1 out of buf_2 (sizing
  them down for area on paths that met) and had built the NAND4 in a cone
  of logic that it wrote anew.

Behind all four lies the capacitance that each wire sees. The extraction
gives these nets 0.10 to 0.12 fF for each um of routed wire, against the
layers' 0.13 to 0.15, which points to fewer wires beside them than the
layers' mean allows for. Over the block, the median for nets of 100 um and
more, taken in tiles of 300 um, runs from 0.114 fF/um (the south-west
corner, over an SRAM) to 0.185 (west of the centre strip, where routing is
most crowded). One value per layer can't follow that. The fitted estimate is off by 15.9% (mean) on
a net's capacitance, and a path of about 20 stages averages most of it out.

So the class is **long wires in sparse surroundings, driven by cells of
size 1 that global-route repair had sized down, or written anew, on paths
that met**. Each such stage turns a net's error of 20 to 40% into 20 to 90
ps, and the worst path had three of them in a row. On the 1,000 worst paths
of release 1.0's layout, 36 stages drove 150 um of routed wire or more from
a cell of size 1, on 33 paths, with up to 3 on one path.

Attempts
~~~~~~~~

Each was measured on copies of release 1.0's global-route database or on
layouts built from its clock-tree database. The estimate was always read
in a new session, against the same OpenRCX extraction of the routed
layout. The trials ran from scratch copies of the stage script and of the
measurement, which are not kept in the repository; the flow's fix is the
last row but one:

.. list-table::
   :header-rows: 1

   * - Attempt, aimed at
     - Worst of 1,000
     - Cost
   * - per-layer C refitted, nets weighted by their relative error (the
       committed method); the layer values
     - 5.44%
     -
   * - the same, each net weighted by its capacitance, by its square root,
       or only nets of 20, 50 or 100 um and more; the long wires
     - 5.41% to 6.91%
     -
   * - C per layer for a lone and for a crowded wire, which the router's
       estimate can weigh net by net, fitted; the sparse surroundings
     - 5.31%
     - net error 15.8% against 15.9%: the router's weighing does not
       follow what OpenRCX sees
   * - estimates from the kit's extraction rules; the sparse surroundings
     - 7.24%
     -
   * - a 0.4 ns transition limit in global-route repair; weak drivers
     - 2.24%
     - 4,975 buffers more, cell area +2.1%
   * - no sizing down in global-route repair; weak drivers
     - 2.26%
     - cell area +0.5%; the repair no longer takes out 672 buffers net
   * - both
     - 2.99%
     - cell area +3.0%

Per-layer values can't close the path, since the error is in where the
wires run and in what drives them, not in a layer's mean. Both repairs
aimed at the weak drivers close it with margin. The flow keeps the
cheaper one: global-route repair sizes no cell down (``repair_timing
-skip_size_down`` in ``flow/global_route.tcl``, and in the ECO's global
route as well). Cell sizes after the global route are then those that
placement and the clock-tree repair chose on their own estimates, grown
where a path needs it.

Release 1.2's layouts
~~~~~~~~~~~~~~~~~~~~~

The fix changes a stage that builds release 1.0's database, so that
database was rebuilt from the frozen RTL with the corrected flow, and ECO 1
was applied again by its own scripts. Synthesis, placement and the clock
tree are byte for byte those of release 1.0. ``make rc-correlation`` on
each final database, in its own session:

.. list-table::
   :header-rows: 1

   * - Database
     - Worst
     - Mean
     - 95th percentile
     - Stage against new session
     - Size-1 drivers on 150 um or more
   * - release 1.1, ECO on release 1.0
     - 5.60%
     - 0.44%
     - 1.34%
     - 0.0 ps (release 1.0's stage: 36.6 ps)
     - 36 stages on 33 paths, 3 at most on one
   * - release 1.2, rebuilt release layout
     - 2.26%
     - 0.46%
     - 1.15%
     - 0.0 ps
     - 19 stages on 19 paths, 1 at most on one
   * - release 1.2, ECO 1 on it
     - 2.26%
     - 0.46%
     - 1.15%
     - 0.0 ps
     - 19 stages on 19 paths, 1 at most on one

The worst paths of release 1.2 are now ones that the estimate reads
faster than the extraction (-2.26%, mean signed -0.33%), where the
extraction gives more capacitance than the layers' values, such as 659 and
770 um of wire behind two inv_2 repeaters in lane 0.

The wire values of ``flow/layer_rc.tcl`` were fitted on the layout of
685b9a0, so both release layouts are ones that the fit had not seen. A
refit on release 1.2's layout moves Metal2 to Metal5 by 1.7% at most. It
moves TopMetal1's capacitance by 11%, but TopMetal1 carries little signal
wire, so the values stay as they are.
