Closure by violation class
==========================

The block reached its first SIGNOFF PASS at 452aa48 and kept it through
b3bf553 and the closure layout of 8463e85. This record lists each class of violation
met on the way, with the report line that showed it, the cause, the fix at
the cause and the figures before and after. The details are in the records
named in each section.

Reset-pin and constant-net slew
-------------------------------

Seen in the first whole sign-off run (``first-signoff.rst``)::

    FAIL  electrical   slew/func/slow_1p08V_125C: 105 pins over; worst ...u_bank_b.read_data[36]/RESET_B 1.748 ns (at most 1.2)

Synthesis ties each constant to one cell, and the repair before the clock
tree buffered those nets down to the fanout limit with weak buffers. The
router's timer takes a constant net as having no edges, so it never sized
them, but sign-off times their slew. Reset pins of registers reset to a
constant sat on such trees. The fix gives every load its own tie cell and
removes the buffers, now in its own stage (``flow/ties.tcl``) before the
clock tree. The synchronized resets get buffer trees from the design-rule
repair after placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - 461bab9
     - 6c60fb0 and later
   * - pins over 1.2 ns, slow corner
     - 105
     - 0
   * - worst slew
     - 1.748 ns (a reset pin)
     - 0.947 ns at 6867ddd, 1.058 ns at b3bf553

RTL register pairing
--------------------

Seen in the first whole sign-off run (``rtl-register-names.rst``)::

    FAIL  rtl  registers: 56 of 19486 registers' next states differ from the RTL: u_dealias.valid_q[10] ...

The equivalence checker had proved the netlists equal, so the fault lay in
the names. An unpacked array was named by declared index in synthesis and
by position in the RTL reading, and the notch pulse took a different name
on each side of a module boundary. The fix (6c60fb0, the last change
before the freeze) declares the pipeline as a packed vector and moves the
pulse register into the lane's control unit, with every cycle unchanged.
Sign-off's ``rtl`` then passed 7 of 7 items.

Structure allow lists
---------------------

Seen in the run of 6867ddd (``signoff-6867ddd.rst``)::

    FAIL  structure    6 of 7 items passed
          fail listed: 2 [[allow]] names that match no finding: constant_output scan_out*, unread_input scan_in*

The scan ports were on the allow lists from before the chains were
stitched, and the stitched chains drive and read them. The entries came
off (e13df5c), and the next whole run (``signoff-452aa48.rst``) passed 29
checks.

The record
----------

The first run had no ``runs/signoff.csv``, so ``record`` could not
compare. Every whole run since is made with ``--record``, and the file
is committed with the run record.

Reset crossings
---------------

Seen by the project's own ``make reset-crossings`` on the frozen RTL
(``reset-crossings.rst``)::

    u_regs.u_core_state.stage2$_DFF_PN0_ is reset from the other clock domain and read by
    1646 registers of another reset, in 22 groups
    reset_crossings: FAIL, registers that break the reset rules: 3

The core's reset state, cleared asynchronously by the core reset, fed the
register block's write and read decisions directly. A second synchronizer,
reset by the register domain, now stands between them (b3bf553). The check
then passed with 0 registers breaking a rule.

Global-route overflow
---------------------

Seen in the global route of b3bf553 (``global-route-overflow.rst``): one
gcell edge ended one track over its adjusted Metal2 capacity, with free
tracks, as the router reported (``tools/logs/global-route-b3bf553.txt``).

The lanes' multiplexers packed the five-pin a22oi, nand4 and nor4 cells as
densely as any other cell. They now keep one free site beside them, and
global placement is routability driven at 0.9 of the adjusted capacity.
The final global route has no overflow (was 1 track), its tightest area is
at 99% of what detailed routing fills with ease (was 104%), and the stage
stops the flow if its final route overflows.

Flow against sign-off
---------------------

Seen by ``make margins`` against the slack check of sign-off on the layout
of 77f1c2c::

    global route   slow       0.486    0.150    0.336 ...   sign-off 0.288   MORE OPTIMISTIC after its margin

The global routes read setup 0.198 ns above sign-off, more than their
0.15 ns margin. Raising the margin to 0.25 ns (07bbc05) was not enough:
sign-off then read +0.194 ns where the global routes read +0.492 ns and
the flow's extraction +0.387 ns. The worst path ran from lane 1's control
through the register block's table multiplexer, with long wires on weak
cells. The flow timed it at +0.576 ns on the nominal extraction, at
+0.239 ns with the capacitance scaled by 1.12, and sign-off at
+0.194 ns. The kit's extraction rules are nominal, and sign-off scales
their capacitance by 1.12 at the slow corner and 0.88 at the fast one,
where the flow read the nominal values at every corner.

The flow now writes corner parasitics scaled as sign-off scales them
(8463e85) and times its routed block, the insertion delay, the clock-tree
slew and the timing models on them. The estimates stay nominal (see the
flow documentation, Wire values), so the global-route margin was raised
to 0.35 ns, above the largest difference seen (0.298 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - 07bbc05
     - 8463e85
   * - setup, flow's routed block / sign-off
     - +0.387 / +0.194 ns
     - +0.266 / +0.298 ns
   * - hold, flow's routed block / sign-off
     - +0.068 / +0.048 ns
     - +0.047 / +0.038 ns
   * - global routes less their margin, against sign-off's setup
     - 0.242 over 0.194, fails
     - 0.159 under 0.298, passes

Hold
----

Hold has passed in every whole run, with the least slack at the fast
corner: +0.068 ns at 6867ddd, +0.050 ns at b3bf553 and +0.038 ns at
8463e85 (``signoff-8463e85.rst``). Every repair keeps 0.1 ns of hold
margin on the flow's own estimate, and sign-off has read the routed
blocks 32 to 62 ps below the hold of the global routes, so the margin
covers the difference with about 40 ps to spare. The flow's corner
parasitics now read hold within 9 ps of sign-off, where the nominal ones
read 20 to 23 ps above it. ``make margins`` judges hold as it does setup,
against both the routed block and sign-off.
