Revision 4: every commit made, and resets that keep the tables whole
=====================================================================

Revision 4 mends two faults of revision 3 in the register block, the
sequencer and the demodulator's noise fetch. Its patches are in
``eco/rev4`` and apply after revision 3's. Revision 4 is laid out as a
full-mask layout in the compact outline of release 2.0, from its own whole
synthesis, by the same stage scripts and settings.

Commits written back to back
----------------------------

A write of 1 to ``CONTROL.COMMIT`` was taken only while no commit was
pending. A master with no added delays completes a second commit write 6
``clk`` cycles after the first, when the register block has just seen the
first one's ``commit_done`` and clears its request in the same edge. The
second write was answered OKAY and lost: one switch was made for two
commits, and the outcome depended on the interconnect's timing.

Queueing the second commit behind the four-phase handshake is not enough.
That handshake needs 4 ``s_axi_aclk`` cycles a commit, and a master can
write one every 3, so a longer burst would still merge two commits or
make a later one more than 8 ``clk`` cycles late. Revision 4 changes the
handshake instead:

- the register block counts the commits written and not yet made
  (``commit_count``) and holds ``commit_request`` high while the count is
  not zero;
- the sequencer switches at the first ``clk`` edge at which it sees the
  request and is not making a commit, and raises ``commit_done`` for two
  cycles from three cycles after the switch, so that ``s_axi_aclk`` sees
  it on exactly one edge, where the register block counts one commit made;
- the next switch may follow six cycles after the last, as often as a
  master can write ``CONTROL``.

So every commit is made 3 ``clk`` cycles after its write completes, also
in a burst. Two commits can be pending only while commits wait through a
core reset, and a third write of 1 is then refused with SLVERR.

The testbench's ``+test=tables`` run now writes bursts of 2, 3 and 6
commits back to back and of 4 and 7 with gaps, reads ``STATUS`` 6 and 8
``clk`` cycles apart against the rule, and runs gates of the bank that the
count of switches gives. On revision 3 (with only the bench's ``ID`` set
back) it fails::

    BENCH FAIL two commits back to back: STATUS read 00000001 (address 10.0,
    response 14.0 clk cycles after the first commit) fits no count of
    switches: 2 commits completed, 1 of them due, at least 1 switched before

Pins that a reset moved between clock edges
-------------------------------------------

The noise table and the table flip-flops keep their contents through a
reset, but flip-flops that drive the noise macro's pins
(``u_demod.noise_read`` and ``noise_index``, ``u_regs.command_valid`` and
``command_issued``) and the table flip-flops' write enables
(``u_regs.aw_held``, ``w_held`` and ``write_started``) were reset
asynchronously. A reset asserted near a clock edge could then move the
macro's ``A_MEN``, ``A_WEN`` and ``A_ADDR`` against the edge, and write a
noise entry with the wrong data or address or tear it, or tear a table
entry. No simulation without the reset tree's delays shows it.

Revision 4 resets these flip-flops synchronously, as the crossing
flip-flops already were. The register write also no longer depends on the
core's reset state in its structure (``u_core_seen`` is reset
asynchronously), which the logic masked for every table address.

``make reset-crossings`` has a third rule for this: no path through logic
alone from a flip-flop with an asynchronous reset to an input of the noise
macro or to the data input of a table flip-flop (or the enable of a clock
gate in front of one). Its small test netlist has three broken copies, one
for each kind of destination, which must fail with the source named. On
revision 3's synthesized netlist (``make reset-crossings-rev3``, which
requires the failure) it finds the seven faulty registers above, and also
``u_core_seen``'s stage::

    reset_crossings: pins of kept state: 88 at macros, 1576 at registers, 0 at clock gate enables
    reset_crossings: registers reset asynchronously and reaching kept state: 15
    reset_crossings: FAIL, registers that break the reset rules: 15

On revision 4's routed netlist it passes with 0.

Recovered-gate throughput in steady state
-----------------------------------------

The testbench's recovered-gate figure was taken over the 24 gates of the
recovered case from an idle block, over 23 intervals. The two lanes
alternate and each takes its first two gates early, so that figure read
84.13 cycles. Revision 4's bench runs a stream of 90 recovered gates and
measures from the first beat of gate 4 over 84 intervals, which are whole
lane periods of 179 cycles. It reads 89.50 cycles, the specification's
schedule, against the target of 96.

Layout
------

``make compact`` lays out revision 4's whole synthesis (168,258 cells
against revision 3's 171,955) in the compact outline with release 2.0's
settings, unchanged. A first layout, made before the refusal of a third
held commit was added, routed with +0.255 ns of setup and +0.076 ns of
hold at the fast corner in the flow's extracted timing. The layout of the
final RTL, in 02047a2's working build:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Row density
     - GR overflow
     - Router DRC
   * - placement (ideal clocks)
     - +0.016
     - -0.240
     - 71.5%
     -
     -
   * - clock tree
     - +0.406
     - +0.110
     - 75.9%
     -
     -
   * - global route
     - +0.365
     - +0.109
     - 76.0%
     - 0 (5,250 after the first routes; tightest area 98%)
     -
   * - detailed route, extracted
     - +0.191
     - +0.037
     - 76.0%
     -
     - 0
   * - sign-off
     - +0.271
     - +0.028
     -
     -
     - 0 of 862 DRC rules

Release 2.0's derivative had 6,647 tracks over after the first routes and
the same 98% tightest area. ``make margins`` passes against the
extraction and sign-off: the largest hold fall, from the clock tree at the
fast corner to sign-off, is 0.082 ns against the margin of 0.11 ns.

Sign-off
--------

``make signoff SIGNOFF_OPTIONS=--record VERIFY_THREADS=6`` in the working
build of 02047a2 ended SIGNOFF PASS with every check, the kit's extra DRC
rules included (7,080 s of the run's 7,099 s; 39.0 GiB at most), and
every project step passed beside it. The testbench then gained the test of
commits held through core resets, and ``--only
bench,coverage,mutants,gatesim --record`` passed with it; the mutants
check names the same two survivors as before. Figures of the run::

    figures: bench_recovered_gate_cycles=89.5 synth_cells=1.6826e+05 die_area_um2=4.8999e+06
    cell_area_um2=2.988e+06 wire_length_um=7.7556e+06 power_mw=151.43 setup_slack_ns=0.27121
    hold_slack_ns=0.028367
    SIGNOFF PASS lonato_rvr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The power figure is not comparable with release 2.0's 119.9 mW, because
the workload run now streams 90 recovered gates where it ran the case's 24
once; revision 3's layout was not measured on the new workload.

Not checked
-----------

The reset rules are structural and do not simulate the reset tree's
delays or metastability. No simulation shows the torn entry of revision
3, since the testbench and the gate-level runs have no reset-tree delays;
the fault and its mend rest on the netlist's structure.
