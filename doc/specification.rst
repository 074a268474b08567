Lonato-RVR specification
========================

Lonato-RVR is the range-velocity resolver of the phased-array weather radar
processor. It takes one range gate at a time as 64 pulse-compressed I/Q
samples, finds the strong and the weak trip among four, and returns
per-trip moments (power, velocity, width). One resolver is time-shared over
the 16 receive beams. The block is one flat level, ``lonato_rvr``, closed on
IHP SG13G2 at 155 MHz at the slow corner (1.08 V, 125 C). Ports, beat
formats and registers are given in the interface specification
(``doc/interface.rst``); this document gives the function, the arithmetic
to the bit, the schedule, the clocks and resets, and the physical plan.

Four revisions are described. Revision 1 is release 1.0; revision 2 (release
1.1, made as an ECO on release 1.0's layout) adds the ``CENSORED_GATES``
count and changes ``ID``. Revision 3 (ECO 2, a change of revision 2's layout
in metal only) censors a weak trip whose power ratio equals
``RECOVERY_LIMIT``, which revisions 1 and 2 recover, and changes ``ID``.
Revision 4 carries out every commit written to ``CONTROL``, where revisions
1 to 3 ignore one written while another is pending, resets the flip-flops
that drive the noise macro's pins and the table write enables synchronously,
and changes ``ID``. Each revision changes nothing else. Release 2.0 added
revision 3 as a full-mask layout in an outline 10% smaller than the
released one. Revision 4 is laid out in full, from its own synthesis, in
that compact outline (Physical plan, Compact outline) with the same ports,
clocks, modes and limits. It is the one layout handed off, release 3.0.

Every rule that verification needs is stated once, here or in the
interface specification. The reference model (``model/``) implements this
document and nothing else.

.. contents::
   :local:
   :depth: 1

Data flow
---------

A dwell is 64 pulses on alternating intervals T1 and T2 (T1:T2 = 2:3),
phase-coded with an 8-phase switching code. The beamformer sends each gate
as 32 beats. Beat ``k`` carries two samples in time order: ``a[k]`` is the
pulse that ends a T1 interval (pulse number ``n = 2k``) and ``b[k]`` is the
pulse that follows it after a T2 interval (pulse ``n = 2k+1``). So the two
samples of one beat are T2 apart, and ``b[k-1]`` precedes ``a[k]`` by T1.
With a time unit ``u`` (T1 = 2u, T2 = 3u) pulse ``2k`` is sampled at
``5uk`` and pulse ``2k+1`` at ``5uk + 3u``.

The units are:

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Job
   * - Input demodulator
     - ``rvr_demod``
     - Input skid buffer, framing and length check, admission, dispatch of
       a gate to a free lane, code lookup and the lag rotations of the four
       trips, noise-table fetch
   * - Gate lane (``LANES`` = 2)
     - ``rvr_lane``
     - Input buffers, dual-lag autocorrelator for four trips, cohering and
       window, 32-point FFT engine, notch, inverse pass, recohering, paired
       pass
   * - Sequencer
     - ``rvr_sequencer``
     - Strong and weak trip choice, weak-trip floor, overlay power-ratio
       test, recover or censor, dealias requests (strong first), table-bank
       use counts
   * - Dealias unit
     - ``rvr_dealias``
     - Lag phases and magnitudes, velocity with the rule table, power,
       noise test, width, notch centre
   * - Reorder and output
     - ``rvr_reorder``
     - 256-slot reorder store in two 256x48 macros, output order, ``mom_``
       skid buffer
   * - Register block
     - ``rvr_regs``
     - AXI4-Lite slave on ``clk_axi``, two table banks, commit, noise macro
       and its arbiter on ``clk``
   * - Wrappers
     - ``rvr_sram_*``, ``rvr_clock_gate``, ``rvr_sync``, ``rvr_reset_sync``
     - Every SRAM, clock gate and synchronizer sits behind one

A gate goes through the block as follows. The demodulator admits it at its
first beat and sends its 32 beats to one lane. The lane stores the samples
in its input buffers and accumulates, for each of the four trips, the lag
sums R(T1) and R(T2), and the power R0. At the last beat the sums are copied
into decision registers and the sequencer decides. The strong trip's sums go
to the dealias unit at once, and its record goes into the reorder store.
If the gate is recovered, the lane coheres both subsequences to the strong
trip, windows them, transforms them, notches the strong trip out, transforms
back, recoheres to the weak trip, and runs the paired pass through its
autocorrelator. The weak trip's sums then go to the dealias unit, and its
record joins the gate's slot. The reorder unit sends one strong-trip beat
for every gate and one weak-trip beat for every recovered gate.

Framing and admission
~~~~~~~~~~~~~~~~~~~~~

Framing starts at the first beat accepted after a core reset. A gate is
exactly 32 beats with ``smp_last`` on the 32nd and only there.

- ``smp_last`` on beat 1 to 31 ends a short gate at that beat.
- A 32nd beat without ``smp_last`` makes a long gate. Its further beats are
  accepted and discarded up to and including the next ``smp_last``.

A short or long gate produces no output. It is counted in ``DROPPED_GATES``
within 3 ``clk`` cycles of the beat that ends it (its last beat, or the 32nd
of a long gate), or of its admission if its first beat still waits, and its
lane and table bank are released. Note that after a reset in mid-gate the
rest of the interrupted gate (1 to 31 beats) is a short gate and is dropped
by this rule, so no beat is discarded by a separate rule.

The demodulator admits a gate at its first beat. The tag, the table bank
(the current bank, see `Tables and banks`_) and the noise entry are taken at
admission, when the first beat is passed to its lane. A first beat waits in
the skid buffer, with ``smp_ready`` low once the buffer is full (the waiting
first beat and 2 more), until all of these hold:

- a lane is ready to load (see `Lane schedule`_); lane 0 is preferred;
- fewer than N = 24 gates are admitted whose strong beat has not left the
  block (see `Output order and the admission bound`_);
- fewer than 255 reorder slots are held, counting the gate being loaded.

Beats 2 to 32 of a gate are passed to its lane as they arrive, one per
cycle at most. The noise entry is read from the noise macro at index
``smp_tag[11:4]`` (the range segment). The gate sees the entry as it is
when the demodulator reads it, within 3 cycles after admission.

A gate is given its reorder slot when its 32nd beat is accepted with
``smp_last``. Slots are given in gate order (slot = gate number modulo 256).

Arithmetic
----------

All arithmetic is two's complement. ``>>>`` is an arithmetic right shift
(floor division by a power of two), ``&`` a bitwise and. Complex values are
pairs (real, imaginary), written ``(re, im)``. A sample is 16-bit I and Q.

Rotation by a multiple of pi/4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rot(z, d)`` rotates ``z = (x, y)`` by ``d * pi/4`` for ``d`` in 0 to 7.
First ``q = d >>> 1`` quarter turns are applied exactly: ``q = 1`` gives
``(-y, x)``, ``q = 2`` gives ``(-x, -y)``, ``q = 3`` gives ``(y, -x)``.
Then, if ``d`` is odd, the result ``(x', y')`` becomes::

    ((x' - y') * 46341) >>> 16 ,  ((x' + y') * 46341) >>> 16

46341 is 2^16 / sqrt(2) rounded. The same function serves the lag
products and the cohering of samples.

Phase code
~~~~~~~~~~

The code table ``c[0..63]`` holds each pulse's transmit phase in units of
pi/4 (3 bits). The echo of trip ``m`` (0 to 3) in pulse ``n`` carries the
phase of pulse ``n - m``, so cohering sample ``n`` to trip ``m`` multiplies
it by ``exp(-j * c[(n - m) & 63] * pi/4)``. Indices wrap at 64 because the
previous dwell uses the same code.

Lag products and sums
~~~~~~~~~~~~~~~~~~~~~

For beat ``k`` the lane forms, with ``conj(x, y) = (x, -y)``::

    P2[k] = conj(a[k]) * b[k]            for k = 0..31   (T2 product)
    P1[k] = conj(b[k-1]) * a[k]          for k = 1..31   (T1 product)

A product of ``(p, q)`` and ``(r, s)`` is ``(p*r - q*s, p*s + q*r)``
exactly. For trip ``m`` the products are rotated by the code differences::

    d2[m,k] = (c[(2k - m) & 63]   - c[(2k + 1 - m) & 63]) & 7
    d1[m,k] = (c[(2k - 1 - m) & 63] - c[(2k - m) & 63]) & 7

and summed::

    R2[m] = sum over k = 0..31 of rot(P2[k], d2[m,k])
    R1[m] = sum over k = 1..31 of rot(P1[k], d1[m,k])
    R0    = sum over k = 0..31 of |a[k]|^2 + |b[k]|^2

The demodulator computes ``d1`` and ``d2`` from the gate's code table; the
lane forms the products. Sums are 56-bit signed and cannot overflow.
Products of the first beat never meet the previous gate's samples.

Decision
~~~~~~~~

``amag(x, y) = max(|x|, |y|) + (min(|x|, |y|) >>> 1)`` is the magnitude
estimate. ``lg(v)`` is the piecewise-linear base-2 logarithm in units of
1/256 octave: for ``v`` >= 1 with ``e`` the position of its leading one,
``lg(v) = 256*e + (((v << 8) >> e) & 255)``, and ``lg(0) = 0``.

For each trip ``S[m] = amag(R2[m])``. The strong trip ``s`` is
the trip with the largest ``S`` and the weak trip ``w`` the largest of the
others (the lower trip number wins a tie). With ``N`` the gate's noise
entry, ``Ls = lg(S[s])``, ``Lw = lg(S[w])``, ``L0 = lg(R0)``,
``Ln = lg(N)``::

    floor_ok = 2*Lw >= Ln + L0 + WEAK_FLOOR
    ratio_ok = Ls - Lw <= RECOVERY_LIMIT    (revisions 1 and 2)
    ratio_ok = Ls - Lw <  RECOVERY_LIMIT    (revisions 3 and 4)
    recover  = floor_ok and ratio_ok
    weak_censored = floor_ok and not ratio_ok

``WEAK_FLOOR`` (signed) and ``RECOVERY_LIMIT`` (unsigned) come from the
gate's table bank. The software that tunes ``RECOVERY_LIMIT`` takes it as
the smallest log ratio that must be censored, and revisions 3 and 4
follow it. In revisions 1 and 2 the limit is the largest ratio that is
still recovered. The two differ only where ``Ls - Lw`` equals the limit. For
example, a gate with ``Ls - Lw`` = 600 (about 2.3 octaves) is recovered at
``RECOVERY_LIMIT`` = 600 by revisions 1 and 2 and censored by revisions 3
and 4, which recover it from a limit of 601 up. Since ``Ls`` >= ``Lw``, a
limit of 0 censors every weak trip above the floor in revisions 3 and 4.

In revisions 2 to 4 every gate whose strong beat leaves with
``weak_censored`` is counted in ``CENSORED_GATES`` when that beat is
transferred (interface specification, Censored-gate count), so that the
software that tunes ``RECOVERY_LIMIT`` sees how often a weak trip was
found and then censored. Only R(T2) enters ``S``, because its 32 products span
whole periods of the code, so the code cancels every other trip from it.
R(T1) has 31 products and keeps one product of every other trip, about
5 octaves under the strong trip, which would look like a weak trip.

The floor rejects a weak trip whose coherent power is only the noise of the
strong trip's lag products. Take a single-trip gate at 20 dB SNR (signal
100,000 and noise 1,000 per sample, with the noise entry at 1,000). Each
product of another trip has a noise part of about 14,000, and ``S[w]`` is
the largest of the three other trips' sums of 32 such parts, about 113,000
on average. So ``2*Lw`` is about 33.3 octaves against ``Ln + L0`` = 32.5,
and the margin ``2*Lw - (Ln + L0)`` averages +0.8 octave with a standard
deviation of 1.0 octave. The margin hardly depends on the SNR (+0.7 to +0.8
from 10 to 40 dB), because the noise part grows with the signal as ``R0``
does. A noise-only gate averages -1.0 octave. A weak trip 10 dB under that
strong one gives ``S[w]`` of about 450,000 and a margin of +4.5 octaves.
Over 20,000 gates of each kind in the reference model, a ``WEAK_FLOOR`` of 3
octaves (768) passes 0.35% of the single-trip gates, 93.5% of the weak trips
and no noise-only gate, so it separates these cases. A floor of 2 octaves
(512) passes 8.7% of the single-trip gates, which are then recovered or
censored as if they had a weak trip.

