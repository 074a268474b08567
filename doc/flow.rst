Layout flow
===========

The block goes from RTL to a merged GDS in one make call, ``make
compact``, which lays out revision 4 in the compact outline (Compact
outline, below). Each stage reads the database of the stage before it from
its flow folder (``build/compact/flow``), saves its own database and DEF,
and is redone only when the content of one of its inputs changes. The
thread count is pinned (``THREADS``, 8 by default), and the same commit
gives the same DEF byte for byte. This page is for a new colleague who has
to change the flow. The physical plan itself is in the specification
(Physical plan), and the settings of every stage are in
``flow/settings.tcl``, in stage order, with the compact outline's own
figures in ``flow/compact.tcl``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Stage
     - Script
     - What it decides
   * - kit set-up
     - ``flow/kit_setup.py``
     - Which kit views are read, the cell libraries with the tightened
       transition limit, the routing tracks, the wire values the kit
       gives, the cells no step may take, and the clock-tree cells.
   * - synthesis
     - ``tools/synth.tcl``
     - The netlist at the slow corner, every register kept by name, clock
       gates kept, no scan flip-flops yet.
   * - 1 floorplan
     - ``floorplan.tcl``
     - The frozen outline, rows and tracks. The released outline was
       sized at 62% with every flip-flop counted as a scan flip-flop; the
       compact outline is given in sites and rows.
   * - 2 macros
     - ``macros.tcl``
     - The three SRAM strips, flush with the south and north core edges
       and at mid height, with a 20 um halo and 40 um gaps (compact
       outline: 8 um in the lane strips, 60 um in the centre strip).
   * - 3 pins
     - ``pins.tcl``
     - Signal pins by edge as the specification gives them; the compact
       outline follows release 1.3's pin plan.
   * - 4 scan swap
     - ``scan_swap.tcl``
     - Every flip-flop becomes its scan twin before placement, so the
       placer sees the final area.
   * - 5 power
     - ``power.tcl``
     - Metal1 rails, Metal5 stripes and the TopMetal1 straps that are the
       block's supply pins.
   * - 6 global placement
     - ``global_place.tcl``
     - Timing- and routability-driven placement at a density of 0.68
       (compact outline: 0.75, routability target 0.85).
       The pin-dense a22oi, nand4 and nor4 cells keep one free site
       beside them in this and every later placement step.
   * - 6 spares
     - ``spares.tcl``
     - Groups of spare cells on a grid, fixed in place, for metal-only
       changes (see Spare cells below).
   * - 7 scan stitch
     - ``scan_stitch.tcl``
     - Eight chains by location, chain 7 on ``clk_axi`` alone, none ending
       on a synchronizer's first stage. The spare flip-flops are on them.
   * - 8 detailed placement
     - ``detail_place.tcl``
     - Port buffers, design-rule repair (which builds the trees of
       ``scan_en`` and the resets), legal placement and setup repair.
       ``place_report.tcl`` reports on it.
   * - 9 ties
     - ``ties.tcl``
     - One tie cell for every constant load, in place of the buffered
       constant trees that repair had built. The spare groups' ties are
       left as they are.
   * - 10 clock tree
     - ``cts.tcl``
     - The ``clk`` and ``clk_axi`` trees, the SRAM clock taps 0.5 ns ahead
       of the mean register, ``clk_axi`` balanced to ``clk``, then setup
       and hold repair on the propagated clocks.
   * - 11 global route
     - ``global_route.tcl``
     - Global routes with the layer adjustments, antenna diodes, repair on
       the routes (which sizes no cell down), and the check that the final
       route has no overflow. Its slack report and list of worst paths
       come from an estimate worked out anew from the final routes, as a
       new session's on the saved database would be.
   * - 12 detailed route
     - ``detail_route.tcl``
     - Detailed routes, antenna rounds, fill cells, the router's own DRC,
       the final database, netlist and extracted SPEF.
   * - GDS
     - ``gds.py``
     - The routed DEF merged with the cell and SRAM layouts in KLayout.

Every stage with a repair prints a slack report (``*_slack.txt``), which
``make stage-table`` gathers with utilization, overflow and router DRC.

Spare cells
-----------

The base layout carries spare cells so that a fix after tape-out can be
made in metal alone. The spare stage runs after global placement, when
the cells' rough places are known and before the scan chains, the ties and
the clock tree are made. It reads the rows, the SRAMs and their halos from
the database, places the groups and fixes them, and detailed placement
then moves the functional cells out of their way. It places 112 groups in
revision 4's layout and 118 in the released outline.

