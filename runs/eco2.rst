ECO 2: recovery limit at equality and ID 0x52565203 (revision 3)
================================================================

ECO 2 makes revision 3 in metal alone, on a copy of ECO 1's routed database
built on the base with spare cells. No cell is added, removed, moved or
resized. Spare cells are taken off their ties and wired into the new logic,
and a few pins of existing cells move to other nets.

Where the change goes
---------------------

``scripts/eco2_points.py`` finds the points in the layout's own netlist by
function. It simulates the fan-in cones of the decision's ``recover`` and
``weak_censored`` flip-flops and of ``s_axi_rdata[0]`` on 16,384 random
patterns, biased so that a quarter of them sit exactly at the limit, and
matches the nets' signatures against the functions that revision 3 needs.
It then proves the planned change on the cone with the SMT solver (z3). The
script stops with an error if a point can't be found or a proof fails.

**The comparison.** Synthesis did not build ``log_ratio`` as a net. It folded
``strong_log_q - weak_log_q <= recovery_limit`` into one carry-save sum, the
sign of ``~strong + weak + limit + 1``, so there is no bit of the log ratio
to compare against the limit. The 18-bit equality of the plan's data-pin form
would then need about 15 xnor2 on sum and carry bits, a 15-input AND tree
and the two gates at the flip-flops, about 30 spares from seven groups.

We use the carry-in instead. Revision 3's test ``log_ratio < limit`` is the
sign of ``~strong + weak + limit``, the same sum without the ``+ 1``. The
comparator sees bit 0 only through the carry out of its bit-0 column, where
``n = !strong[0] + weak[0] + limit[0]``. With the ``+ 1`` that carry is
``floor((n + 1) / 2)`` (0, 1 or 2), and without it ``floor(n / 2)``. The
column has two outputs, ``and3`` for n = 0 and ``or3`` for n < 3, and both
feed one ``a221oi``. For revision 3 the ``and3`` input must become n <= 1,
the majority of ``strong[0]``, ``!weak[0]`` and ``!limit[0]``, and the
``or3`` input must become 1. The script finds the cheapest cells for that on
the group's cell types: one ``xnor2`` (``!limit[0]`` against ``!weak[0]``)
selecting, in one ``mux2``, between ``strong[0]`` and ``!limit[0]``. The
``or3`` input goes to a tie-high.

On the netlist of ECO 1's layout the solver proves::

    recover_d'       = recover_d and not equal
    weak_censored_d' = weak_censored_d or (recover_d and equal)
    equal            = (strong_log_q - weak_log_q == limit), 18 bits

where ``limit`` is the bank's recovery limit, proved equal to
``recovery_table`` of the chosen bank. That is the plan's data-pin form, so
the flip-flops take exactly revision 3's values.

**The ID.** ECO 1 forced bit 0 of ``s_axi_rdata`` low on an ID read with an
``and2`` after the release's next-state logic, which still gives 1 there, as
revision 1 did. Revision 3 needs exactly that bit again, so the flip-flop's
D pin goes back to the release's net and no spare is used. The solver proves
that net equal to ECO 1's D function or the ID read.