Cohering, window and forward pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a recovered gate the lane reads the T1 subsequence ``a[0..31]`` and then
the T2 subsequence ``b[0..31]``. Sample ``k`` of the T1 subsequence is pulse
``n = 2k``, of the T2 subsequence pulse ``n = 2k + 1``. Each sample
``x = (xi, xq)`` is windowed and cohered to the strong trip::

    v = ((xi * W[k]) >>> 9 , (xq * W[k]) >>> 9)
    u = rot(v, (0 - c[(n - s) & 63]) & 7)

``W[k]`` is the unsigned 16-bit window entry. ``u`` fits 24 bits with a
complex magnitude below 2^22.5, so no later stage overflows.

FFT engine
~~~~~~~~~~

The engine is a radix-2 decimation-in-frequency FFT of 32 points, one
sample per cycle, 24-bit I and Q. Its result is defined on an array
``x[0..31]`` that stage ``t`` (0 to 4) transforms in place. With span
``D = 16 >> t``, for every group start ``g`` (a multiple of ``2D``) and
``i`` = 0 to ``D - 1``, ``p = x[g + i]`` and ``r = x[g + i + D]``::

    x[g + i]     = (p + r) >>> 1                      (each component)
    h            = (p - r) >>> 1                      (each component)
    x[g + i + D] = ((hr*wr - hi*wi) >>> 14 , (hr*wi + hi*wr) >>> 14)

