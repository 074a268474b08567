Spare cells in the base layout
==============================

Release 1.2's layout had no spare cells, so a fix after tape-out would
have needed new masks for every layer. From commit 77aa6eb a flow stage of
its own (``flow/spares.tcl``, stage 6) places 118 groups of spare cells
after global placement and fixes them, and the revision-1 layout was
rebuilt with it from the frozen RTL. ECO 1 was then applied again by its
own scripts on the rebuilt base, and ECO 2 (``runs/eco2.rst``) is the
first metal-only change made with the spares.

The stage
---------

The stage reads the rows, the SRAMs and their 20 um halos from the
database and hands them to ``flow/spare_grid.py``, which lays a staggered
grid over the core. Its rows pass along the edges of the three SRAM
strips, 159.5 um apart at most, and the groups are 300 um apart along a
row, offset by half of that from one row to the next. A point that falls
on a strip or its halo moves to the nearest rows where a whole group
fits. 108 groups came from the grid, and 10 more were added where a site
was still over 188 um from a group.

::

    spare_grid: grid rows up to 159.5 um apart, pitch 300.0 um along them (reach 154.8 um on open rows);
                108 groups on the grid and 10 filled in; every site within 167.0 um (worst at 2471.5, 2029.9)
    spares: 19344 scan flip-flops
    spares: 118 groups, 2242 cells
    ties: 590 spare ties kept as placed

Each group is three rows of 24.5 um: the 15 spares of the flow document's
list and five ties. The spare flip-flop takes the clock that most
flip-flops within 50 um take (or within 100, 200 um, where none is that
close), 111 groups ``clk`` and 7 ``clk_axi``, and the scan enable of the
nearest flip-flop, since placement has already buffered ``scan_en``. The
scan stage stitches the spares like every other flip-flop, so chains 0 to 6
hold 2,536 or 2,537 flip-flops and chain 7 (``clk_axi``) 1,706.

``make spares`` reads each final DEF and finds 118 groups of 19 cells,
1,652 spares, 590 ties driving 3,186 pins, and every site of every row
(2,474,741) within 167.0 um of a group's centre, against 200 um. Without
group 058 a site at the core's east edge would be 320.9 um away, which
the script's self-test uses as its broken copy.

Problems on the way
-------------------

- The tie stage gives every functional constant load a tie of its own,
  and would have split the spare ties into 3,186, one a pin. It now marks
  them untouchable during that repair, and checks afterwards that every
  spare tie still drives what it drove: the 472 low ties drive up to 8
  pins each.
- ECO 1's global-route repair moved one start cell, ``hold101486``, by a
  site beside a new buffer, so ECO 1's fill stage put a filler back over
  it and its placement check stopped the stage. The stage held start cells only around its own
  detailed placement, not during repair. It now holds them from before
  the repair on, and ECO 1 then ran through with the cell in its place.
- The equivalence checker pairs registers one to one and stopped with no
  answer (exit 2) on the spare flip-flops, which have no partner in the
  RTL. The proof's netlist copy now leaves out each spare flip-flop that
  reaches only scan data pins, with ``scan_en`` held at 0 as the proof
  holds it (``tools/README.rst``). One taken into use stays in the copy.
- The kit tightenings' check allowed delay cells only from hold repair,
  and now allows the groups' own ``dlygate4sd3_1``.

Before and after
----------------

The revision-1 layout of release 1.2 against the rebuilt one. Synthesis is
unchanged: a checkout of 4be07cb and the spare stage's build give a
netlist of the same sha256, edf759e5... Flow figures are the flow's own,
on extracted parasitics. Sign-off's figures are those of the ``--record``
runs in ``runs/signoff.csv``, which the release run of release 1.3 found
equal (``runs/release-1.3.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - With spares
   * - cells in the layout, spare groups
     - 0 groups
     - 118 groups, 2,242 cells
   * - cell area after routing, utilization
     - 2,968,170 um2, 67.9%
     - 2,985,938 um2, 68.8%
   * - setup / hold, flow (slow, fast)
     - +0.204 / +0.042 ns
     - +0.242 / +0.055 ns
   * - setup / hold, sign-off (every mode and corner)
     - +0.276 / +0.039 ns
     - +0.312 / +0.053 ns
   * - sign-off cell area, wire length
     - 2,968,200 um2, 8.388 m
     - 3,017,860 um2, 8.372 m
   * - power, sustained workload, typical corner
     - 117.9 mW
     - 120.3 mW
   * - latest ``clk`` sink (slow corner)
     - 1.773 ns
     - 1.877 ns
   * - clock slew at any pin (slow corner)
     - 0.388 ns
     - 0.444 ns, at the ``clk_axi`` root buffer's input
   * - RC correlation, 1,000 worst paths
     - 2.26% worst, 0.46% mean, 95th percentile 1.15%
     - 3.34% worst, 0.43% mean, 95th percentile 1.15%
   * - margin schedule
     - pass
     - pass
   * - global-route overflow, router DRC markers
     - 0, 0
     - 0, 0
   * - scan chains
     - 8, 19,344 flip-flops
     - 8, 19,462 flip-flops (118 spares)
   * - ECO 1 cells added, nets rerouted (goals 420, 600)
     - 135, 255
     - 142, 262

The groups take 31,900 um2, and the functional cells' area fell by about
14,000 um2. The insertion delay grew by 0.10 ns with the 118 new clock
sinks and stays well under the 3.0 ns that the integration notes promise.