The three outputs left without loads (the column's ``and3`` and ``or3`` and
ECO 1's ``and2``) lose their nets, and their outputs stay open as a spare's
do.

Prediction
----------

Written before the layout run, from the netlist stage on ECO 1's routed
database of the spared base (``flow/eco2_netlist.tcl``, which makes no
route) and a timing session on that database (estimated parasitics of
placement, for the change, and ECO 1's extracted parasitics for today's
slack).

Spare cells. Group ``spare_g073`` is the nearest group that holds both
types, 152 um (Manhattan) from the comparator's bit-0 column. It gives
``xnor2_1_a`` and ``mux2_2``, and its ``tiehi_0`` takes the ``or3`` input. No
other group is touched.

Nets. The change touches 8 nets and removes 3:

.. list-table::
   :header-rows: 1

   * - Net
     - Change
   * - ``strong_log_q[0]``, ``!weak[0]``, ``!limit[0]``
     - a new load each at the spares (``!limit[0]`` two)
   * - two new nets
     - ``xnor2`` to ``mux2``, ``mux2`` to the ``a221oi``
   * - the group's tie-high
     - gains the ``a221oi`` input
   * - the group's tie-low
     - loses the five inputs of the two spares
   * - the release's next state of ``s_axi_rdata[0]``
     - gains the flip-flop's D pin
   * - ``and3`` and ``or3`` outputs, ECO 1's ``and2`` output
     - removed

The router may move a few neighbours of the new wires to make way. We
predict at most 30 nets rerouted, the 11 that the change makes with as many
again and some margin, and that is the sign-off goal ``nets_rerouted``.

Wire. The new wires run between the bit-0 column and the group, about
110 um south of it:

.. list-table::
   :header-rows: 1

   * - Connection
     - Manhattan estimate (um)
   * - ``!limit[0]`` to ``xnor2`` A and ``mux2`` A1
     - 149 + 10
   * - ``!weak[0]`` to ``xnor2`` B
     - 132
   * - ``strong_log_q[0]`` to ``mux2`` A0
     - 122
   * - ``xnor2`` to ``mux2`` S
     - 8
   * - ``mux2`` to ``a221oi`` C1
     - 143
   * - tie-high to ``a221oi`` A2
     - 139
   * - next state to ``s_axi_rdata[0]`` D
     - 10

That is about 710 um added and 120 um removed (mostly ECO 1's ``and2`` to
the flip-flop), about 0.6 mm more in all.

Timing. The new logic lies on the paths from the bank choice and the bit-0
operands through the comparator to both decision flip-flops. The weak
``a22oi_1`` that drives ``!limit[0]`` takes the longest new wire, and on
placement estimates its delay grows to about 0.7 ns. The worst path through
the changed pin loses 0.73 ns and the two flip-flops' worst paths 0.61 ns.
``s_axi_rdata[0]`` loses the ``and2``, so its setup gains 0.21 ns and its
hold loses 0.08 ns.

.. list-table::
   :header-rows: 1

   * - Endpoint (slow setup, fast hold)
     - ECO 1, extracted (ns)
     - Change, placement estimate (ns)
     - Predicted ECO 2 (ns)
   * - ``weak_censored`` D, setup
     - 1.355
     - -0.61
     - about 0.75
   * - ``recover`` D, setup
     - 1.439
     - -0.61
     - about 0.83
   * - ``recover``, ``weak_censored`` D, hold
     - 0.266, 0.262
     - 0
     - 0.26
   * - ``s_axi_rdata[0]`` D, setup
     - 0.621
     - +0.21
     - about 0.83
   * - ``s_axi_rdata[0]`` D, hold
     - 0.349
     - -0.08
     - about 0.27

Every changed path keeps more than 0.25 ns, so we expect no repair and no
spare ``buf_4`` or ``dlygate4sd3_1``. The slew at ``!limit[0]`` is about
0.84 ns against the 1.2 ns limit.

Result
------

``make eco THREADS=4`` built revision 1 with its spare cells and ECO 1 from
a clean worktree in 5 minutes 23 seconds. ``make eco2 THREADS=4`` then ran
the three ECO 2 stages and the GDS in 1 minute 29 seconds, and
``make eco2-synth THREADS=4`` synthesized revision 3 whole in 13 seconds.
The netlist stage chose what the prediction names, and the router needed no
second pass::

    eco2_netlist: decision takes 2 spares of group spare_g073, 151.4 um from its pins
    eco2_netlist: 2 spare cells used, 3 pins rewired, 8 nets touched, 3 removed
    eco2_global_route: 8 touched nets routed, overflow 0 tracks
    eco2_detail_route: 0 antenna violations
    eco2_detail_route: 0 router DRC violations

The spares used, from ``eco2_spares.txt``:

.. list-table::
   :header-rows: 1

   * - Group
     - Cell
     - Pins
   * - ``spare_g073``
     - ``xnor2_1_a``
     - A on ``!limit[0]``, B on ``!weak[0]``, Y to the ``mux2``'s S
   * - ``spare_g073``
     - ``mux2_2``
     - A0 on ``strong_log_q[0]``, A1 on ``!limit[0]``, X to the
       ``a221oi``'s C1
   * - ``spare_g073``
     - ``tiehi_0`` (its net)
     - now also drives the ``a221oi``'s A2

``make eco2-compare`` compares the DEF of ECO 2 with ECO 1's. Both have
409,824 components, and none changed master, placement status, place or
orientation, so fill, decap and tie cells stand as they were. Twelve nets
changed: the 8 touched, the 3 removed and one neighbour that the router
moved by 1.3 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Predicted
     - Measured
   * - Spare cells used
     - 2, in ``spare_g073``
     - 2, in ``spare_g073``
   * - Nets rerouted
     - 11 by the change, at most 30
     - 12 (DEF comparison)
   * - Wire added, removed
     - about 710 um, 120 um
     - 670 um, 128 um
   * - Antenna violations
     - 0
     - 0, none to repair
   * - Router DRC violations
     - 0
     - 0

The changed paths, from a timing session on each final database with its
extracted parasitics and propagated clocks (setup at the slow corner, hold
at the fast one):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - ECO 1 (ns)
     - ECO 2 (ns)
     - Change (ns)
   * - ``weak_censored`` D, setup
     - 1.150
     - 0.683
     - -0.467
   * - ``recover`` D, setup
     - 1.243
     - 0.776
     - -0.467
   * - worst path through the ``a221oi``'s C1, setup
     - 1.419
     - 0.683
     - -0.736
   * - ``recover``, ``weak_censored`` D, hold
     - 0.262, 0.260
     - 0.263, 0.260
     - 0
   * - ``s_axi_rdata[0]`` D, setup
     - 0.445
     - 0.600
     - +0.155
   * - ``s_axi_rdata[0]`` D, hold
     - 0.276
     - 0.222
     - -0.054

The prediction's ECO 1 column was read in a session that left the clocks
ideal, which made each figure about 0.2 ns higher. The changes are what
the prediction is about, and they came out smaller than predicted (-0.47
against -0.61 ns on the decision's flip-flops). ``!limit[0]`` now has a slew
of 0.77 ns at the slow corner, under the 1.2 ns limit. The whole layout's
slack is that of ECO 1, because the worst paths lie elsewhere (the stage's
report)::

    slow setup 0.242   slow hold 0.146   fast setup 2.413   fast hold 0.055

No repair was needed, so the spare ``buf_4`` and ``dlygate4sd3_1`` stay
tied.

Two of the project's own steps ran on the routed netlist.
``make reset-sim LAYOUT=eco2`` passed, and its four-state testbench reads
``ID`` as 0x52565203 after both resets. ``make scan-shift LAYOUT=eco2``
passed on all eight chains with no wrong bit, so the rewired pins left the
chains as they were.

Equivalence
-----------

The first ``make equiv-layout LAYOUT=eco2`` stopped after 28 seconds with
no answer (exit 2). The equivalence checker listed 117 spare flip-flops as
registers without a partner (``spare_g000_sdfrbp_1`` and 116 more).

The spare flip-flops have no register in the RTL. Each reaches only the
next flip-flop's scan input, directly or through the chain's buffers, or a
scan output, which the proof takes off. With ``scan_en`` held at 0 they
have no effect, but the checker pairs registers one to one. ECO 1's layout
on the same base failed in the same way, so this comes from the spare
stage. The checker's own setting for registers that nothing reads needs a
proof from the reset, which this design refuses (19,353 of its 19,492
registers have no reset), and dropping the flip-flops' cell type leaves
their outputs undriven, which it refuses too.

So the proof's netlist copy now leaves out each spare flip-flop that
reaches nothing but scan data pins, and holds its output at 0
(``scripts/drop_spare_registers.py``, whose test keeps a spare flip-flop
that reaches other logic). With it, ``make equiv-layout LAYOUT=eco2
VERIFY_THREADS=8`` proved ECO 2's routed netlist equal to revision 3,
register by register, with ``scan_en`` held at 0 and 118 spare flip-flops
taken out::

    drop_spare_registers: 118 spare flip-flops taken out, 0 in use kept
    equiv: .../build/eco2/verify/final.v, 436 s, exit 0

The same treatment of ECO 1's routed netlist, run against revision 3 in a
scratch folder, gave no proof (exit 2 after 2 minutes 34 seconds, at a
register whose next state differs), so the proof sees the change.

Masks below Metal1
------------------

``make base-layers`` compares ECO 2's GDS with ECO 1's on every layer
below Metal1, by hierarchical XOR, and the placed cells of the top cell.
It first moves one cell by a site in a copy, which must differ::

    compare_base_layers: self-test rejected: base layers differ (1/0 Activ.drawing (4 shapes ...); 5/0 GatPoly.drawing (89 ...);
                         6/0 Cont.drawing (230 ...); 14/0 pSD.drawing (1 ...)), 2 cell placements differ
    compare_base_layers: 1/0      Activ.drawing               6979689      6979689        0  0/0, 0 differ
    compare_base_layers: 6/0      Cont.drawing               18789161     18789161        0  0/0, 0 differ
    compare_base_layers: base cell placements 409824 and 409824, 0 only in the first, 0 only in the second
    compare_base_layers: PASS base layers and base cell placements of build/eco2/flow/final.gds equal those of build/eco/flow/final.gds

Ten layers were compared (Activ, GatPoly, Cont, pSD, DigiBnd, SRAM, NWell,
TEXT, Recog.diode and prBoundary) in under two minutes, and every one is
equal, so ECO 2 needs new masks for Metal1 and above only.

Sign-off
--------

The release run of release 1.3 (``runs/release-1.3.rst``) judged ECO 2's
layout with ``signoff/lonato_rvr_eco2.toml``: SIGNOFF PASS, 31 checks,
nothing open, in 25.1 minutes. ``frozen`` found 0 changes in the base
layers, pins, pin order and outline against ECO 1's routed DEF, and the
goals read 0 cells added, removed, moved and resized and 12 nets rerouted,
against the 30 predicted. Worst setup and hold slack stay ECO 1's, +0.312
and +0.053 ns, and DRC, LVS and antenna are clean. In the same run ``make
spares LAYOUT=eco2`` found 1,650 spares tied and the 2 above used, the
proof took 505 s, and ``make base-layers`` found the masks below Metal1
equal to ECO 1's.
