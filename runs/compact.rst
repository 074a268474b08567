Compact derivative: revision 3 in a 4.9 mm2 outline
===================================================

The derivative lays out revision 3's netlist (171,955 cells, the whole
synthesis that ECO 2's proofs use) in a die of 4,899,889 um2, against
release 1.3's 5,449,247 um2. The specification (Physical plan, Compact
outline) gives its outline and arrangement, and the flow document
(Compact outline) the settings and the order of the remedies. This
record gives each attempt that decided something, with its cause and fix.

Every attempt ran the whole flow from the floorplan to the global route
with ``THREADS=8`` and was judged there, before any detailed routing. An
attempt whose final global route overflows stops at the global-route
stage's check, which writes its route guides first, so each attempt has a
congestion map. The attempts were run again one by one from this commit's
scripts with the settings that the table gives (each a copy of
``flow/compact.tcl`` with those lines changed, in a scratch build folder),
and gave the figures below; attempt 5's layout came out the same byte for
byte from either folder.

Attempts
--------

Slack is the flow's at the slow corner (setup) and the fast corner (hold).
Cell area and row density are the legal placer's movable area and its
utilization of the rows after the global route's repair; "first routes" is
the overflow of the global router's first pass, before its extra rounds,
and "tightest" the router's own measure of its tightest area against what
detailed routing fills with ease.

.. list-table::
   :header-rows: 1
   :widths: 5 25 12 10 10 9 9 10 10

   * - #
     - Change
     - GR overflow (first routes, final)
     - Tightest
     - Setup WNS, TNS at GR (ns)
     - Hold WNS at GR (ns)
     - Router DRC
     - Cell area (um2)
     - Row density
   * - 1
     - outline 5,212 x 508; all SRAM gaps 8 um; centre strip 80 um from
       the east edge; density 0.75; routability target 0.9; pins placed
       anew
     - 9,017; 10
     - 103%
     - stopped
     - stopped
     - not routed
     - 2,978,599
     - 76.4%
   * - 2
     - centre-strip gaps back to 40 um
     - 8,412; 0
     - 98%
     - +0.428, 0
     - +0.099
     - 0
     - 2,955,170
     - 76.0%
   * - 3
     - pins from release 1.3's plan
     - 8,877; 2
     - 103%
     - stopped
     - stopped
     - not routed
     - 3,000,880
     - 76.9%
   * - 4
     - centre-strip gaps 60 um
     - 6,588; 1
     - 97%
     - stopped
     - stopped
     - not routed
     - 2,948,839
     - 75.8%
   * - 4b
     - attempt 4 with density 0.72 (not taken)
     - 7,400; 0
     - 97%
     - +0.406, 0
     - +0.099
     - not routed
     - 2,957,046
     - 76.0%
   * - 5
     - attempt 4 with routability target 0.85
     - 6,633; 0
     - 97%
     - +0.443, 0
     - +0.099
     - 0
     - 2,985,279
     - 76.6%
   * - 6
     - attempt 5 with a hold margin of 0.11 ns (``flow/compact.tcl``)
     - 6,647; 0
     - 98%
     - +0.461, 0
     - +0.106
     - 0
     - 2,984,343
     - 76.6%

Attempt 5, routed (``make compact``): setup +0.268 ns, hold +0.085 ns
(slow) and +0.036 ns (fast) on the extracted layout, 0 router DRC markers.
Attempt 6, routed: setup +0.262 ns, hold +0.126 ns (slow) and +0.047 ns
(fast), 0 router DRC markers, 76.6% of the rows in cells. Its sign-off is
in the release record.

Attempt 1: the SRAM gaps
------------------------

The released strips have 40 um gaps between their SRAMs, all covered by the
20 um halos, so they hold no rows. The lane strips' gaps lead only to the
die's edge and carry nothing, and attempt 1 closed every gap to 8 um to
give the rows back. The final global route overflowed by 10 tracks, all
of them vertical, in the centre strip's two gaps and at its top edge
(x = 1,217 to 1,231 um and 1,822 to 1,836 um, each edge short by one or two
tracks). The centre strip lies across the middle of the core, and its gaps
are where the wires between the two logic bands cross it on Metal2 and
Metal4, the layers that the SRAMs block.

.. figure:: compact-attempt1.png

   Attempt 1's global route, from its guides (``scripts/congestion_map.py``;
   blue is under half of the capacity, yellow 0.85, red 1.0, SRAMs grey).
   The centre strip's 8 um gaps do not show at this scale; the router's
   report places the overflow in them.

Fix: the lane strips keep their 8 um gaps (96 um shorter strips), and the
centre strip's gaps go back to 40 um (``centre_macro_gap``). Attempt 2
routed with no overflow, tightest area 98%, and routed in detail with 0
markers and +0.169 ns of setup.

Attempt 2: the pin order
------------------------

