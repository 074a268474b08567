First whole sign-off run
========================

Layout built by ``make final`` at commit 461bab9, copied to build/frozen and
judged with ``signoff run signoff/lonato_rvr.toml -D flow=build/frozen``.
Verdict SIGNOFF FAIL: 26 checks passed, four failed.

::

    FAIL  structure    constant_output: mom_data[69:0] (reserved zero bits), unread_input: s_axi_wdata[31:16]
    FAIL  electrical   slew/func/slow_1p08V_125C: 105 pins over; worst ...u_bank_b.read_data[36]/RESET_B 1.748 ns (at most 1.2)
    PASS  slack        39 of 39 items passed
    FAIL  rtl          registers: 56 of 19486 registers' next states differ from the RTL: u_dealias.valid_q[10] ...
    PASS  drc          3 of 3 items passed, 5576 s
    PASS  lvs          12 of 12 items passed
    figures: setup_slack_ns=0.0686 hold_slack_ns=0.0418 power_mw=117.32 core_area_um2=5.3156e+06 synth_cells=1.6804e+05

Causes and next steps. The structure items are intended and now carry
``[[allow]]`` entries with their reasons. The reset net of lane 1's bank B
read registers is not buffered for slew; the fix is a buffer tree on the
synchronized reset before the clock tree. The rtl pairing fails on the
notch pulse registers, which synthesis moved; the equivalence checker proved the
synthesized, placed and routed netlists equal to the RTL, so a
``[[retimed]]`` entry is the next try. ``record`` needs a ``--record`` run.

Flow slack by stage (slow setup, worst, ns): placement +0.06, clock tree
+0.27, global route +0.03, detailed route with extraction +0.13.