with the twiddle ``(wr, wi)`` of exponent ``e = i << t``::

    wr = round(16384 * cos(2*pi*e/32)),  wi = round(-16384 * sin(2*pi*e/32))

that is, for ``e`` = 0 to 15, ``wr`` = 16384, 16069, 15137, 13623, 11585,
9102, 6270, 3196, 0, -3196, -6270, -9102, -11585, -13623, -15137, -16069 and
``wi = wr[e + 8]`` for ``e`` < 8 and ``wi = -wr[e - 8]`` for ``e`` >= 8.
After the five stages, ``x[j]`` holds bin ``rev(j)``, where ``rev`` reverses
the five bits of ``j``, and the engine emits ``x[0..31]`` in that order.
The RTL may skip the multiply where the result is the same (``e`` = 0 and
``e`` = 8).

The engine streams frame pairs of 64 contiguous samples. Between two frame
pairs its input is either contiguous or idle for at least 16 cycles, which
lets every stage empty its delay line.

The forward pass writes bin ``rev(j)`` of the T1 frame to word ``rev(j)`` of
work bank A, and of the T2 frame to bank B. So each bank holds its spectrum
in natural order.

Notch, inverse pass and recohering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The notch centre ``cn`` is the strong trip's velocity bin from the dealias
unit (see `Dealias`_). The notch clears the bins ``(cn + o) & 31`` for ``o``
from ``-NOTCH_WIDTH`` to ``+NOTCH_WIDTH``. The inverse pass reads bank A and
then bank B in natural order ``k = 0..31``, clears the notched bins, and
feeds the engine ``conj(X[k])``. The engine's output ``x[j]`` is time sample
``t = rev(j)``, and the pass takes ``conj`` of it. That is the inverse
transform with the scale of the forward one, so the round trip scales a
sequence by 1/32.

