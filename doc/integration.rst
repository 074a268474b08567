Integration notes
=================

These notes are for the chip team that places Lonato-RVR. The block is
one flat macro with its supply pins on TopMetal1 and nothing drawn on
TopMetal2. The macro handed off is revision 4's layout in the compact
outline, 2521.92 by 1942.92 um, and every figure in these notes is of that
layout unless another is named.

Clocks
------

``clk`` is the chip's 155 MHz core clock. ``s_axi_aclk`` must be the same
clock divided by two in the chip, rising with every other rising edge of
``clk``, and must reach the block's pin within 150 ps of ``clk``'s pin
arrival, in either direction. The block closes every crossing between the
two clocks as a single-cycle path with that skew added to the setup and
hold uncertainty. A larger skew, or a ``s_axi_aclk`` that is not divided
from ``clk``, breaks those paths, and no frequency cures it.

The clock insertion delay from the ``clk`` pin to every sink is at most
3.0 ns at the slow corner, so that the beamformer and the product former,
which share ``clk``, can be balanced to it. ``make insertion`` measures it
on the extracted layout at each corner, in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``clk`` registers
     - ``clk`` SRAM clock pins
     - ``clk_axi`` registers
   * - slow
     - 1.547 to 1.699
     - 1.005 to 1.254
     - 1.642 to 1.668
   * - typical
     - 0.991 to 1.107
     - 0.649 to 0.823
     - 1.020 to 1.050
   * - fast
     - 0.674 to 0.777
     - 0.449 to 0.586
     - 0.672 to 0.702

The SRAM clock pins are fed ahead of the registers on purpose (the
specification, Physical plan). The worst slew in the clock
trees at the slow corner is 0.497 ns, at the input of the ``s_axi_aclk``
root buffer with an ``sg13g2_buf_8`` driving the port as the constraints
assume, and 0.095 ns at a register or SRAM clock pin (``make
clock-slew``).

Resets
------

``rst_n`` and ``s_axi_aresetn`` may be asserted at any time, alone or
together, and must stay low for at least 4 ``s_axi_aclk`` cycles with both
clocks running. The block synchronizes their release itself. A reset of the
AXI4-Lite master should come with ``s_axi_aresetn``, because transfers in
flight are lost. A core reset alone keeps the register block and both table
banks. The specification (Resets) lists what each reset does.

Power
-----

The block's VDD and VSS pins are its vertical TopMetal1 straps. We assume
the chip's TopMetal2 grid runs horizontally over the block with one VDD and
one VSS strap, each 10 um wide, in every 200 um of height, and with the
5 um spacing of the kit's TM2.bR rule between straps that run side by side:
VDD strap centres at 100 + 200 k um and VSS strap centres at 115 + 200 k um
above the block's lower die edge. The block is fed where those straps cross
its TopMetal1 straps of the same net (33 straps of each net, 10 rows, 330
feed points a net), and the static IR-drop figure of the sign-off run uses
exactly those crossings as feed points (``signoff/feed_points_compact.toml``,
made by ``make feed-points`` from the power grid). The block's limit is 3% per
rail at its pins. A chip grid of a different pitch changes the feed points
and the figure.

On revision 4's layout sign-off measured 151.4 mW on the sustained
workload at the typical corner (108.9 mW internal, 42.5 mW switching and
0.04 mW leakage). The activity comes from a simulation without cell
delays, so glitch power is not in the figure. The static drop with those
feed points was 0.161% on VDD and 0.103% on VSS (1.93 and 1.23 mV).

The block draws nothing on TopMetal2, and ``make tm2-spacing`` confirms
that its GDS holds no TopMetal2 shape that could break TM2.bR.

Test
----

Scan runs at 25 MHz on both clocks with ``scan_en`` and ``test_mode`` high.
Eight chains run from ``scan_in[7:0]`` on the west edge to
``scan_out[7:0]`` on the east edge. Chain 7 is clocked by ``s_axi_aclk``,
chains 0 to 6 by ``clk``. In use, ``scan_en`` and ``test_mode`` are tied
low.

Spare cells and metal-only changes
----------------------------------

