RTL register pairing after the first sign-off
=============================================

The first whole sign-off run (layout of 461bab9) failed the ``rtl`` check
on 56 registers, although the equivalence checker proved the synthesized and routed
netlists equal to the RTL:

::

    FAIL  rtl  registers: 56 of 19486 registers' next states differ from the RTL: u_dealias.valid_q[10] ...
          3 registers of the RTL have no partner: u_dealias.valid_q[0], g_lane[1].u_lane.notch_valid, g_lane[0].u_lane.notch_valid
          3 registers of the final netlist have no partner: u_dealias.notch_valid[0], u_dealias.notch_valid[1], u_dealias.valid_q[19]

Two naming differences caused it. The dealias unit's valid pipeline was an
unpacked array ``valid_q [1:19]``, which synthesis names by its declared
indices (1 to 19) and the RTL reading by position (0 to 18), so every stage
was paired with its neighbour. The notch pulse was a bit of the dealias
unit's output vector and a scalar input of each lane, and the two sides took
different names for it. The 18 mispaired stages and the 20 lane registers
that depend on the pulse made up the 56.

The fix (commit 6c60fb0) declares ``valid_q`` as a packed ``[19:1]`` vector
and moves the pulse register into each lane's control unit, which now takes
the dealias unit's combinational ``notch_hit``. The pulse is still
registered on the same edge as the notch slot and centre, so every cycle is
unchanged. The testbench passes all 11 runs on the new RTL, and 9 of them
fail with the pulse held low.

``signoff run --only rtl,equiv,slack,electrical`` on the rebuilt layout:

::

    PASS  equiv        6 of 6 items passed, 91 s
    PASS  electrical   19 of 19 items passed, 518 s
    PASS  slack        39 of 39 items passed, 521 s
    rtl: 7 of 8 items passed; the one failure was the pending row, which no longer had a miss to cover
          note: not a full proof: 1820 of 60073 compare points rest on 20000 random cycles
    figures: setup_slack_ns=0.38933 hold_slack_ns=0.056719

The pending row was removed with the fix, and the ``electrical`` pass also
confirms the tie-cell change of 47e3ee6 (reset pins at 1.748 ns before).
This was the last RTL change before the freeze.