Time sample ``t`` of the T1 frame is pulse ``n = 2t``, of the T2 frame pulse
``n = 2t + 1``. Each is recohered from the strong to the weak trip::

    y = rot(z, (c[(n - s) & 63] - c[(n - w) & 63]) & 7)

and written to word ``t`` of bank A (T1) or bank B (T2).

Paired pass
~~~~~~~~~~~

The paired pass reads word ``k`` of both banks in one cycle for
``k = 0..31`` and feeds the autocorrelator with ``a'[k]`` (bank A) and
``b'[k]`` (bank B) as on input. It forms the weak trip's sums ``R1w`` and
``R2w`` with the formulas above and all rotations 0.

Dealias
~~~~~~~

The dealias unit takes one trip record request at a time: ``R1``, ``R2``
(56-bit complex), the trip number, the kind (strong or weak), the noise
entry and the table bank. It computes for ``R1`` and for ``R2``:

1. Normalisation. With ``m = max(|x|, |y|)`` and ``e`` the bit length of
   ``m`` (0 for 0), ``sh = max(0, e - 23)``, ``x' = x >>> sh``,
   ``y' = y >>> sh``.
2. Vectoring CORDIC of 14 iterations. If ``x'`` >= 0 it starts from
   ``(x', y', 0)``, else from ``(-x', -y', 32768)``. Iteration ``i``
   (0 to 13): if ``y`` >= 0 then ``x += y >>> i``, ``y -= x >>> i`` (both
   from the old values), ``a += T[i]``; else ``x -= y >>> i``,
   ``y += x >>> i``, ``a -= T[i]``. ``T`` = 8192, 4836, 2555, 1297, 651, 326,
   163, 81, 41, 20, 10, 5, 3, 1 (``atan(2^-i)`` in units of 2 pi / 65536).
   The angle is ``phi = (((a + 8) >>> 4) & 4095)`` read as a signed 12-bit
   number, in units of 2 pi / 4096. The magnitude is
   ``M = max(0, lg(x) + 256*sh - 184)``, where 184 removes the CORDIC gain
   of 1.6468 (0.7197 octave).

This gives ``phi1``, ``M1`` from ``R1`` and ``phi2``, ``M2`` from ``R2``.
Noiseless data give ``3*theta1 = 2*theta2`` for the unaliased lag phases,
so ``e = 3*phi1 - 2*phi2`` is a multiple of 4096 that identifies the
aliasing. The rule table is read at::

    idx = (((e + 2048) >>> 12) + 4) & 7

Entry ``idx`` holds ``VALID``, ``N1`` and ``N2`` (signed 2-bit). The
dealiased phases are ``t1 = phi1 + 4096*N1`` and ``t2 = phi2 + 4096*N2``,
and the velocity, in units of 2 pi / 4096 of phase over T1, is::

    v = saturate13(((3*t1 + 2*t2) * 10923) >>> 16)

``saturate13`` clips to -4096 to 4095. The rule table for T1:T2 = 2:3 and a
velocity range of twice the T1 Nyquist velocity is:

.. list-table::
   :header-rows: 1

   * - idx
     - 2
     - 3
     - 4
     - 5
     - 6
   * - (N1, N2)
     - (0, -1)
     - (1, 1)
     - (0, 0)
     - (-1, -1)
     - (0, 1)

Entries 0, 1 and 7 are not valid. If the entry is not valid, ``v`` is
computed with ``N1 = N2 = 0`` and the flag ``dealias_invalid`` is set.

Power, noise test and width::

    power       = M1 - (1024 if the kind is weak else 0), clipped to 0
    below_noise = power < lg(N) + SNR_THRESHOLD
    width       = min(255, max(0, M1 - M2))

The weak trip's samples carry a gain of ``W/512`` from the window and
1/32 from the round trip, which is 4 for a window weight of 1.0 (65536), so
its power drops 4 octaves (1024) to refer it to the input. The window's own
loss is not removed. The notch centre of a strong trip is::

    cn = ((5*v + 128) >>> 8) & 31

because a subsequence sample interval is T1 + T2 = 2.5 T1 and a bin is
2 pi / 32.

Trip record
~~~~~~~~~~~

A trip record is 39 bits. Its fields appear in the output beat (see the
interface specification).

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - power
     - 14
     - ``power`` above, unsigned, 1/256 octave
   * - velocity
     - 13
     - ``v``, signed, 2 pi / 4096 of phase over T1
   * - width
     - 8
     - ``width``, unsigned, 1/256 octave
   * - trip
     - 2
     - trip number 0 to 3
   * - below_noise
     - 1
     - power under the noise test
   * - dealias_invalid
     - 1
     - rule entry not valid

Tables and banks
----------------

