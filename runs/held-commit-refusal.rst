A third commit just after a core reset that held two
====================================================

The specification (Tables and banks) said that revision 4 refuses a write
of 1 to ``CONTROL.COMMIT`` "while two commits are pending (written and not
yet made)". The block refuses it for a few cycles longer. The register
block counts a commit as made only when it sees the sequencer's
``commit_done``, which rises 3 ``clk`` cycles after the switch and lasts
two. So the count, which also drives ``STATUS.COMMIT_PENDING``, keeps a
commit for up to 5 cycles after it is made, and a third write in that
window after a reset that held two ends with SLVERR although only one
commit still waits.

The master is told, no commit is lost, and the window only opens after a
core reset that held two commits, so we kept the RTL and corrected the
sentence. A commit now counts as pending, for the refusal as for
``STATUS.COMMIT_PENDING``, until up to 5 ``clk`` cycles after it is made.
The interface specification's ``STATUS`` row now points there, and the
README says "while two are pending" in place of "while two wait through a
core reset".

Run
---

Revision 4's sources with the probe ``runs/held-commit-refusal.patch``
applied to the testbench, built in the simulator with the kit's SRAM and
cell models that ``tb/run_bench.sh`` lists, at commit 2a6b16c, whose
revision 4 sources are those of release 3.0. One run of 36 core resets::

    scripts/eco_sources.sh OUT eco/rtl.patch eco/tb.patch eco/model.patch \
        eco/rev3/rtl.patch eco/rev3/tb.patch eco/rev3/model.patch \
        eco/rev4/rtl.patch eco/rev4/tb.patch runs/held-commit-refusal.patch
    cd OUT
    verilator --binary --timing -Wno-fatal --top-module lonato_rvr_tb \
        -Mdir obj -o tb MODELS -f rtl/files.f -f tb/bench.f
    obj/tb +test=held_third_commit +period_ns=6.4516 +case_dir=ROOT/tests/cases

Each round holds ``rst_n`` low for 40 ``clk`` cycles, writes two commits
while the core is in reset (both OKAY), and writes a third a number of
``clk`` edges after the first held commit is made (edge F, the third edge
after ``rst_n`` rises). ``STATUS`` is read 40 cycles later. The reset rises
either 2.75 or 2.25 cycles before F, and each on both phases of
``s_axi_aclk``. Lines of the first and third phase::

    PROBE phase 0 delay 2: third write complete at F + 3.00 clk, release at F-2.75, answered SLVERR, bank 0 -> 0
    PROBE phase 0 delay 3: third write complete at F + 5.00 clk, release at F-2.75, answered OKAY, bank 0 -> 1
    PROBE phase 2 delay 1: third write complete at F + 2.00 clk, release at F-2.75, answered SLVERR, bank 0 -> 0
    PROBE phase 2 delay 2: third write complete at F + 4.00 clk, release at F-2.75, answered OKAY, bank 0 -> 1

.. list-table::
   :header-rows: 1

   * - Third write complete at
     - Response
     - ``CURRENT_BANK`` 40 cycles later
     - Rounds
   * - F+1, F+2, F+3
     - SLVERR
     - 0 (two switches)
     - 10
   * - F+4 to F+10
     - OKAY
     - 1 (three switches)
     - 26

Not checked
-----------

The probe asserts nothing. It prints one line a round, and the table is
read from them. The run then ends with the testbench's own "no moment beat
was checked", since it streams no gates. The testbench itself is
unchanged, and no layout or sign-off run was needed, because the RTL is
unchanged.