Each group holds 14 spares and five ties, in three rows 24.5 um wide:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cells
     - Why
   * - ``inv_2``, ``inv_4``
     - Polarity fixes, and a stronger inverter for a longer wire.
   * - ``nand2_2``, ``nor2_2``, ``and2_2``, ``or2_2``
     - Gating and enabling a signal, the commonest late fixes.
   * - ``a21oi_2``, ``o21ai_1``
     - A term added to an existing condition in one cell.
   * - two ``xnor2_1``
     - Comparisons, which take one per bit.
   * - ``mux2_2``
     - Choosing between an old and a new value.
   * - ``buf_4``
     - Driving a long new wire.
   * - ``dlygate4sd3_1``
     - Hold repair on a changed path.
   * - ``sdfrbp_1``
     - A new register with reset, already clocked and on a scan chain.
   * - four ``tielo``, one ``tiehi``
     - Every spare input is tied low through the group's own ties, at
       most eight pins to a tie as the library's fanout limit allows. The
       flip-flop's ``RESET_B`` is tied high.

The groups sit on a staggered grid. Its rows are at most 170 um apart and
pass along the edges of each SRAM strip, so that the sites next to the
strips have groups beside them, and the groups are 300 um apart along a
row, the rows offset by half of that. On open rows this keeps every site
within 155 um of a group's centre (Manhattan). A grid point that falls on
an SRAM or its halo moves to the nearest free rows, and the stage then
adds a group wherever a site is still more than 188 um from one, which
took 10 groups at the core's corners and the strips' ends of the released
outline. The worst site is 181.4 um from a group in revision 4's layout
(167 um in the released outline), against the 200 um that a metal-only
fix should have to reach. ``make spares`` measures it again on each final
layout.

