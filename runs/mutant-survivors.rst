Surviving mutants and the late-data write window
================================================

The sign-off mutants check left two survivors on the RTL of commit 1767e89.
We looked for a behaviour at the ports that either one changes, found none,
and proved both equivalent instead of writing tests for them. The same
work added a bench check for banked writes whose data comes after the
address. The run below is ``signoff run signoff/lonato_rvr.toml --only
bench,coverage,mutants -j 4`` on commit a6c47d4::

    PASS  bench        15 of 15 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 429 s
            note: survivor 18 (all): rtl/rvr_fft.sv:29: g_lane[0].u_lane.u_fft.busy_count is never reset
            note: survivor 27 (all): rtl/rvr_lane_control.sv:272: g_lane[1].u_lane.u_control.engine_inverse
                  stuck at 0 in '!engine_inverse', in the logic of g_lane[1].u_lane.u_control.inverse_go

The mutants items read 28 of 30 caught over all modules (93.3 %, at least
85 % needed) and 20 of 20 in control logic (at least 70 %). The two
survivors are the ones that the check listed before this work.

The check's own proof gives up after about a minute on the whole block, so
both stay listed as survivors. ``make mutant-proofs`` repeats the proofs
below in about three minutes, and CI runs it.

Lane control, ``!engine_inverse`` in ``inverse_go``
---------------------------------------------------

``engine_inverse`` is set only by ``inverse_go`` and cleared only by
``forward_go``. The inverse feed that ``inverse_go`` starts clears
``engine.valid`` in its last cycle, on the same edge on which
``feed_active`` falls. So whenever ``engine.valid`` and ``engine_inverse``
are both set, a feed is running, and ``!feed_active`` already holds
``inverse_go`` low. The term never decides anything.

``tests/mutants/lane_inverse_go.sby`` proves with abc pdr that
``rvr_lane_control`` with and without the term gives equal outputs at
every step from reset, for any inputs and resets (136 s). Its
``notch_known`` task drops a term that does matter and fails after 27 s,
as it must.

Engine, ``busy_count`` without reset
------------------------------------

``busy_count`` only keeps the engine's clock gate open for 39 cycles after
a sample. Without its reset, the engine clock can run through a core reset
and up to 39 cycles after it. The stages are then in their reset state and
get no sample, so only their data flip-flops move. We proved the rest in
two parts.

- Control (``tests/mutants/fft_busy_reset.sby``, abc pdr, 7 s). Both
  engines keep equal positions and valid flags in every stage at every
  step. Until the first sample after a reset these are at their reset
  values, ``out_valid`` is low and the original's clock is off. From that
  sample on, ``busy_count`` and hence the clocks are equal. The
  ``enable_late`` task, which gates the clock by ``busy_count`` alone,
  fails as it must.
- Data (``tests/mutants/fft_flush_tb.sv``, four-state simulation). All
  2,388 data bits of the stages are unknown at the first sample after a
  reset. No valid output carries an unknown bit, and 39 cycles later (the
  engine latency) no data bit is unknown, while 48 still are after 38.
  Arithmetic spreads an unknown bit over its whole result, and every branch
  in the stages turns on control that the run holds known, so this covers
  every value that the stages may hold at that sample.

So both engines give the same valid outputs and hold the same state 39
cycles after the first sample that follows a reset, until the next reset.
In the lane the engine output reaches the work banks only through the
recohering rotation, whose valid output takes only valid input, and only in
cycles in which that output is valid. The last step rests on the lane's
assertion that bank writes coincide with ``bank_valid``, which every bench
run checks, and not on a proof.

A two-copy bounded check of the five stages with abc bmc3, and with
smtbmc, did not reach the settling cycle in 30 minutes, so the four-state
run takes its place.

A bench run was tried first and not kept. A core reset of 8 to 10 clk
cycles at each of the 300 cycles after the last beat of a recovered gate,
across its forward and inverse passes, each followed by recovered gates
checked against the model, passed on both mutated copies. Every output of
the block was equal, cycle by cycle, to that of the RTL as written, in that
run and in all eleven bench runs.

Banked writes with late data
----------------------------

The registers run now holds back the write data after the address
handshake, with a gate paused in mid-load after a commit so that the idle
bank stays busy. A write whose data arrives while ``STATUS.BUSY`` is set
gets SLVERR and changes nothing. One whose address was taken while busy
but whose data comes 240 ``s_axi_aclk`` cycles later, after BUSY cleared,
gets OKAY and is written. An RTL copy that judges BUSY at the address
handshake fails the second case, and one that never refuses a busy bank
fails the first.

Not covered
-----------

At a6c47d4 no bench run checked a core-register write whose data comes
after its address against the core-reset refusal window. The
``core_reset_axi`` run has checked both sides since 05773b2: a NOISE write
whose address falls inside a core reset and whose data comes after the
window is answered OKAY and written, and one whose address comes before the
reset and whose data comes inside it is answered SLVERR and leaves the entry.