The code, window and rule tables and the four threshold registers live in
flip-flops on ``clk_axi`` in two banks. The current bank (reset 0 by
``rst_n``) is kept in the core domain. A gate takes the current bank at
admission and uses that bank for every table read, from admission until 32
``clk`` cycles after its last dealias request has been accepted, or after
it has been dropped. The 32 cycles cover the dealias unit's reads of the
rule table and ``SNR_THRESHOLD``, up to 30 cycles after it takes a request.
So a gate never sees a mix of two banks.

- AXI writes to a banked table go to the idle bank (not the current one).
  A banked write goes whole to the bank that is idle when it is performed.
  ``rst_n`` makes bank 0 current at the first ``clk`` edge after it falls,
  so a write performed after that edge goes to bank 1. A write is refused
  with SLVERR, and has no effect, while a commit is pending or while any
  gate still uses the idle bank. ``STATUS.BUSY`` shows that condition.
- Every write of 1 to ``CONTROL.COMMIT`` requests a commit of its own.
  The core makes the idle bank current for every gate admitted afterwards
  within 8 ``clk`` cycles of the write's completion, also when commits are
  written back to back, so two commits written back to back leave the
  first bank current again. ``STATUS.COMMIT_PENDING`` is set until every
  commit written has been made, and clears at most 5 ``clk`` cycles after
  the last is made. In revision 4 a write of 1 while two commits are
  pending ends with SLVERR and has no effect. A commit counts as pending
  here, as in ``STATUS.COMMIT_PENDING``, until up to 5 ``clk`` cycles
  after it is made. A master cannot write commits faster than the core
  makes them, so a write of 1 finds two pending only around a core reset
  (see `Resets`_). After a core reset that held two commits, for example,
  a third written less than 5 cycles after the core makes the first of
  them can be refused.
- Reads of a banked table return the idle bank.

Note that after a commit the old bank stays busy until its last gate has
finished, so software prepares the next update only once ``STATUS.BUSY``
is clear. The table flip-flops have no reset, and a register-domain reset
keeps both banks, so the gates in flight keep their tables (see
`Resets`_). Both banks are undefined after power-up until written.

The noise table is the 256x16 macro on ``clk``. The demodulator's read for
an admitted gate has priority over AXI accesses, which wait at most 2
``clk`` cycles for it. An AXI write changes one entry at once.

Lane schedule
-------------

Each macro does one read or one write per cycle, and every hand-over inside
a macro leaves one free cycle. A pass is a stream of 64 words without gaps.
The pass latency P = 48 cycles runs from the cycle in which a pass presents
its first read at the source macro to the cycle in which the first result
is presented as a write at the destination macro, for the forward and for
the inverse pass. The lane pads both paths to exactly 48.

For a recovered gate whose forward pass starts in cycle ``f``:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles from f
     - Resource
   * - Forward pass input
     - 0-63
     - input buffers T1 then T2, engine
   * - Spectra written
     - 48-79 (A), 80-111 (B)
     - banks
   * - Inverse pass input
     - 81-112 (A), 113-144 (B)
     - banks, engine
   * - Recohered output written
     - 129-160 (A), 161-192 (B)
     - banks
   * - Paired pass
     - 194-225
     - banks, autocorrelator

The inverse pass starts at ``f + 81``: A's last spectrum write is at
``f + 79``, then one free cycle, and the engine's input has been idle for
17 cycles. It also waits for the notch centre, which the dealias unit gives
well before (about ``f + 40``); a later notch centre shifts the rest of the
gate's schedule.

A lane holds at most one gate loading, one gate in its decision registers,
and two gates in the recovery path (one in the forward or inverse pass, one
in its paired pass). Its rules are:

- A load may start only if no load, forward pass or paired pass is running
  or pending and the decision registers are free. A forward pass may start
  only if no load is running.
- The forward pass of a gate may start at ``p - 15`` at the earliest, where
  ``p`` is the cycle in which the previous gate's paired pass can start (its
  B writes done plus one free cycle). No load can start during the forward
  pass, so that paired pass starts exactly at ``p``, and the new spectrum's
  first A write comes 33 cycles after ``p``, after the paired pass's last A
  read and one free cycle.
- The paired pass starts when its B writes are done and no load is running.

So back-to-back recovered gates on one lane start their forward passes
179 cycles apart, within the 192 allowed, and the two lanes take a recovered
gate every 89.5 cycles. From the first beat of a gate on an idle lane, with
no gaps: beats 0 to 31, sums final and copied by cycle 38, decision by cycle
50, forward pass from cycle 52. A single-trip gate frees the lane at its
decision (cycle 50 at the latest), so two lanes take single-trip gates at
the input rate of one per 32 cycles.

The sequencer's decision takes at most 12 cycles from the copy of the sums.
The dealias unit starts a strong request before any weak one.

Output order and the admission bound
------------------------------------

Each gate gives one strong-trip beat, and one weak-trip beat if it is
recovered. Strong beats leave in gate order. Weak beats leave in gate order
among themselves, and one leaves only in a cycle in which no strong beat is
ready, and only after its own gate's strong beat. So a strong beat may
overtake an earlier gate's weak beat. Slots are freed in gate order: a
gate's slot is free once its last beat, and that of every earlier gate, has
been read from the store into the output register or its queue, which hold
up to 4 beats.