The base layers carry 112 groups of spare cells, so that a fix after
tape-out can be made in metal alone. The groups lie on a staggered grid
about 300 um apart along rows at most 170 um apart, with rows of groups
along each SRAM strip's edges, and every standard-cell site is within
181.4 um (Manhattan) of a group's centre. Each group holds:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Count
     - Connection in the base
   * - ``inv_2``, ``inv_4``, ``nand2_2``, ``nor2_2``, ``and2_2``,
       ``or2_2``, ``a21oi_2``, ``o21ai_1``, ``mux2_2``, ``buf_4``,
       ``dlygate4sd3_1``
     - one each
     - inputs tied low, output open
   * - ``xnor2_1``
     - two
     - inputs tied low, output open
   * - ``sdfrbp_1``
     - one
     - ``D`` tied low, ``RESET_B`` tied high, clocked from an ungated leaf
       of ``clk`` (``clk_axi`` in the register block's region, 9 groups),
       on the nearest scan chain of its clock
   * - ``tielo``, ``tiehi``
     - four, one
     - the group's own ties, at most eight pins each

Instances are named ``spare_gNNN_<cell>`` (the two comparators
``xnor2_1_a`` and ``xnor2_1_b``), their ties ``spare_gNNN_tielo_K`` and
``spare_gNNN_tiehi_0``. ``make spares`` lists every group with its place,
every spare as tied or used with its nets, and the largest distance from a
site to a group, from the final DEF of the layout that ``LAYOUT`` names
(revision 4's by default).

A metal-only change is made on a copy of the routed database, as ECO 2
did it on release 1.3's layout (``flow/eco2_*.tcl``):

1. Find the points to change by function in the layout's netlist, never by
   name, and choose spares of the nearest groups. Predict the spares, the
   nets to reroute, the added wire and the slack of the changed paths
   before the layout run.
2. Take each chosen spare's inputs off its group's ties and connect them
   and its output into the new logic. A pin of a functional cell may move
   to another net. No cell is added, removed, moved or resized, and fill,
   decap and tie cells stay. A tie left without loads stays in place.
3. Reroute only the touched nets, incrementally, first globally and then in
   detail. Antennas are cured by layer changes, since no diode can be
   added. Setup and hold are repaired with spares only, a ``buf_4`` for a
   long wire and the ``dlygate4sd3_1`` for hold.
4. Prove the routed netlist equal to the new RTL. The spare flip-flops that
   only the scan chains read are left out of the proof's copy of the
   netlist; one taken into use stays in it.
5. Compare the new GDS with the old below Metal1, as ``make base-layers``
   does for ECO 2, which must find no difference, and run the whole
   sign-off with ``keep = ["base_layers", "pins", "pin_order", "outline"]``.

A spare flip-flop that is taken into use keeps its scan connection, so the
chain it sits on still shifts, and its reset can be moved from the tie to
the nearest reset net of its clock. The groups' ``buf_4`` and the other
cells are enough for a fix of a few gates at each place. A wider change,
such as a new comparison of many bits, may need cells of several groups.

Pins
----

The sample input is on the west edge between the SRAM strips, the moment
output and the scan outputs on the east edge above the centre strip, and
AXI4-Lite on the north edge east of the north strip. Every signal pin is
on the same edge and layer as in release 1.3's layout, and the pins of each
edge come in the same order (``make pin-plan`` holds them to release 1.3's
plan). Their places differ. Each edge's pins start at the start of its
region and keep release 1.3's spacing where the region is long enough, and
the west and north edges' pins are drawn a little closer together (the
specification, Physical plan, gives the rule). The abstract view (LEF) of
the hand-off gives exact positions.

Metal fill
----------

The block's GDS carries no metal fill: its rows are filled with filler
and decap cells, but no fill shapes are drawn on Metal1 to TopMetal2. The
kit's density rules are chip rules, judged after fill, and sign-off leaves
them out unless asked. They were asked once, on release 2.0's layout of
revision 3 in the same compact outline (a trial configuration with the
density rules on and the extra rules off, on the working build of
f0da90c), and found that layout below every minimum global density of the
routing layers and inside every maximum:

.. list-table::
   :header-rows: 1

   * - Layer
     - Global density
     - Minimum
     - Area to add
   * - Metal1
     - 32.6%
     - 35%
     - 0.12 mm2
   * - Metal2
     - 13.0%
     - 35%
     - 1.08 mm2
   * - Metal3
     - 18.0%
     - 35%
     - 0.83 mm2
   * - Metal4
     - 14.4%
     - 35%
     - 1.01 mm2
   * - Metal5
     - 10.6%
     - 35%
     - 1.20 mm2
   * - TopMetal1
     - 7.3%
     - 25%
     - 0.87 mm2
   * - TopMetal2
     - 0% (nothing drawn)
     - 25%
     - 1.22 mm2

Metal2 to Metal5 are also below 25% in all 24 of the 800 by 800 um
windows, by up to 15.4 points (Metal5, 9.6%). Metal1's windows, the
active and gate-poly densities and every maximum passed. Revision 4's
layout was not measured. It has the same outline, power grid and router
settings.

So the chip's fill must cover the block's area on every metal layer,
TopMetal2 included, beside the chip's TopMetal2 grid. The abstract view
obstructs Metal1 to TopMetal1 over the whole outline (Abstract, below), so a
fill step that keeps out of obstructions leaves the block's area empty
there and the chip fails the density rules. Fill the merged GDS instead,
keeping the kit's fill spacing to the block's shapes. The block's timing
and IR-drop figures were signed off without fill: the coupling
capacitance that fill adds is not in them, and the setup slack at the
slow corner (+0.271 ns) is what remains to absorb it.

Hand-off views
--------------

``make views`` writes the views below into ``build/compact_views`` from
revision 4's routed layout, rebuilding the layout first where its inputs
changed, and then checks each of them. The port figures below come from
those views.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Made from
   * - layout
     - ``lonato_rvr.gds``
     - the routed DEF, merged with the layouts of the cells and SRAMs
   * - netlist
     - ``lonato_rvr.v``
     - the routed database, flat, with the scan chains stitched
   * - parasitics
     - ``lonato_rvr.spef``, ``lonato_rvr_slow.spef``,
       ``lonato_rvr_typ.spef``, ``lonato_rvr_fast.spef``
     - extraction of the routed layout with the kit's OpenRCX rules at
       nominal RC, and the same with its capacitance scaled as sign-off
       scales it for each corner (1.12 slow, 1.0 typical, 0.88 fast)
   * - abstract
     - ``lonato_rvr.lef``
     - the routed database
   * - timing models
     - ``lonato_rvr_slow.lib``, ``lonato_rvr_typ.lib``,
       ``lonato_rvr_fast.lib``
     - the routed database, the corner's SPEF and the functional
       constraints without their port drivers, each corner in a session
       of its own
   * - constraints
     - ``lonato_rvr_func.sdc``, ``lonato_rvr_shift.sdc``
     - each mode's constraints as they apply to the flat netlist

The corners are those of sign-off: slow (1.08 V, 125 C), typical (1.20 V,
25 C) and fast (1.32 V, -40 C, with the SRAMs' -55 C view). Each SDC stands
alone and sources no other file. Its port delays count from the register
clock pin whose arrival lies nearest the mean of its clock domain
(``-reference_pin``), as in sign-off, so they read correctly only on this
netlist with its clock tree.

Abstract
~~~~~~~~

The macro is the die, 2521.92 by 1942.92 um (4,899,889 um2), with its core
10.08 um inside the west and east edges and 11.34 um inside the south and
north edges. Every signal pin is a rectangle at the die edge.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Edge
     - Pins
     - Layer
   * - west
     - ``clk``, ``rst_n``, ``smp_*``, ``test_mode``, ``scan_en``,
       ``scan_in``
     - Metal3
   * - east
     - ``mom_*``, ``scan_out``
     - Metal3
   * - north
     - ``s_axi_*``, ``s_axi_aclk`` included
     - Metal2 or Metal4
   * - whole height
     - ``VDD`` and ``VSS``, 33 straps each
     - TopMetal1

Metal1 to TopMetal1 are obstructed over the whole outline, so the chip
routes across the block on TopMetal2 only and meets each signal pin at the
die edge. The signal pins carry their antenna data (gate and partial metal
areas) for the chip's antenna check, except the unread
``s_axi_wdata[31:16]``, which have none.

Timing models
~~~~~~~~~~~~~

Each model describes the block in functional mode. It has setup and hold
at every input against its clock pin (``clk`` for ``smp_`` and
``mom_ready``, ``s_axi_aclk`` for ``s_axi_``), early and late
clock-to-output at every output, the shortest and longest clock-tree path
from each clock pin, and a minimum period and pulse width for each clock.
Each clock-to-output arc is written twice, once with the early delays
(marked ``sdf_cond : "1'b1"``) and once with the late ones. A timer that
takes the worst of parallel arcs reads both correctly. The slow model was
also read once in OpenSTA, which gave the same port figures as the router's
own timer to 0.1 ps.

The setup and hold arcs already contain the block's 5% derate, but the
clock-to-output arcs do not. A cell derate that the chip sets for the whole
design, such as the block's own 5%, therefore reaches the clock-to-output
arcs as it should. The model's timing checks must not be derated again
(``-cell_check``).

The models leave out:

- register-to-register paths inside the block, apart from the minimum
  period,
- the crossings between ``clk`` and ``clk_axi`` inside the block,
- the shift mode (scan timing at the chip needs the netlist, the SPEF and
  ``lonato_rvr_shift.sdc``),
- power, leakage, noise and crosstalk,
- clock uncertainty, which is the chip's own,
- the resistance of each pin's net inside the block, since a pin is one
  lumped capacitance (the effect on the chip's drivers is given under
  Checks),
- any difference between sign-off's own extraction and the flow's, which
  the corner SPEFs share with the models (on this layout sign-off read
  setup 80 ps better and hold 9 ps worse than the flow).

``mom_data[69:0]`` are tied low and ``s_axi_wdata[31:16]`` are not read,
so the models have no arcs on them.

The resets need care. The block bounds ``rst_n`` and ``s_axi_aresetn`` by a
``set_max_delay`` that ignores clock latency (3.2 and 6.4 ns), and the
models can only state that as a setup arc against the clock pin, which
counts the clock insertion delay as gain. The chip should therefore time
its reset wires on the flat netlist with the SPEF and the functional SDC
instead of the model arcs. On the revision-1 layout of 77f1c2c the arcs read
1.40 ns (``rst_n``) and 1.50 ns (``s_axi_aresetn``) earlier than the flat
layout at the slow corner, and the flat reset paths from the pins into the
reset synchronizers took 0.36 and 0.74 ns of their bounds (0.15 and
0.30 ns at the fast corner). They have not been measured on revision 4's
layout.

The port figures of the flat layout at zero port delay and without clock
uncertainty are given below in ns, as ``python3 scripts/port_table.py
build/compact_views_logs`` writes them from the port timing of ``make
views``. For each group the setup and hold are the largest over its
inputs, the late clock-to-output the largest over its outputs and the
early one the smallest. The largest setup of the ``s_axi_`` inputs is
``s_axi_rready``'s, whose bound is 12.90 - 6.4 ns less the uncertainty,
and the other AXI inputs need 0.454 ns at most at the slow corner. Against
release 2.0's layout the slow-corner figures moved by -166 to +216 ps.
Sign-off's port budgets hold for every port at every corner.

.. list-table::
   :header-rows: 1
   :widths: 28 30 14 14 14

   * - Ports
     - Figure
     - slow
     - typical
     - fast
   * - ``smp_`` inputs
     - setup / hold
     - 0.437 / 0.975
     - 0.180 / 0.650
     - 0.028 / 0.480
   * - ``mom_ready``
     - setup / hold
     - 0.944 / 0.962
     - 0.524 / 0.648
     - 0.299 / 0.467
   * - ``s_axi_`` inputs
     - setup / hold
     - 3.629 / 1.084
     - 2.068 / 0.686
     - 1.241 / 0.455
   * - ``smp_ready``
     - clock-to-output, late / early
     - 3.458 / 3.052
     - 2.145 / 1.889
     - 1.404 / 1.247
   * - ``mom_`` outputs
     - clock-to-output, late / early
     - 2.391 / 1.983
     - 1.537 / 1.281
     - 1.049 / 0.882
   * - ``s_axi_`` outputs
     - clock-to-output, late / early
     - 3.090 / 2.006
     - 1.894 / 1.252
     - 1.226 / 0.831

Checks
~~~~~~

``make views`` first runs each check on a broken copy of its view, which
must be rejected for its own fault, and then on the real view. It fails if
any check fails.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - View
     - Check
     - Broken copies
   * - abstract
     - read back with the kit's technology LEF: outline, every signal pin
       on the edge and layer above, supply pins on TopMetal1, Metal1 to
       TopMetal1 closed over the core, nothing on TopMetal2
     - ``mom_valid`` on Metal2, ``VDD`` on Metal5, the Metal4 obstruction
       removed
   * - constraints
     - no ``source`` command, and each mode's file reads on the netlist
       alone with the clocks ``clk`` and ``clk_axi``
     - the functional SDC sourcing the sign-off helper
   * - timing models
     - port figures of each model against the flat netlist and SPEF at the
       same corner, as described below
     - the slow model with one point of its load axis moved from 23.4 to
       33.4 fF, and the typical model handed off as the slow one (with
       ideal edges and with the drivers)
   * - layout
     - the die-area shape equals the LEF size, every LEF pin rectangle is a
       pin shape of the GDS on the same layer and no other pin shape
       exists, and each label lies on its own pin
     - the abstract with ``mom_valid`` and ``smp_ready`` swapped, and with
       a size of 2654.88 by 2062.62 um

For the timing models, ``make views`` times the ports twice at each corner,
once on the flat netlist with the corner's SPEF and once on the corner's model in a
wrapper with the same ports. Both sessions read the written functional SDC
without its port delays, give each ``smp_``, ``mom_`` and ``s_axi_`` port a
zero delay against its own clock and drop the clock uncertainty, so that a
port's slack gives its figure directly. ``s_axi_aresetn`` is left out for
the reason given above. The comparison is made twice, once with ideal edges
at the ports and once with the SDC's own port drivers (``sg13g2_buf_8`` on
the clocks, ``sg13g2_buf_2`` on the other inputs). Every setup, hold and
clock-to-output figure, rising and falling, must agree within 10 ps with
ideal edges and within 40 ps with the drivers, and a port without a path
must have none in the model either.

We allow 10 ps with ideal edges because the model comes from the same
timer, netlist, parasitics and constraints as the flat figures, so only its
tables stand between the two. The 20 fF load falls between table points at
2.6 and 23.4 fF, and each port edge reduces many register paths to one arc,
which together explain the few picoseconds seen. 10 ps is a fifth of the
50 ps hold uncertainty and a twentieth of the 200 ps setup uncertainty, so
a model within it cannot hide a port miss that the chip's own uncertainty
would not cover. The broken model with the displaced load point is off by
up to 38.5 ps in 292 figures and fails.

With the drivers a further difference can appear that no table removes.
A driver sees the model's pin as one lumped capacitance, where the flat
layout shields part of the net behind its wire resistance. On the
revision-1 layout of 77f1c2c, for example, the ``sg13g2_buf_8`` at
``clk`` took 83 ps into the model's 0.13 pF and 62 ps into the flat root
net, and the later clock moves every arc of that clock. We allow 40 ps
there, which still leaves 10 ps of the 50 ps hold uncertainty. On revision
4's layout the models stay within 5.1 ps of the flat layout with the
drivers too.

.. list-table::
   :header-rows: 1
   :widths: 22 15 15 16 16 16

   * - Corner, edges
     - Figures compared
     - Setup (ps)
     - Hold (ps)
     - Late clock-to-output (ps)
     - Early clock-to-output (ps)
   * - slow, ideal
     - 932
     - +4.0
     - -0.1
     - +1.1
     - -2.4
   * - slow, drivers
     - 932
     - +5.1
     - +2.9
     - +4.1
     - +2.7
   * - typical, ideal
     - 932
     - +3.5
     - +0.1
     - +0.9
     - -1.5
   * - typical, drivers
     - 932
     - +4.3
     - +2.4
     - +3.2
     - +2.2
   * - fast, ideal
     - 932
     - +2.3
     - -0.1
     - +0.8
     - -0.5
   * - fast, drivers
     - 932
     - +2.9
     - +1.8
     - +2.6
     - +1.6

Each entry is the largest difference, model less flat, on revision 4's
layout. 344 more figures belong to ports without a path and agree as such.
``make views`` prints the comparison again for every layout it writes.

Earlier releases
----------------

Releases 1.3 and 2.0 carry the two faults that revision 4 mends (the
specification lists them). Release 1.3's macro is revision 3 in the
released outline, 2654.88 by 2052.54 um, with 35 supply straps of each net
and 118 spare groups, and release 2.0 added revision 3 in the compact
outline. Revision 4's macro has release 2.0's outline and release 1.3's
pin edges, layers and order. The views and figures of both releases are
built at commit b8fc512 (release 2.0 is commit 5aad3a1), where these notes
describe them.
