ECO 1: censored-gate counter (revision 2)
=========================================

ECO 1 adds ``CENSORED_GATES`` and changes ``ID`` on a copy of release 1.0's
routed database (commit eb0b469), without moving any of its cells. The RTL,
testbench and model changes are the patches in ``eco/``, and ``make eco``
runs the stages ``flow/eco_*.tcl``. This record is of release 1.1. For
release 1.2 the same scripts ran on the rebuilt revision-1 layout, and
``runs/release-1.2.rst`` gives the ECO's figures there.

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

Sign-off of the ECO's layout
----------------------------

``signoff run signoff/lonato_rvr_eco1.toml --record`` on the ECO's layout
of cf4abe7 (DEF sha256 167b1ce1..., which no later commit changes) judged both
modes at all three corners in 2 hours 0 minutes, 7168 s of it in DRC with
the kit's extra rules, and wrote the 17 figures of ``lonato_rvr_eco1`` to
``runs/signoff.csv``. The goals include the three of the prediction and
the outline fixed at RTL freeze. A CI run of 4f3fb35 beside it passed its
16 steps in 23 minutes 42 seconds.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  bench        16 of 16 items passed, 36 s
    PASS  placement    3 of 3 items passed, 57 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  structure    7 of 7 items passed, 165 s
    PASS  antenna      1 of 1 items passed, 166 s
    PASS  mutants      2 of 2 items passed, 306 s
    PASS  crossings    4 of 4 items passed, 319 s
    PASS  coverage     3 of 3 items passed, 377 s
    PASS  macros       15 of 15 items passed, 389 s
    PASS  equiv        6 of 6 items passed, 421 s
    PASS  parasitics   3 of 3 items passed, 549 s
    PASS  electrical   19 of 19 items passed, 550 s
    PASS  slack        39 of 39 items passed, 579 s
    PASS  corners      12 of 12 items passed, 585 s
    PASS  gatesim      24 of 24 items passed, 685 s
    PASS  frozen       4 of 4 items passed, 828 s
    PASS  exceptions   3 of 3 items passed, 892 s
    PASS  clocks       16 of 16 items passed, 893 s
    PASS  constrained  19 of 19 items passed, 894 s
    PASS  sdc          23 of 23 items passed, 896 s
    PASS  power        4 of 4 items passed, 1021 s
    PASS  routing      6 of 6 items passed, 1413 s
    PASS  ir           2 of 2 items passed, 1675 s
    PASS  rtl          7 of 7 items passed, 1748 s
    PASS  lvs          12 of 12 items passed, 1978 s
    PASS  drc          3 of 3 items passed, 7168 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lonato_rvr_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The record's figures that moved against release 1.0's are synthesized
cells (169,996 to 171,935, the patched RTL's own synthesis), cell area
(2,953,667 to 2,955,940 um2), wire length (8,397,570 to 8,411,930 um),
timed endpoints (80,251 to 80,336) and power (117.66 to 117.77 mW). Slack,
hold, the outline and the bench figures are unchanged. IR drop is 0.102%
on the worse rail.

Slack and clocks, before and after
----------------------------------

Slack is sign-off's worst by mode and corner, in ns. Release 1.0's figures
are those of its release run; release 1.1's are from the ``--record`` run
of the ECO's layout.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, release 1.0
     - Setup, release 1.1
     - Hold, release 1.0
     - Hold, release 1.1
   * - func
     - slow
     - +0.298
     - +0.298
     - +0.161
     - +0.161
   * - func
     - typ
     - +1.926
     - +1.924
     - +0.102
     - +0.102
   * - func
     - fast
     - +2.441
     - +2.441
     - +0.038
     - +0.038
   * - shift
     - slow
     - +2.814
     - +2.814
     - +0.161
     - +0.161
   * - shift
     - typ
     - +2.967
     - +2.967
     - +0.102
     - +0.102
   * - shift
     - fast
     - +3.049
     - +3.049
     - +0.038
     - +0.038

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

Measurements of the ECO's layout
--------------------------------

Each project script ran on the ECO's layout (``LAYOUT=eco``) and passed,
but the RC correlation:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make check``
     - 0 missed; chains 2,520 to 2,538 ``clk`` flip-flops and 1,699 on
       ``clk_axi``, none on another clock's chain
   * - ``make scan-shift``
     - 8 chains, 19,361 flip-flops, 0 wrong bits
   * - ``make reset-sim``
     - patched RTL and routed netlist: every control output known, ``ID``
       0x52565202
   * - ``make equiv``
     - the patched RTL's synthesis proved in 302 s and the ECO's routed
       netlist in 1038 s, register by register, against the patched RTL
   * - ``make eco-formal``
     - saturation proved by k-induction; the same properties fail on a
       copy that wraps
   * - ``make insertion``, ``clock-slew``
     - 1.778 ns to the latest ``clk`` sink, 0.395 ns worst tree slew
   * - ``make margins``
     - pass, against the ECO's extraction and its sign-off run
   * - ``make rc-correlation``
     - **5.60%** worst of the 1,000 worst global-route paths (target 5%),
       0.44% mean; open, see below
   * - ``make views``, ``reset-crossings``, ``tm2-spacing``,
       ``feed-points``, ``tightenings``
     - pass

The RC correlation misses by one path, from ``u_reorder.weak_pointer[1]``
to the enable of the reorder store's flags clock gate. The ECO did not
touch it, and its extracted delay is 4.413 ns before and after. Its
global-route estimate in the ECO's stage is 4.660 ns. A new session on
release 1.0's own global-route database reads the same 4.660 ns, where
release 1.0's global-route stage read 4.632 ns (4.97%) in its own session.
Two nets carry the difference, the outputs of ``remap108061`` and
``rebuffer71106``, estimated 88 and 54 ps slower than extracted. Three
attempts did not close it: the release's route guides read into the ECO's
global route (the router refuses estimates from read guides, and the
routes overflowed by 7 tracks), the per-layer values refitted on the ECO's
database (5.45%), and a new global route of the whole ECO database (5.60%).
The item stands in ``signoff/pending``.

On the way
----------

- The first ECO netlists named new nets such as ``u_censored.count[3]``
  without escaping the brackets, so the netlist writer made them bits of a
  bus. The equivalence checker read that correctly, but ``make scan-shift``
  lost chain 4 at ``count[3]``. New names are now escaped as the release's
  are, and the chain traces whole.
- The views' model-against-flat check failed on the first ECO views by up
  to 0.87 ns: the Liberty models had been written from release 1.0's
  database. The views now follow ``LAYOUT``.
- The plan listed the displaced filler under ``[frozen]`` ``except``.
  Sign-off leaves filler out of its comparison and refused the exception
  as matching no change, so the configuration has none.
- The locked bench fails all 11 runs on revision 2, not only
  ``registers``, since each reads ``ID`` after power-on. The bench patch
  changes that check.
