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

The block draws nothing on TopMetal2, and ``make tm2-spacing`` confirms
that its GDS holds no TopMetal2 shape that could break TM2.bR.

Test
----

Scan runs at 25 MHz on both clocks with ``scan_en`` and ``test_mode`` high.
Eight chains run from ``scan_in[7:0]`` on the west edge to
``scan_out[7:0]`` on the east edge. Chain 7 is clocked by ``s_axi_aclk``,
chains 0 to 6 by ``clk``. In use, ``scan_en`` and ``test_mode`` are tied
low.

Pins
----

The sample input is on the west edge between the SRAM strips, the moment
output and the scan outputs on the east edge above the centre strip, and
AXI4-Lite on the north edge east of the north strip. The abstract view
(LEF) of the hand-off gives exact positions.