A strong beat leaves within 80 cycles of its gate's last input beat
whenever ``mom_ready`` has been high since that gate's first beat. The
budget, from the last beat in cycle 31 of an idle lane: decision by cycle
50; dealias request accepted within 4 cycles (at most one other strong
request and the one in progress ahead of it); 30 cycles in the dealias
unit; 4 cycles through the reorder store and output register. That gives
about cycle 88, 57 cycles after the last beat.

After a long output stall up to N - 1 earlier strong beats may be waiting.
When ``mom_ready`` is high from the new gate's first beat they leave at one
per cycle (weak beats never hold back a strong beat), while the new gate's
own strong beat is ready only about 88 cycles later. So a backlog of up to
88 beats adds no delay, and 111 (31 + 80) would break the promise. We take
N = 24. It keeps 64 beats of margin for the earlier gates that are still in
their decision when the new gate arrives, and is far above the 4 admitted
gates that a single-trip stream at full rate needs.

Clocks
------

``clk`` (6.4516 ns) drives the whole core. ``clk_axi`` (12.9032 ns) on
``s_axi_aclk`` drives the AXI4-Lite slave and the table flip-flops. The
chip divides its core clock by two and gives it on ``s_axi_aclk``, so every
``clk_axi`` edge coincides with a ``clk`` rising edge. The constraints time
the two clocks together, and the ``clk_axi`` tree is balanced to the ``clk``
tree, so every crossing between them is a single-cycle timed path with no
synchronizer. The chip may leave at most 150 ps of skew between the two
pins in either direction. That skew is added to the setup and hold
uncertainty between the clocks (0.35 ns and 0.20 ns).

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the register domain.
Both are active low, asserted asynchronously and released through
``rvr_reset_sync`` (two stages) on their own clock. A flip-flop that
launches a path into the other clock domain is reset synchronously from its
domain's synchronized reset, so it changes only on its clock edge and the
other domain never samples an asynchronous change. From revision 4 on, so is
every flip-flop that drives a pin of the noise macro or the write enable of
a table flip-flop, because those tables keep their contents through a reset.
A reset then never moves those pins between clock edges, and an entry keeps
its old value or takes the written one whole. The core's reset state is
passed to the register block through two ``rvr_sync`` on ``clk_axi``. The
first (``u_core_state``) is reset by the core reset and falls with it at
once. The second (``u_core_seen``) is reset by the register domain and
samples the first, so the register block's logic sees the core reset two
``clk_axi`` edges later, on its own clock. A core access handed over in
those two cycles meets a core in reset, gets no acknowledge and ends with
SLVERR. Its release is seen 2 ``clk_axi`` cycles after ``u_core_state``
rises, which is 4 cycles after ``rst_n`` rises at the pin.

Each reset must be held low for at least 4 ``s_axi_aclk`` cycles (8 ``clk``
cycles) with both clocks running. That covers the two edges before the
register block sees a core reset, the abort of a core access, and one edge
for the synchronously reset flip-flops. Both may be low at once, and either may
start at any point of a transfer between the clocks.

``rst_n`` alone:

- clears the demodulator, lanes, sequencer, dealias unit, reorder store
  state and output, drops every gate in flight and every undelivered beat;
- makes bank 0 current and clears the bank use counts,
  ``DROPPED_GATES`` and, in revisions 2 to 4, ``CENSORED_GATES``;
- keeps the commits still waiting. A commit whose write became complete
  less than 7 ``clk`` cycles before ``rst_n`` falls, or while the core is in
  reset, is made when the core leaves reset (at the third ``clk`` edge
  after ``rst_n`` rises, and in revision 4 a second one 6 cycles later).
  One that became complete earlier has been made, and the reset then makes
  bank 0 current;
- holds ``smp_ready`` and ``mom_valid`` low until 4 cycles after release,
  and ``smp_ready`` is first high at the sixth ``clk`` edge after release;
- makes AXI accesses to the core domain (``NOISE``, ``DROPPED_GATES``,
  and in revisions 2 to 4 ``CENSORED_GATES``)
  complete with SLVERR and no effect from the register block's next cycle
  until 4 ``s_axi_aclk`` cycles after release. An access already handed to
  the core when the reset starts may or may not have taken effect and ends
  with OKAY or SLVERR.

The table flip-flops and every AXI transfer to the register domain go on.

``s_axi_aresetn`` alone:

- clears the AXI4-Lite slave (outstanding transfers are lost, the chip's
  master being reset with it) and the commits that the core has not yet
  taken, and holds every ``s_axi_`` ready and valid output low until 2
  ``s_axi_aclk`` cycles after release. The core takes a commit at the
  ``clk`` edge after its write is answered, so a commit is lost only if
  the reset falls before that answer (less than one ``s_axi_aclk`` cycle
  after the write becomes complete) or while the commit waits through a
  core reset. ``STATUS.CURRENT_BANK`` shows the outcome;
- keeps both table banks and the current bank. The core goes on, and its
  gates keep their tables. ``DROPPED_GATES`` and ``CENSORED_GATES`` keep
  their counts.

