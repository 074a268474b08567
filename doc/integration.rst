Integration notes
=================

These notes are for the chip team that places Lonato-RVR. The block is
one flat macro with its supply pins on TopMetal1 and nothing drawn on
TopMetal2.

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
which share ``clk``, can be balanced to it. The run records give the
measured figure of each layout.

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
its TopMetal1 straps of the same net (35 straps of each net, 10 rows, 350
feed points a net), and the static IR-drop figure of the sign-off run uses
exactly those crossings as feed points (``signoff/feed_points.toml``, made by
``make feed-points`` from the power grid). The block's limit is 3% per
rail at its pins. A chip grid of a different pitch changes the feed points
and the figure.

On the layout of 8463e85 sign-off measured 117.7 mW on the sustained
workload at the typical corner (85.3 mW internal, 32.3 mW switching and
0.04 mW leakage). The activity comes from a simulation without cell
delays, so glitch power is not in the figure. The static drop with those
feed points was 0.091% on VDD and 0.102% on VSS (1.1 and 1.2 mV). On
release 1.1's layout the ECO's sign-off run measured 117.8 mW and the same
0.102% on the worse rail, and on release 1.2's 118.0 mW and 0.102%.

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

From release 1.3 the base layers carry 118 groups of spare cells, so that a
fix after tape-out can be made in metal alone. The groups lie on a
staggered grid about 300 um apart along rows at most 170 um apart, with
rows of groups along each SRAM strip's edges, and every standard-cell site
is within 167 um (Manhattan) of a group's centre. Each group holds:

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
       of ``clk`` (``clk_axi`` in the register block's region, 7 groups),
       on the nearest scan chain of its clock
   * - ``tielo``, ``tiehi``
     - four, one
     - the group's own ties, at most eight pins each

Instances are named ``spare_gNNN_<cell>`` (the two comparators
``xnor2_1_a`` and ``xnor2_1_b``), their ties ``spare_gNNN_tielo_K`` and
``spare_gNNN_tiehi_0``. ``make spares`` lists every group with its place,
every spare as tied or used with its nets, and the largest distance from a
site to a group, from the final DEF of the layout that ``LAYOUT`` names.

A metal-only change is made on a copy of the routed database, as ECO 2
does it (``flow/eco2_*.tcl``):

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
5. Compare the new GDS with the old below Metal1 (``make base-layers``),
   which must find no difference, and run the whole sign-off with
   ``keep = ["base_layers", "pins", "pin_order", "outline"]``.

A spare flip-flop that is taken into use keeps its scan connection, so the
chain it sits on still shifts, and its reset can be moved from the tie to
the nearest reset net of its clock. The groups' ``buf_4`` and the other
cells are enough for a fix of a few gates at each place. A wider change,
such as a new comparison of many bits, may need cells of several groups.

Pins
----

The sample input is on the west edge between the SRAM strips, the moment
output and the scan outputs on the east edge above the centre strip, and
AXI4-Lite on the north edge east of the north strip. The abstract view
(LEF) of the hand-off gives exact positions.

Metal fill
----------

The block's GDS carries no metal fill: its rows are filled with filler
and decap cells, but no fill shapes are drawn on Metal1 to TopMetal2. The
kit's density rules are chip rules, judged after fill, and sign-off leaves
them out unless asked. Asked once, on the derivative's GDS (a trial
configuration with the density rules on and the extra rules off, on the
working build of f0da90c, whose derivative is release 2.0's), they found
the block below every minimum global density of the routing layers and
passed every maximum:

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
active and gate-poly densities and every maximum passed. The released
layouts were not measured; they have the same cells, grid and router
settings in a die 11% larger.

So the chip's fill must cover the block's area on every metal layer,
TopMetal2 included, beside the chip's TopMetal2 grid. The abstract view
obstructs Metal1 to TopMetal1 over the whole outline (Abstract, below), so a
fill step that keeps out of obstructions leaves the block's area empty
there and the chip fails the density rules. Fill the merged GDS instead,
keeping the kit's fill spacing to the block's shapes. The block's timing
and IR-drop figures were signed off without fill: the coupling
capacitance that fill adds is not in them, and the setup slack at the
slow corner (+0.312 ns released, +0.328 ns for the derivative) is what
remains to absorb it.

Hand-off views
--------------

``make views LAYOUT=eco2`` writes the views below into ``build/views``
from the routed layout of release 1.3 (ECO 2, revision 3), rebuilding the
layout first where its inputs changed, and then checks each of them. The
port figures below come from those views. Views of revision 1 are written
into ``build/release_views`` by ``make views LAYOUT=release`` and those of
ECO 1 into ``build/eco1_views`` by ``make views``, or from a checkout of an
earlier release, and are checked the same way; release 1.0's figures in these notes are those of
the layout of commit 8463e85, which eb0b469 builds byte for byte. All
releases have the same pins, outline and abstract.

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

The macro is the die, 2654.88 by 2052.54 um, with its core 10.08 um inside
the west and east edges and 11.34 um inside the south and north edges.
Every signal pin is a rectangle at the die edge.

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
     - ``VDD`` and ``VSS``, 35 straps each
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
  setup 32 ps better and hold 9 ps worse than the flow).