Logic spares have open outputs. The spare flip-flop takes the clock of
the flip-flops around its group, so the groups in the register block's
region (9 in revision 4's layout) take ``clk_axi`` and the others ``clk``,
always from the ungated root net, so the tree gives each a leaf of its own.
Its ``D`` is tied low, its scan enable is the nearest flip-flop's leaf of
the ``scan_en`` tree, and the scan stage puts it on the nearest chain of
its clock. Scan then tests it like any other register, and a fix that
uses it finds it clocked and testable.

In the released outline the groups add 2,242 cells and 31,900 um2, 1.1%
of the cell area, and in revision 4's layout 2,128 cells. The ``cells``
limit counts the synthesized netlist, which they do not change.
The tie stage gives every functional constant load a tie of its own, which
would split the spare ties too, so it marks them untouchable while it
works and checks afterwards that each still drives what it drove.

Kit set-up
----------

The kit set-up copies nothing into the repository. It reads the IHP
SG13G2 kit where it is installed and writes ``build/kit``. It tightens the
kit in four ways, and ``make tightenings`` reads each of them off the
routed layout, after two broken copies of the layout fail:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Tightening
     - Why
     - In the layout of 8463e85
   * - delay cells only for hold repair
     - They are slow and large, and setup repair would otherwise use
       them as buffers.
     - 159 delay cells: 138 inserted by hold repair, 21 port and repair
       buffers that hold repair resized
   * - clock trees on the kit's buffers and inverters (2x to 16x)
     - The 1x cells are weak and their delay moves most with load,
       which the 0.15 ns skew target cannot afford.
     - 3,132 clock nets, every one driven by a clock buffer, clock
       inverter or one of the 13 instantiated clock gates
   * - TopMetal2 removed from routing
     - TopMetal2 belongs to the chip's grid (integration notes, Power).
     - no TopMetal2 shape in the DEF; sign-off's wire length on
       TopMetal2 is 0
   * - 1.2 ns maximum transition in every cell library
     - The specification's limit is tighter than the kit's own.
     - no library limit above 1.2 ns; sign-off finds no pin over its
       limit, and the clock trees reach 0.395 ns at most

Wire values
-----------

The estimates before detailed routing use one resistance and capacitance
a micron for each routing layer (``flow/layer_rc.tcl``). They were fitted
by ``make rc-correlation`` to OpenRCX extraction of the routed layout of
685b9a0. Resistance is fitted against routed length, capacitance against
the length that the global-route estimate counts, so that each net's
estimated capacitance matches its extraction. The kit's own values put
Metal2 and Metal3 at three to six times the extracted resistance.

.. list-table::
   :header-rows: 1

   * - Layer
     - R (ohm/um)
     - C (fF/um)
     - Fitted on
     - Refit on 8463e85, R / C
     - Refit on release 1.2, R / C
   * - Metal1
     - none fitted
     - none fitted
     - not a routing layer
     -
     -
   * - Metal2
     - 0.447
     - 0.1283
     - 685b9a0
     - 0.443 / 0.1260
     - 0.443 / 0.1262
   * - Metal3
     - 0.445
     - 0.1464
     - 685b9a0
     - 0.442 / 0.1490
     - 0.442 / 0.1489
   * - Metal4
     - 0.434
     - 0.1392
     - 685b9a0
     - 0.432 / 0.1399
     - 0.432 / 0.1401
   * - Metal5
     - 0.436
     - 0.1427
     - 685b9a0
     - 0.438 / 0.1419
     - 0.438 / 0.1429
   * - TopMetal1
     - 0.013
     - 0.1368
     - 685b9a0
     - too little wire for R / 0.1298
     - too little wire for R / 0.1228
   * - Via1 to Via4
     - 20 a cut
     -
     - technology LEF, confirmed by the fit (20.06)
     -
     - 20.06

Metal1 carries no routed signal wire, because signal routing starts on
Metal2, so the estimates never put wire on it and there is nothing to fit.
TopMetal1 carries about 53 mm of signal wire in the whole block, and its
refit capacitance is 5% (8463e85) and 11% (release 1.2) below the
committed value. Every other value is within 2% of both refits.

On release 1.0's layout (8463e85) the 1,000 worst setup paths of the
global route, timed again on the OpenRCX extraction, differed in data-path
delay by 4.97% at most, but only as the global-route stage read them in its
own session. A new session on the same database read 5.60%, and so did the
ECO's database of release 1.1, on a path that the ECO did not touch.
``runs/rc-correlation.rst`` has the whole finding. In short:

- The stage's session, after repair and an incremental route, kept
  capacitances that the saved database does not give back (36.6 ps on a
  path at most). The global-route stages now work their last estimate out
  anew from the final routes (``tools/route_estimate.tcl``), and ``make
  rc-correlation`` estimates in a session of its own and fails unless the
  stage's list agrees with it within 1 ps on every path.
- The outlier path had three weak drivers on long wires in sparse
  surroundings, where the extraction gives 20 to 40% less capacitance than
  one value per layer. Two of the drivers were buf_2 that global-route
  repair had sized down to buf_1, and the third a nand4_1 in a cone that it
  had written anew, all on paths that met. Refitted layer values, lone and
  crowded values, and estimates from the extraction rules all stayed at
  5.3% or more.
- Global-route repair now sizes no cell down. On release 1.2's layouts,
  rebuilt so from the frozen RTL, the worst path is 2.26% (mean 0.46%,
  95th percentile 1.15%), and the stage and a new session agree to 0.0 ps.

The kit's extraction rules are nominal only. Sign-off times the slow
corner with their capacitance scaled by 1.12 and the fast corner by 0.88,
and since 8463e85 the flow reads its routed block the same way: detailed
routing writes the nominal ``final.spef`` and the corner files
``final_slow.spef``, ``final_typ.spef`` and ``final_fast.spef``, which its
slack report, the insertion delay, the clock-tree slew and the timing
models read. On 8463e85 the flow reads setup at +0.266 ns and hold at
+0.047 ns, against sign-off's +0.298 and +0.038 ns. Before, on nominal
parasitics, the flow read 07bbc05 193 ps more optimistic than sign-off.

The estimates stay nominal, and the setup margins below absorb the
difference. We tried corner values for the estimates too. The same
scaled values for both corners slowed a test path by 180 ps, as expected,
but different values for the two corners slowed it by 570 ps, so the
router does not apply corner values as we would read them.

Margin schedule
---------------

Each stage repairs setup to a margin above zero, because the stages after
it see the block worse than it does. Every hold repair keeps 0.1 ns. The
margins come from the measured differences between each stage's reading
and sign-off's on the routed block, at the slow corner for setup and the
fast corner for hold:

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 10 10 10 10

   * - Reading less sign-off's (ns)
     - Margin
     - 6867ddd
     - b3bf553
     - 77f1c2c
     - 07bbc05
     - 8463e85
     - 4be07cb
   * - setup, placement
     - 0.20
     - -0.384
     - -0.258
     - -0.228
     - -0.134
     - -0.238
     - -0.216
   * - setup, clock tree
     - 0.40
     - +0.246
     - +0.168
     - +0.131
     - +0.225
     - +0.121
     - +0.143
   * - setup, global route
     - 0.35
     - +0.150
     - +0.125
     - +0.198
     - +0.298
     - +0.211
     - +0.126
   * - setup, routed block
     - none
     - +0.035
     - +0.058
     - +0.095
     - +0.193
     - -0.032
     - -0.072
   * - hold, clock tree and global route
     - 0.10
     - +0.032
     - +0.050
     - +0.061
     - +0.052
     - +0.062
     - +0.061
   * - hold, routed block
     - none
     - +0.021
     - +0.020
     - +0.023
     - +0.020
     - +0.009
     - +0.003

The routed block was read on nominal parasitics up to 07bbc05 and on the
corner parasitics since. The placement stage reads below sign-off, since
its repair comes before the clock tree and the ties, so its margin only
guards a later change of the placement. The global-route margin was
0.15 ns until 77f1c2c, 0.25 ns at 07bbc05 and is now 0.35 ns, above the
largest difference seen. Hold keeps about 40 ps of its margin.

The figures of 6867ddd and b3bf553 come from rebuilding those commits,
which gave the signed-off DEF byte for byte. The sign-off figures of
77f1c2c and 07bbc05 come from the slack checks of whole runs that were
stopped after them, once the margin schedule had failed on them.

``make margins`` judges each stage's reading, less its margin, against
the flow's routed block and, where the layout's sign-off folder
(``build/signoff_compact`` for revision 4's) holds a run of the same
layout, sign-off's slack, and fails where a stage is still more
optimistic. In its table, *less* is the stage's slack less its margin,
and *seen* is the stage's slack less that of the reference beside it.

Since 4be07cb the global route's repair sizes no cell down and its figures
come from an estimate worked out anew from the final routes. Its setup
reading came 0.085 ns closer to sign-off's (0.126 against 0.211 ns more
optimistic), so the 0.35 ns margin now holds more in hand, and it was not
changed. On the layout of 4be07cb (release 1.2's revision-1 layout, with
the sign-off run of its release record):

::

    setup (ns)
    stage          corner     slack   margin     less  extracted    seen   sign-off    seen  verdict
    placement      slow       0.060    0.200   -0.140      0.204  -0.144      0.276  -0.216  ok
    placement      fast       2.125    0.200    1.925      2.420  -0.295      2.423  -0.298  ok
    clock tree     slow       0.419    0.400    0.019      0.204   0.215      0.276   0.143  ok
    clock tree     fast       2.125    0.400    1.725      2.420  -0.295      2.423  -0.298  ok
    global route   slow       0.402    0.350    0.052      0.204   0.198      0.276   0.126  ok
    global route   fast       2.380    0.350    2.030      2.420  -0.040      2.423  -0.043  ok
    hold (ns)
    stage          corner     slack   margin     less  extracted    seen   sign-off    seen  verdict
    clock tree     slow       0.168    0.100    0.068      0.181  -0.013      0.167   0.001  ok
    clock tree     fast       0.100    0.100    0.000      0.042   0.058      0.039   0.061  ok
    global route   slow       0.177    0.100    0.077      0.181  -0.004      0.167   0.010  ok
    global route   fast       0.100    0.100    0.000      0.042   0.058      0.039   0.061  ok
    extracted      slow       0.181    0.100    0.081      0.167   0.014  ok
    extracted      fast       0.042    0.100   -0.058      0.039   0.003  ok
    margin_schedule: pass

Compact outline
---------------

Revision 4's layout, the one handed off, places its whole synthesis in an
outline 10% smaller than the released one. ``make compact`` applies the
patches of revisions 2, 3 and 4 (``eco/``, ``eco/rev3`` and ``eco/rev4``)
in turn to copies of the sources in ``build/rev4/src``, synthesizes the
result whole into ``build/rev4/synth``, copies the netlist with its
synchronizer and register lists into ``build/compact/flow`` and runs the
same stage scripts there, from the floorplan to GDS, in about three and a
half minutes. Its stages get ``LAYOUT_SETTINGS=flow/compact.tcl``, which
``flow/common.tcl`` reads after ``flow/settings.tcl``, so the compact
outline's figures replace the released ones and nothing else differs.
``LAYOUT=compact``, the default, points every measurement, ``make
signoff-early`` and the views at this layout, and
``signoff/lonato_rvr_compact.toml`` signs it off. ``make signoff`` builds
the layout and runs its sign-off beside every measurement.

The compact outline's physical plan, with its starting utilization, row
density and the reasons for its macro arrangement, is in the
specification (Physical plan, Compact outline). In the flow:

- The outline is fixed by the die-area goal. ``core_grid`` gives the core as
  5,212 sites by 508 rows, counted in database units, since the released
  way (an outline in microns rounded up to whole sites and rows) rounded
  2,501.76 um up to 5,213 sites and would have missed the goal.
- The macros stage takes its gaps from ``macro_gap`` (lane strips, 8 um)
  and ``centre_macro_gap`` (centre strip, 60 um), and the centre strip's
  place from ``centre_east_gap`` (80 um).
- The pins stage places the pins from ``pin_plan``
  (``flow/pin_plan.txt``), which ``scripts/pin_plan.py`` wrote from
  release 1.3's routed DEF. ``make pin-plan`` checks the routed layout's
  pins against the plan for edges, layers, shapes and order along each
  edge, leaving out their places (``--order``), after a copy of the plan
  with two pins swapped has failed. Placed anew without the plan, 244 pins
  came out of their released order.
- The global-route stage reads the overflow row of ``signoff/pending``
  that starts with its own configuration's name (``signoff_name``), so an
  overflow left open for this layout opens nothing for the released
  layouts.
- Placement density and the routability target are set again (0.75 and
  0.85), since the padded scan netlist alone fills about 70% of the
  compact outline's rows at global placement.
- Every repair keeps a hold margin of 0.11 ns instead of 0.1, since
  revision 3's slow-corner hold in this outline fell by up to 0.1025 ns
  from the clock tree and global route to sign-off. ``make margins``
  reads both settings files for this layout, so it holds the layout to its
  own margin.

Remedies for the multiplexer areas. The lanes' multiplexers, where the
pin-dense a22oi, nand4 and nor4 cells gather, were the released layout's
tightest places, and the compact outline's bands are lower. Where its
global route overflows, the remedies are taken in this order, each judged
at global route before detailed routing starts:

1. Strip positions that widen the hottest bands and remove dead space
   between macros: the lane strips' closed gaps, the centre strip's wider
   channels and its place near the east edge.
2. Padding and routability targets: the padding of the pin-dense cells
   (one site, as released) and the placer's routability target.
3. The flow's area recovery: fewer or smaller repair buffers, within
   release 1.2's rule that global-route repair sizes no cell down and
   leaves no weak driver on a long wire.

Revision 3 closed in this outline with the first two (``runs/compact.rst``
records each attempt with its cause, its figures and the congestion maps),
and revision 4 closes with the same settings. Its final global route has
no overflow and the router reports no DRC violation.

On revision 4's layout the flow reads setup +0.191 ns at the slow corner
and hold +0.037 ns at the fast corner on the routed block, against
sign-off's +0.271 and +0.028 ns. ``make margins`` passes, with the
global route's setup 0.174 ns and its fast-corner hold 0.072 ns more
optimistic than the routed block, inside the 0.35 and 0.11 ns margins.
``make rc-correlation`` finds the 1,000 worst global-route setup paths
within 3.14% of their extracted delays (mean 0.41%, 95th percentile
1.11%), and the stage and a new session agree to 0.0 ps.

ECO 1
-----

ECO 1 and ECO 2 make release 1.3's layouts, on the revision-1 layout that
the stages above build in ``build/flow`` (``make final gds``). Their
scripts, patches and make targets stay in the tree, outside ``make
signoff`` and CI, and are run at commit b8fc512.

Revision 2 is made as a functional ECO on the routed database of revision
1. For release 1.1 that was release 1.0's own database; for release 1.2 it
is the one that the corrected global-route stage builds
(``runs/rc-correlation.rst``), and for release 1.3 that one with the spare
cells (``runs/spares.rst``). ``make eco`` applies the patches in ``eco/``
to copies of the sources, synthesizes the patched RTL once as the
reference of the equivalence proofs, and runs five stages in
``build/eco/flow``, each from the database of the one before. No cell of
the start database moves, which sign-off's ``frozen`` check holds.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Stage
     - Script
     - What it does
   * - netlist
     - ``eco_netlist.tcl``
     - Adds the counter's cells from its own synthesis, as scan
       flip-flops, and the register block's new logic from
       ``eco/regs_patch.sv``, which takes each changed register's old next
       state from the net on its D pin. The 8 target registers, 2 bits of
       ``s_axi_rdata`` and 16 bits of ``core_rdata`` are rewired to it. Nets
       are found by query: a register by its name in the release's
       synthesis, an input behind its port buffer.
   * - place
     - ``eco_place.tcl``
     - Takes the filler out (its places are kept in a list), locks every
       start cell, starts each new cell at the mean of its placed
       neighbours and legalizes. The router's wires are respected, so a
       cell may go some way from its start point (113 um at most here).
   * - clock
     - ``eco_clock.tcl``
     - Groups the 17 new flip-flops by at most 8 and gives each group a new
       clock leaf, core-reset buffer and scan-enable buffer beside the
       nearest buffer of that tree whose input net has room. The new
       flip-flops go into the nearest ``clk`` chain, in nearest-neighbour
       order.
   * - global route
     - ``eco_global_route.tcl``
     - Routes the touched nets incrementally and repairs design rules,
       setup and hold with every start cell and untouched net under
       ``dont_touch`` and every start cell held in place, since repair's
       own legalization once moved one.
   * - detailed route
     - ``eco_detail_route.tcl``
     - Routes in detail from the old wires, repairs antennas with the start
       cells locked, puts back every filler that no new cell covers under
       its own name, fills the rest, and writes the final database and
       parasitics.

The sign-off configuration of the ECO, ``signoff/lonato_rvr_eco1.toml``,
has the block's limits, a ``[frozen]`` table against the revision-1
routed DEF that the same checkout builds, and goals on the size of the change that ``runs/eco1.rst`` predicted
before the first sign-off run. ``LAYOUT=eco`` points the measurements of
``make`` at the ECO's layout and ``LAYOUT=release`` at the revision-1
layout.

On the ECO's database the margin schedule is read with the ECO's global
route and extraction in place of the release's, since the ECO redid only
those stages, and with the revision-1 layout's placement and clock tree.
On release 1.2's database ``make margins`` passes against the ECO's
extraction and its sign-off run. Its global route reads setup 0.126 ns
more optimistic than sign-off, inside the 0.35 ns margin, and hold at the
fast corner 0.061 ns more optimistic, inside the 0.1 ns margin (release
1.1: 0.201 and 0.060 ns).

ECO 2
-----

Revision 3 is made in metal alone on a copy of ECO 1's routed database.
``make eco2`` applies revision 3's patches in ``eco/rev3`` after revision
2's, synthesizes the result once as the proofs' reference, and runs three
stages in ``build/eco2/flow``. No stage adds, removes, moves or resizes a
cell, and the detailed-route stage fails if the cell count changes.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Stage
     - Script
     - What it does
   * - netlist
     - ``eco2_netlist.tcl``
     - Runs ``scripts/eco2_points.py`` on the layout's netlist, which finds
       the decision's comparison and the ``ID`` read data by function and
       proves the planned change on their cones, then takes the chosen
       spares of the nearest group off their ties and rewires them and the
       few functional pins the plan names. Outputs left without loads lose
       their nets.
   * - global route
     - ``eco2_global_route.tcl``
     - Routes the touched nets incrementally with every other net as it
       was. There is no repair, since any repair would add or resize cells.
   * - detailed route
     - ``eco2_detail_route.tcl``
     - Routes in detail from the old wires. An antenna would be cured by
       jumpers to a higher layer only, never a diode. Writes the final
       database, netlist and parasitics.

The sign-off configuration ``signoff/lonato_rvr_eco2.toml`` keeps the base
layers, pins, pin order and outline of ECO 1's routed DEF, and its goals
allow no cell added, removed, moved or resized and 30 nets rerouted, the
prediction of ``runs/eco2.rst``. ``make base-layers`` holds the masks
below Metal1 to ECO 1's GDS, and ``make spares LAYOUT=eco2`` lists the
spares taken into use.

Released layouts. ``make released-layouts`` rebuilds nothing but holds the
revision-1, ECO 1 and ECO 2 layouts of a build to release 1.3's record
(``runs/release-1.3-layouts.json``): the routed DEFs' sha256 and a digest
of each GDS layer below Metal1, taken over the GDS hierarchy. It first
writes copies of revision 1's DEF and GDS with one cell moved by a site,
and fails unless both are rejected. ``scripts/released_layouts.py --write``
wrote the record from the release run's build of release 1.3. Like the
ECOs, it stays outside the build and CI and is run at commit b8fc512.