A noise write handed to the core when the register domain is reset is
either done whole or not at all.

Test
----

The block has full scan and clock gating. Every flip-flop becomes a scan
flip-flop after the floorplan. Eight chains run from ``scan_in[7:0]`` on the
west edge to ``scan_out[7:0]`` on the east edge, stitched by placement after
global placement. Chains 0 to 6 hold ``clk`` flip-flops and chain 7 the
``clk_axi`` flip-flops, and no chain ends on a synchronizer's first stage.
In shift mode the tester drives both clocks at 25 MHz, ``scan_en`` opens
every clock gate and ``test_mode`` holds both resets inactive. In the RTL
the scan outputs are tied low.

Memories
--------

All eleven are single-port ``RM_IHPSG13_1P_*_c2_bm_bist`` macros, 0.652 mm2
in total.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - 256x32
     - 2 per lane
     - 416.64 x 118.78
     - T1 and T2 input buffers, words 0-31 or 128-159 by gate parity
   * - 256x48
     - 2 per lane
     - 596.48 x 118.78
     - work banks A and B, words 0-31
   * - 256x48
     - 2
     - 596.48 x 118.78
     - reorder store, one word per slot
   * - 256x16
     - 1
     - 236.80 x 118.78
     - noise table

The clock-to-output is 5.0 to 5.3 ns at the slow corner against a 6.45 ns
period, so read data goes straight into a register at the macro's pins.
The macro clock pins are taken from an earlier point of the tree. ``A_DLY``
is tied high and the BIST inputs inactive in the wrappers.

Physical plan
-------------

Revision 4 is laid out in the compact outline (Compact outline, below),
which keeps this plan's macro order, pins, grid and clocking in a smaller
die. The released outline, described first, carries releases 1.0 to 1.3.

Outline. The outline is sized from the first synthesis with every
flip-flop counted as a scan flip-flop (14.5 um2 more each), at 62%
utilization of the core including the macros, and an aspect of about
1.3:1. The outline was fixed at RTL freeze: a core of 2634.72 x 2029.86 um
(5.348 mm2, aspect 1.298) inside a die of 2654.88 x 2052.54 um
(5,449,247 um2). The first synthesis is recorded in the run records.

Macros. The south strip holds lane 0's T1, T2, bank A and bank B from west
to east, flush with the core's south edge, pins facing north. The north
strip holds lane 1 mirrored, flush with the north edge, pins facing south.
The centre strip holds the noise macro and the reorder pair at mid height
with 40 um gaps, pins facing north toward the dealias unit and the output
register. The logic band between the strips holds the demodulator at the
west end, each lane's autocorrelator near its input buffers and its FFT
engine near its work banks, and the sequencer, dealias unit and output
register in the north-east above the centre strip.

Pins. ``smp_``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and
``scan_in`` are on the west edge between the strips, ``mom_`` and
``scan_out`` on the east edge above the centre strip, and ``s_axi_`` with
``s_axi_aclk`` on the north edge east of the north strip.

