First synthesis and the number of lanes
=======================================

Commit 4556104 (RTL as landed with the whole top), synthesized at the slow
corner with ``make synth`` settings (6 threads). The cell figures leave
buffers and ties aside; the scan area adds 14.5 um2 for every register.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Logic
     - Registers
     - Macros
     - Cell um2
     - With scan um2
   * - ``u_demod``
     - 1,365
     - 990
     - 375
     - 0
     - 28,291
     - 33,729
   * - ``u_lane_0``
     - 59,847
     - 54,006
     - 5,837
     - 4
     - 821,271
     - 905,908
   * - ``u_lane_1``
     - 59,847
     - 54,006
     - 5,837
     - 4
     - 821,271
     - 905,908
   * - ``u_sequencer``
     - 11,277
     - 9,727
     - 1,550
     - 0
     - 173,033
     - 195,508
   * - ``u_dealias``
     - 12,295
     - 9,513
     - 2,782
     - 0
     - 233,990
     - 274,329
   * - ``u_reorder``
     - 5,085
     - 3,886
     - 1,197
     - 2
     - 97,205
     - 114,561
   * - ``u_regs``
     - 11,742
     - 9,979
     - 1,762
     - 1
     - 186,373
     - 211,922
   * - total
     - 161,468
     - 142,113
     - 19,344
     - 11
     - 2,362,371
     - 2,642,859

Synthesis estimated that the clock would be missed by 1.30 ns on a lane's
cohering input path; repair after placement and the clock tree met it
(see the first sign-off record).

Decision
--------

``LANES`` = 1 would give about 101,600 cells, the nearest count to the
plan's 100,000. It would not meet the throughput goals: one lane takes a
recovered gate every 179 cycles against the 96 required, and a single-trip
gate every 48 to 50 cycles against the 32 required (specification, Lane
schedule). ``LANES`` = 3 gives about 221,000 cells, over the specification's
bar of 200,000. We keep ``LANES`` = 2 at 161,468 cells, 1.6 times the
estimate and within the sign-off bar (``cells`` = 200,000, synthesized at
most 1.5 times that). The floorplan stays the plan's two macro strips.

The excess sits in the lanes' autocorrelators (about 34,000 cells each:
six multipliers, sixteen 56-bit accumulators with their rotation
multiplexers, and about 2,000 flip-flops). It is listed as an open item;
narrowing the accumulators to the width that 16-bit samples need is the
first candidate.

The outline follows from these figures at 62% utilization and 1.3:1:
2.64 mm2 of cells with scan plus 0.652 mm2 of macros over 0.62 gives
5.3 mm2 of core, inside the 7 mm2 allowance. The floorplan stage prints the
exact figures of each run.
