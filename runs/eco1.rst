ECO 1: censored-gate counter (revision 2)
=========================================

ECO 1 adds ``CENSORED_GATES`` and changes ``ID`` on a copy of release 1.0's
routed database (commit eb0b469), without moving any of its cells. The RTL,
testbench and model changes are the patches in ``eco/``, and ``make eco``
runs the stages ``flow/eco_*.tcl``.

Prediction
----------

Written before the first sign-off run of the ECO's layout, from the two
patch netlists and the plan of the stages; the sign-off configuration's
goals are these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Predicted at most
     - Basis
   * - ``cells_moved``
     - 0
     - every start cell is locked around each legalization
   * - ``cells_added``
     - 420
     - 55 counter cells and 65 register-block cells from their own
       synthesis, 9 leaf buffers (3 groups of at most 8 flip-flops, each on
       the clock, core reset and scan enable), up to 31 from repair and
       antenna diodes, and up to 260 filler cells for the gaps that the new
       cells leave
   * - ``nets_rerouted``
     - 600
     - about 220 nets that the new cells read or drive, the rewired D pins,
       the chain link and the new leaves, with as many again for the
       neighbours that the router moves to make way

Change
------

``make eco`` on the release's routed database took 1 minute 40 seconds on
8 threads, from the netlist stage to the GDS. The new cells are 55 of the
counter and 65 of the register block's new logic (``eco/regs_patch.sv``),
each from its own synthesis. The 17 new flip-flops went in as scan
flip-flops, in three groups (3, 7 and 7), so 9 buffers were added on the
clock, core-reset and scan-enable trees. Repair at global route added 6
buffers, on the two reset nets that fed the new reset buffers and on nets
of the new logic, and resized 21 of the new cells. No start cell was
resized, moved or removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Predicted at most
     - Sign-off ``frozen``
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_added``
     - 420
     - 135
   * - ``cells_removed``
     -
     - 0
   * - ``cells_resized``
     -
     - 0
   * - ``nets_rerouted``
     - 600
     - 247

The 254 filler cells under the new cells were taken out and 119 new ones
fill the gaps that are left; the other 209,180 stand where they were under
their own names. Sign-off's comparison leaves filler out, so it counts
none of these, and the exception that the plan had for them is not needed
(an exception that matches no change fails the check).

``make eco-rewired`` lists 36 pins of start cells that moved to another
net: the D pins of the 26 changed registers (``ar_target``, ``aw_target``,
``s_axi_rdata[1:0]`` and ``core_rdata``), the scan input of
``u_demod.dropped_gates[4]``, which now follows the last new flip-flop, and
6 reset pins and 3 buffer inputs that repair moved behind its new buffers
on the two reset nets.

.. image:: eco1-cells.png
   :width: 600

The picture (``make eco-picture``) shows the part of the die that holds
the new cells: the counter in green, lower left, between the register
block's core side and the moment output, above the centre strip of SRAMs,
the register block's new logic in yellow near its AXI4-Lite registers to
the north, and the tree and repair buffers in cyan. The placement stage keeps clear of the router's wires, so the
counter's flip-flops stand up to 113 um from the mean of their neighbours.

Slack and clocks, before and after
----------------------------------

Slack is sign-off's worst by mode and corner, in ns. Release 1.0's figures
are those of its release run; release 1.1's are from the ``--record`` run
of the ECO's layout.

SLACK_TABLE

The clock figures come from ``make insertion`` and ``make clock-slew`` on
the extracted corner parasitics. The new leaves stand beside existing
ones and hang from the same nets, so the register arrivals did not move.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - Release 1.0
     - Release 1.1
   * - ``clk`` register sinks
     - 17,645
     - 17,662
   * - ``clk`` register arrival, min / max / mean (ns)
     - 1.634 / 1.778 / 1.702
     - 1.634 / 1.778 / 1.702
   * - latest ``clk`` sink, SRAM clock pins included (ns)
     - 1.778
     - 1.778
   * - ``clk_axi`` register arrival, min / max (ns)
     - 1.724 / 1.755
     - 1.725 / 1.755
   * - worst clock-tree slew (ns)
     - 0.395
     - 0.395
   * - clock nets
     - 3,132
     - 3,135

The scan chains are those of release 1.0 with the 17 new flip-flops in
chain 4, ahead of ``u_demod.dropped_gates[4]``, the nearest ``clk``
register to them that is no synchronizer stage. Chain 4 went from 2,521 to
2,538 flip-flops, and the ``clk`` chains now span 2,520 to 2,538 (0.7%).
``make scan-shift`` shifts every chain with 0 wrong bits.

Worst paths through new cells
-----------------------------

From ``make eco-paths``, on the flow's extraction of the routed ECO, in the
functional mode (slack in ns):

.. list-table::
   :header-rows: 1

   * - Cells
     - Setup, slow
     - Hold, fast
   * - counter
     - +0.933, ``count[1]`` to ``count[14]``
     - +0.187, ``mom_ready`` to ``censored_sent``
   * - register-block logic
     - +0.440, ``u_sequencer.current_bank`` to ``s_axi_rdata[1]``
       through the ``ID`` multiplexer
     - +0.218, ``s_axi_araddr[9]`` to ``ar_target[0]``
   * - tree and repair buffers
     - +2.341, core reset to a lane's reset pins
     - +0.418, ``command_valid`` to ``core_rdata[6]``

In shift mode the worst hold through new cells is +0.187 ns, and the new
chain links hold +0.206 ns (``count[12]`` to ``count[8]``).
