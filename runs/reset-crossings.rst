Reset crossings: a second synchronizer for the core's reset state
==================================================================

The specification (Resets) asks that a flip-flop launching into the other
clock domain be reset synchronously, so that the other domain never samples
an asynchronous change. Sign-off's ``crossings`` leaves reset-domain
crossings to the project, so ``make reset-crossings`` now checks two rules
on the routed netlist, with the flip-flops' clock domains traced from their
clock pins to ``clk`` or ``s_axi_aclk``:

- a register whose output reaches a data pin in the other domain (scan and
  reset pins aside, a synchronizer's first stage excepted) has its reset
  pin tied high;
- a register reset from the other domain's reset is read only by registers
  of the same reset, or by a synchronizer's first stage.

Before each run on the design, the target runs a small netlist that passes
and two copies of it that break one rule each and must fail.

Cause
-----

On the routed netlist of the frozen RTL (6c60fb0, flow of 452aa48) the first
rule held and the second did not::

    reset_crossings: registers launching clk -> s_axi_aclk: 20
    reset_crossings: registers launching s_axi_aclk -> clk: 1604
    reset_crossings: registers reset from the other clock domain: 4
      u_regs.u_core_state.stage2$_DFF_PN0_ is reset from the other clock domain and read by
      1646 registers of another reset, in 22 groups: ... u_regs.core_request ...
      u_regs.s_axi_bvalid ... u_regs.write_started
    reset_crossings: FAIL, registers that break the reset rules: 3

``u_core_state`` and the settle counter after it are reset by the core
reset, so they fall at any moment of ``clk_axi``. Through ``core_in_reset``
they fed the write and read decisions directly. A core reset that falls just
before an edge could set ``write_started`` and leave ``core_request`` clear,
and the write would then never be answered. The table registers in the list
are reached only structurally, since ``core_in_reset`` is masked for their
addresses.

Fix
---

The reset state now passes a second ``rvr_sync`` (``u_core_seen``), reset by
the register domain, and the settle counter is gone. The register block sees
the release at the same edge as before, 4 ``clk_axi`` cycles after ``rst_n``
rises, and the assertion two edges later than before. A core access handed
over in those two edges meets a core in reset, gets no acknowledge and is
aborted with SLVERR, which the interface specification (Around resets)
already allows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (RTL 6c60fb0)
     - After (b3bf553)
   * - registers launching into the other domain, all reset synchronously
     - 20 and 1,604
     - 20 and 1,604
   * - registers reset from the other domain
     - 4
     - 2 (``u_core_state`` only)
   * - registers of another reset reading them
     - 1,646
     - 0
   * - ``make reset-crossings``
     - FAIL
     - PASS
   * - testbench, 11 runs
     - pass
     - pass
   * - sign-off slack, worst setup / worst hold
     - +0.231 / +0.068 ns (layout of 6867ddd)
     - +0.193 / +0.050 ns

Sign-off's bench, coverage and mutants groups pass on b3bf553 (5 of 5
items; mutants 2 of 2). The whole sign-off run of this layout is
``signoff-b3bf553.rst``.

Not checked
-----------

The check is structural: it does not see logic masking, and it knows a
synchronizer only by the wrapper's instance names that synthesis lists.
Metastability itself is not simulated. The synchronously reset flip-flops
still sample the core's synchronized reset, whose assertion is asynchronous,
as the specification intends for a whole domain in reset.