``mom_data[69:0]`` are tied low and ``s_axi_wdata[31:16]`` are not read,
so the models have no arcs on them.

The resets need care. The block bounds ``rst_n`` and ``s_axi_aresetn`` by a
``set_max_delay`` that ignores clock latency (3.2 and 6.4 ns), and the
models can only state that as a setup arc against the clock pin, which
counts the clock insertion delay as gain. Measured on the layout of
77f1c2c, which has the same placement and clock tree, at the slow corner
those arcs read 1.40 ns (``rst_n``) and 1.50 ns (``s_axi_aresetn``) earlier than the
flat layout. Flat, the reset paths from the pins into the reset
synchronizers take 0.36 ns (``rst_n``) and 0.74 ns (``s_axi_aresetn``) of
their bounds at the slow corner, and 0.15 and 0.30 ns at the fast corner.
The chip should time its reset wires with these figures instead of the
model arcs.

The port figures of the flat layout of release 1.3 (ECO 2) at zero port
delay and without clock uncertainty are given below in ns, as ``python3
scripts/port_table.py build/views_logs`` writes them from the port timing
of ``make views``. Against release 1.2 the spare groups moved some of the
port logic, and the slow-corner figures moved by -567 to +641 ps: the
largest setup of the ``smp_`` inputs fell by 185 ps and of the ``s_axi_``
inputs by 567 ps, ``smp_ready``'s late clock-to-output grew by 641 ps
(3.836 ns, where its flip-flop now reaches the port through a buffered net
of 0.19 pF), and that of the ``mom_`` and ``s_axi_`` outputs by 242 and
163 ps. Sign-off's port budgets hold for every port at every corner. For
each group the setup and hold are the largest over its inputs, the late clock-to-output the largest
over its outputs and the early one the smallest.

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
     - 0.455 / 1.213
     - 0.211 / 0.771
     - 0.089 / 0.515
   * - ``mom_ready``
     - setup / hold
     - 0.981 / 0.951
     - 0.560 / 0.624
     - 0.324 / 0.435
   * - ``s_axi_`` inputs
     - setup / hold
     - 2.479 / 1.065
     - 1.463 / 0.677
     - 0.889 / 0.471
   * - ``smp_ready``
     - clock-to-output, late / early
     - 3.836 / 3.310
     - 2.351 / 2.014
     - 1.509 / 1.304
   * - ``mom_`` outputs
     - clock-to-output, late / early
     - 2.675 / 2.157
     - 1.675 / 1.360
     - 1.107 / 0.908
   * - ``s_axi_`` outputs
     - clock-to-output, late / early
     - 3.471 / 2.127
     - 2.100 / 1.328
     - 1.340 / 0.886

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
     - the abstract with ``mom_valid`` and ``smp_ready`` swapped, and 10.08
       um taller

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
up to 32 ps in 324 figures and fails.

