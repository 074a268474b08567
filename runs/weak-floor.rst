Weak-trip floor: the specification's example from the model
============================================================

The specification (Decision) gave a worked example of the weak-trip floor
that did not hold. It took ``S[w]`` of a single-trip gate as one sum of
noise products, about 88 at 20 dB SNR, so that ``2*Lw`` sat 0.2 octave
above ``Ln + L0`` and a ``WEAK_FLOOR`` of 2 octaves looked safe. But
``S[w]`` is the largest of the three other trips' sums, so it is larger
and spread wide, and a 2-octave floor lets through enough single-trip gates
to cost the stream lane time on recoveries that find nothing.

We drew the three kinds of gate from the reference model and measured the
margin ``2*Lw - (Ln + L0)`` with the model's own ``lg``, ``amag`` and
decision. ``scripts/floor_statistics.py`` draws, for each kind, 20,000
gates with the first test case's code (``switching_code()``), random trips
and velocities, and tones of zero width:

- single: one trip at 20 dB SNR;
- weak: a strong trip at 20 dB SNR and a weak one 10 dB under it, on
  another trip;
- noise: noise alone.

The noise is 1,000 per sample and the noise entry holds that true power.
The pass rate at each floor comes from the model's ``decide`` with that
``WEAK_FLOOR`` in the tables.

Run
---

Revision 3's model, that is ``model/`` with ``eco/model.patch`` and
``eco/rev3/model.patch``, copied and patched by ``scripts/eco_sources.sh``
as ``make eco2-sources`` does (revision 4 does not change the model), seed
32, 24 s::

    scripts/eco_sources.sh OUT eco/rtl.patch eco/tb.patch eco/model.patch \
        eco/rev3/rtl.patch eco/rev3/tb.patch eco/rev3/model.patch
    python3 scripts/floor_statistics.py --model OUT/model \
        --floors 2 2.5 2.75 3 3.25 3.5 4

::

    noise 1000 (entry 1000), strong trip 20 dB, weak trip 10 dB under it
    code residual of another trip in R(T2): 0.00 of 32 products

    kind        mean S[w]    2*Lw   Ln+L0  margin    sd  (octaves)
    single       112572.7   33.29   32.49   +0.80  0.97
    weak         449190.3   37.13   32.65   +4.49  1.20
    noise          6101.8   24.87   25.87   -1.00  0.94

      floor WEAK_FLOOR   single     weak    noise  (% passing)
       2.00        512    8.720   99.015    0.000
       2.50        640    2.130   97.180    0.000
       2.75        704    0.955   95.650    0.000
       3.00        768    0.350   93.480    0.000
       3.25        832    0.110   90.860    0.000
       3.50        896    0.030   85.465    0.000
       4.00       1024    0.000   63.995    0.000

The frozen model (``model/``, the script's default) prints the same table,
since the floor is the same in every revision. Seed 7 gives the same
figures within 0.4 point (single-trip gates 0.300% at 3 octaves, weak
trips 93.44%). With ``--snr 10``, ``--snr 30`` and ``--snr 40`` the
single-trip margin averages +0.73, +0.74 and +0.79 octave (5,000 gates
each at 10 and 40 dB), so it hardly depends on the SNR. The weak trip's
margin does, and at 10 dB under a 10 dB strong trip only 13.7% of weak
trips pass 3 octaves.

Fix
---

The example now gives the model's figures, and ``WEAK_FLOOR`` = 3 octaves
(768) is the floor that we propose. It passes 0.35% of single-trip gates,
93.5% of weak trips and no noise-only gate, where 2 octaves passes 8.7% of
single-trip gates.

.. list-table::
   :header-rows: 1

   * - Figure, single-trip gate at 20 dB SNR
     - Example before
     - Model, sums divided by 1,000
   * - ``S[w]``
     - about 88
     - about 113 on average
   * - ``2*Lw - (Ln + L0)``
     - +0.2 octave
     - +0.80 octave on average, 0.97 spread
   * - noise-only gate, same margin
     - -0.7 octave
     - -1.00 octave
   * - weak trip 10 dB under, ``S[w]``, margin
     - about 320, +3.9 octaves
     - about 449, +4.49 octaves
   * - single-trip gates passing 2 octaves
     - none implied
     - 8.72%

Not checked
-----------

The figures assume a noise entry equal to the noise in the samples. At a
noise of 1 per sample (``--noise 1``) the samples' rounding to whole LSBs
adds noise that the entry leaves out, and the single-trip margin rises to
+1.03 octave: 14.2% of single-trip gates pass 2 octaves and 1.0% pass 3.
Likewise a noiseless tone of power 100, rounded, leaves about 0.4 of a
product on average in the other trips' R(T2) (largest 1.3), and one of
power 100,000 about 0.013, measured once with the model's ``lag_sums``
outside this script. The project's codes leave nothing there with exact
phases, as the table's first lines show.

No testbench run was made. The test cases keep the floors they were made
with, and their expected outputs are unchanged.