Attempt 2's sign-off run passed slack, electrical, timing and the layout
checks it reached, but its ``frozen`` check, which holds the pins' edges
and order to release 1.3's layout, failed: 244 pins were out of their
released order. The pin placer orders the pins by a trial placement of the
cells, which differs in the new outline. That run was stopped before its
DRC ended.

Fix: the pins stage follows release 1.3's pin plan (``flow/pin_plan.txt``,
from ``scripts/pin_plan.py``), keeping each edge's order and layers and
squeezing only the room between pins where an edge is shorter.

Attempt 3: the centre strip's channels
--------------------------------------

With the planned pins, the final global route kept 2 tracks of overflow,
again at the centre strip: in its west gap at the strip's top edge
(1,174 um, 1,022 um) and over the first reorder macro's pins (1,274 um,
1,022 um). The router's tightest area, 103%, sat at the west edge by the
sample pins.

Fix: the centre strip's gaps are 60 um instead of 40. That costs 40 um of
the west region's width, and leaves the channels across the strip half as
full again.

.. figure:: compact-attempt3.png

   Attempt 3's global route.

Attempt 4: the routability target
---------------------------------

With 60 um channels the centre strip no longer overflowed, and the first
routes fell from 8,877 to 6,588 tracks over, but the final route kept one
track at (1,375 um, 1,678 um), in lane 1's band below its banks, with the
tightest area at 97%. The remedy next in order is padding and the
routability target. The padding of the pin-dense cells stays at one site.
Two changes were tried from attempt 4: a lower placement density (0.72,
attempt 4b) and a lower routability target (0.85, attempt 5). Both ended
with no overflow. Attempt 5 has the larger setup slack at global route
(+0.443 against +0.406 ns) and the fewer first-route overflows (6,633
against 7,400), so the derivative takes it. The flow's area recovery,
third in order, was not needed: the derivative's global-route repair is
the released one, which sizes no cell down, and on its 1,000 worst paths
15 stages drive 150 um of routed wire or more from a cell of size 1, one
at most on a path (11 to 15 on release 1.3's layouts).

.. figure:: compact-attempt4.png

   Attempt 4's global route.

.. figure:: compact-attempt5.png

   Attempt 5's global route. The hottest places left are lane 0's band
   just above its strip and the centre strip's gaps.

The global route of attempts 5 and 6 closes with little room: its first
routes overflow by about 6,600 tracks, which the router's extra rounds
clear, and its tightest area is at 97 to 98%. Another netlist or setting may need the remedies
again.

Attempt 5's sign-off: the hold margin
-------------------------------------

Attempt 5's whole sign-off run (the kit's extra DRC rules left out, as at
a release) passed every check but two. Setup was +0.354 ns, hold +0.032 ns
at the fast corner, DRC 0 markers, LVS clean, power 119.9 mW. ``record``
failed because ``runs/signoff.csv`` had no row for the new configuration
yet, and ``ir`` because the feed points given to it were attempt 2's, one
of whose VSS straps attempt 5's grid no longer has; the feed points were
written again from the final grid.

The margin schedule (``make margins LAYOUT=compact``) then failed on hold
at the slow corner: the clock-tree stage read 0.173 ns and sign-off
0.0725 ns, 0.1005 ns apart, and the global route 0.175 ns, 0.1025 ns
apart, both just over the 0.1 ns hold margin of every repair. The
derivative's slow-corner hold falls further from the clock tree to
sign-off than the released layout's, so its repairs keep 0.11 ns
(attempt 6), which the margin schedule then holds it to. The global route
stayed without overflow, and setup at global route rose by 18 ps.

.. figure:: compact-attempt6.png

   Attempt 6's global route, the derivative's (``make congestion-map
   LAYOUT=compact``).

The derivative's layout
-----------------------

.. figure:: compact-layout.png

   The routed layout of the derivative at 4 um a pixel (``make
   compact-picture``): lane 0's strip along the south edge, lane 1's along
   the north edge, the centre strip with its 60 um channels at mid height.

Project steps on the derivative's final layout, each run by ``make STEP
LAYOUT=compact`` on the layout of attempt 6:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``check``
     - 0 missed: aspect 1.303, utilization 68.9% at the floorplan (the
       other outline's 62% rejected first), 8 chains, 19,473 of 19,473
       scan flip-flops on a chain, none on another clock's chain
   * - ``spares``
     - 112 groups, 1,568 spares all tied, worst site 181.4 um from a group
   * - ``insertion``
     - latest ``clk`` sink 1.716 ns at the slow corner
   * - ``clock-slew``
     - worst 0.442 ns at the slow corner, at the ``clk_axi`` root's
       input
   * - ``rc-correlation``
     - 2.91% worst, 0.41% mean on the 1,000 worst paths, in a session
       of its own
   * - ``margins``, ``tm2-spacing``, ``tightenings``, ``reset-crossings``,
       ``scan-shift``, ``reset-sim``, ``views``, ``pin-plan``
     - pass
   * - ``equiv``
     - see the release record