With the drivers a further difference appears that no table can remove. A
driver sees the model's pin as one lumped capacitance, where the flat
layout shields part of the net behind its wire resistance. The
``sg13g2_buf_8`` at ``clk``, for example, took 83 ps into the model's
0.13 pF and 62 ps into the flat root net on the layout of 77f1c2c, and the later clock moves every
arc of that clock. We allow 40 ps there, which still leaves 10 ps of the
50 ps hold uncertainty. The chip should keep in mind that, with such
drivers, the models read input setup and the early clock-to-output up to
26 ps optimistic at the slow corner.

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
     - +4.6
     - -0.1
     - +3.5
     - -2.1
   * - slow, drivers
     - 932
     - -26.3
     - +29.1
     - +32.4
     - +26.2
   * - typical, ideal
     - 932
     - +3.6
     - -0.1
     - +0.8
     - -1.4
   * - typical, drivers
     - 932
     - -20.0
     - +22.2
     - +22.6
     - +19.9
   * - fast, ideal
     - 932
     - +2.9
     - +0.1
     - +0.7
     - -1.1
   * - fast, drivers
     - 932
     - -14.5
     - +16.0
     - +16.3
     - +14.4

Each entry is the largest difference, model less flat. 344 more figures
belong to ports without a path and agree as such. The figures in this
section come from the routed layout that ``make views`` read when they were
written, and ``make views`` prints the comparison again for every layout.

Compact derivative (release 2.0)
--------------------------------

Release 2.0 adds a second layout of revision 3 in a smaller outline. It
has the same function, registers, ports, clocks, resets, test modes,
supply pins and limits as release 1.3, so the sections above hold for it,
with these differences:

- The macro is 2521.92 by 1942.92 um (4,899,889 um2), with its core 10.08
  um inside the left and right edges and 11.34 um inside the top and
  bottom ones, as before.
- Every signal pin is on the same edge and layer as in release 1.3, and
  the pins of each edge come in the same order. Their places differ: each
  edge's pins start at the start of its pin region, which lies between the
  same SRAM strips as before, and keep their released spacing where the
  region is long enough; the west and north edges' pins are drawn a little
  closer together (the specification, Physical plan, gives the rule). Take
  the exact places from the derivative's abstract.
- The chip's TopMetal2 straps keep their pitch and their places relative
  to the block's lower edge (Power above). The derivative's static drop is
  judged at its own 660 crossings (``signoff/feed_points_compact.toml``).
- It has 112 spare groups in place of 118, with every site within 182 um
  of one; the metal-only procedure above applies unchanged.
- ``make views LAYOUT=compact`` writes its views into
  ``build/compact_views`` and checks them as described above.

The derivative's port figures, on the same terms as release 1.3's above
(``python3 scripts/port_table.py build/compact_views_logs`` after ``make
views LAYOUT=compact``), in ns. Against release 1.3 at the slow corner the
largest setup of the ``s_axi_`` inputs grew by 1.232 ns to 3.711 ns, all
of it on ``s_axi_rready`` (the other AXI inputs need 0.42 ns at most, and
``s_axi_rready``'s bound is 12.90 - 6.4 ns less the uncertainty), and the
``smp_`` inputs' fell by 197 ps; the late clock-to-output of
``smp_ready`` fell by 528 ps, of the ``mom_`` outputs by 329 ps and of the
``s_axi_`` outputs by 215 ps. Sign-off's port budgets hold for every port
at every corner.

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
     - 0.258 / 1.045
     - 0.094 / 0.671
     - 0.018 / 0.450
   * - ``mom_ready``
     - setup / hold
     - 1.024 / 0.746
     - 0.591 / 0.513
     - 0.348 / 0.383
   * - ``s_axi_`` inputs
     - setup / hold
     - 3.711 / 1.128
     - 2.083 / 0.715
     - 1.219 / 0.477
   * - ``smp_ready``
     - clock-to-output, late / early
     - 3.308 / 2.937
     - 2.028 / 1.796
     - 1.308 / 1.164
   * - ``mom_`` outputs
     - clock-to-output, late / early
     - 2.346 / 1.906
     - 1.493 / 1.218
     - 1.011 / 0.829
   * - ``s_axi_`` outputs
     - clock-to-output, late / early
     - 3.256 / 2.055
     - 1.989 / 1.280
     - 1.278 / 0.848