Power grid. Metal1 follow-pin rails, Metal5 horizontal stripes over the core
and across every macro (joining the macros' Metal4 supply pins), and
TopMetal1 vertical straps over the whole core. The supply pins are the
TopMetal1 straps. TopMetal2 belongs to the chip, which runs its straps on a
pitch that the integration notes give, so the block draws nothing on it.
The static drop limit is 3% per rail, taken with the chip's TopMetal2
crossings as the only feed points.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
   * - Metal1 rails
     - horizontal
     - 0.44
     - one row
   * - Metal5 stripes, core
     - horizontal
     - 1.2
     - 75.6
   * - Metal5 stripes, over macros
     - horizontal
     - 1.6
     - 20.0
   * - TopMetal1 straps
     - vertical
     - 2.2
     - 75.6

Clock tree. The ``clk`` tree is built from a 16x root buffer, with leaf
clusters of at most 8 sinks because the libraries limit fanout to 8, and
keeps the register skew within 0.15 ns. Each SRAM's clock pin is
fed about 0.5 ns ahead of the mean register from a tap buffer beside the
macro, which gives the read path, whose clock-to-output dominates it, that
much more time. The ``clk_axi`` tree is balanced to the ``clk`` registers
within 0.05 ns.

Timing budgets. At the slow corner a path has 6.45 ns less 0.2 ns of
uncertainty and 5% derate, about 5.9 ns. Scan flip-flops cost about 0.18 ns
on each path. Every ``smp_`` and ``mom_`` port is registered at the
boundary, with ready driven by a flip-flop. The samples have 2.9 ns outside
the block and the moments 2.6 ns. AXI4-Lite has 6.4 ns each way against
``clk_axi``, and its ports are registered too. Every multiplier has two or
three pipeline stages. The clock insertion delay is at most 3.0 ns at the
slow corner from the ``clk`` pin to every sink, macro clock pins included.

Compact outline
~~~~~~~~~~~~~~~

The compact outline carries revision 4's netlist, synthesized whole from
the frozen RTL with the patches of revisions 2 to 4. Its ports, clocks,
modes, constraints and limits are the block's, and only the die-area goal
differs (at most 4,900,000 um2, 10% below the released outline). Release
2.0 laid out revision 3 in the same outline. The two outlines side by
side:

.. list-table::
   :header-rows: 1

   * - Figure
     - Released outline (releases 1.0 to 1.3)
     - Compact outline (revision 4)
   * - how the outline was fixed
     - 62% starting utilization, aspect about 1.3
     - die-area goal, aspect about 1.3
   * - core
     - 2,634.72 x 2,029.86 um, 5.348 mm2
     - 5,212 sites by 508 rows: 2,501.76 x 1,920.24 um, 4.804 mm2
   * - core aspect
     - 1.298
     - 1.303
   * - die (margins 10.08 and 11.34 um)
     - 2,654.88 x 2,052.54 um, 5,449,247 um2
     - 2,521.92 x 1,942.92 um, 4,899,889 um2
   * - starting utilization (definition below)
     - 62% (release 1.0's netlist)
     - 68.6% (revision 4's netlist), fixed at 68.9% (revision 3's)
   * - row density after routing (definition below)
     - 68.8% (release 1.3)
     - 76.0%
   * - lane strips
     - 2,146.2 um, 40 um gaps
     - 2,050.2 um, 8 um gaps
   * - centre strip
     - 1,509.8 um, 40 um gaps, east end 170 um from the core's edge
     - 1,549.8 um, 60 um gaps, east end 80 um from the core's edge
   * - logic bands between the strips
     - about 797 um high
     - about 742 um high

Outline. The core is a whole number of sites (0.48 um) and rows (3.78 um),
so that no rounding moves the die over its goal: 5,212 sites by 508 rows
give a die of 4,899,889 um2, while one more row (4,909,422 um2) or one more
site (4,900,821 um2) would not meet it. The die-to-core margins are the
released ones.

Starting utilization. As for the released outline, it is the cell area of
the synthesized netlist with every flip-flop counted as a scan flip-flop
(14.5 um2 more each), plus the macros, over the core. Revision 4's netlist
has 2,362,064 um2 of cells and 19,362 flip-flops, 2,642,813 um2 with scan.
With the macros' 651,180 um2 that is 3,293,993 um2 of 4,803,980 um2, 68.6%.
The outline was fixed with revision 3's netlist at 68.9% (2,378,697 um2 of
cells and 19,361 flip-flops). The floorplan check holds the compact
outline to 68.9% and the released outline to 62%, each within one point.

Row density. The flow cuts its rows around the macros and their 20 um
halos, and the spare groups stand fixed in them. On those rows the legal
placer counts the released outline's free row area at about 4.34 mm2 and
the compact outline's at about 3.90 mm2. Revision 4's cells, 2,957,688 um2
after the global route's repair, fill 76.0% of the compact rows, where
release 1.3's filled 68.8% of the released ones, so the free row area falls
by about a third. Sign-off counts 2,987,967 um2
of cells in the routed layout. The compact outline gains about 0.07 mm2 of
rows over a plain shrink of the released arrangement, by closing the lane
strips' gaps.

Macros. The arrangement follows the data flow, as in the released
outline, and is set for the smaller core rather than scaled:

- Each lane strip keeps its order from west to east, T1, T2, bank A and
  bank B, flush with its edge (lane 0 south, lane 1 north), so samples
  still enter beside the input buffers and each lane's engine lies between
  its input buffers and its work banks. Each strip is still 2.05 mm long
  and fits the 2.50 mm core, with about 450 um east of it for the register
  block and the AXI4-Lite pins.
- A lane strip's gaps lead only to the die's edge, so they carried neither
  rows (the halos cover them) nor wires. They are 8 um wide instead of
  40, which keeps the macros' own boundaries apart and shortens each strip
  by 96 um.
- The centre strip (noise macro, then the reorder pair) stays at mid
  height with its pins facing north, toward the dealias unit and the
  output register. Its gaps are the vertical channels between the two
  logic bands, so they are 60 um wide instead of 40: at 8 and at 40 um
  the global route overflowed in them.
- The centre strip's east end is 80 um from the core's edge instead of
  170. The east part of the released layout was well below its routing
  capacity, while the lanes' multiplexer areas west of the centre strip
  were its hottest places. So the region west of the centre strip, where
  both lanes' data paths meet, keeps 872 um of its released 955 um, and
  the logic bands give up height (742 um against 797) rather than that
  width.

Pins. The pins keep their released edges, layers and order, so that chip
integration only places the block anew. The pins stage places them from
release 1.3's pin plan: each edge's pins start at the start of its region
(the same regions as in the released outline, between the strips), keep
their released spacing where the region is long enough, and give up an
even share of the room beyond two tracks between neighbours where it is
not (the west edge's to 93%, the north edge's to 90%). The pin-plan check
holds the routed layout's edges, layers, pin shapes and order to that plan.

Power grid and feed points. The grid has the released layers, widths and
pitches. The chip's TopMetal2 straps keep their pitch (integration notes,
Power), so the compact outline has its own feed points, where those
straps cross its TopMetal1 straps: 330 for each of VDD and VSS.

Spare cells. The spare grid keeps its pitch, reach and group contents.
Revision 4's layout has 112 groups, and every site is within 181.4 um of
one.

