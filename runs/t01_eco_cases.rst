==========================================
t01: the three cases as tests, both releases
==========================================

Run t01-cases ran the three named tests of the strip testbench that stand for
the cases of the design review, section 3 (``train_rearm``, ``pileup_phase``
and ``peak_midway``, with their pulse lists in ``tests/cases``), on the
patched RTL and on the released RTL, on commit 7aea5d8. The tests run after
``pileup`` in one bench run (``+test=pileup,train_rearm,pileup_phase,
peak_midway``), since the sign-off command allows 12 bench runs and the
release has 12.

1 Released RTL
==============

``make eco-cases-release`` runs the 1.1 bench on the released RTL in the
simulator, and each test failed as it must:

.. code-block:: text

   CHECK train_rearm_matches_model FAIL (48 windows, 118 records)
   CHECK train_rearm_each_pulse_once FAIL (16 pulses missed, 0 reported twice, worst error 0.379 sample)
   CHECK pileup_phase_second_error FAIL (worst 0.379 sample, 0 pairs not reported)
   CHECK peak_midway_isolated_once FAIL (4 pulses missed, 8 spurious records)
   CHECK peak_midway_pairs_once FAIL (12 pulses missed, 20 spurious records)
   eco-cases-release: each case fails on the released RTL

The whole 1.1 bench under the sign-off command, with a configuration outside
the repository that pairs the released RTL with the patched benches, failed
11 of its 15 runs. Besides the three new tests, eight tests of release 1.0
fail there because the model's expected records follow the 1.1 rules:
``workload``, ``pileup``, ``backpressure``, ``order``, ``wrap``, ``smp_reset``,
``resets_alone`` and ``coincidence``. Their code is unchanged. ``registers``,
``timeclear``, ``reg_resets`` and ``resets_min`` pass on both.

2 Patched RTL
=============

``make eco-cases`` passed, and ``signoff run signoff/strip_eco.toml --only
design,bench`` passed 22 of 22 items in 50 s with six threads. The figures of
the three tests on both releases are given in the following table.

==========================  ========  ========  ===============================================
Figure                      1.0       1.1       Meaning
==========================  ========  ========  ===============================================
``train_missed``            16        0         pulses of 1:1:1:1 trains at 12 samples without a
                                                record within 0.5 sample
``train_4141_missed``       16        16        pulses of 4:1:4:1 trains without a record
``pileup_second_error``     0.379     0.008     worst error of the second of two pulses
``midway_error``            0.441     0.004     worst error of a peak midway between samples
``midway_spurious``         28        0         records that match no pulse
==========================  ========  ========  ===============================================

3 Not checked
=============

Under the simulator, three tests of release 1.0 (``reg_resets``,
``resets_alone`` and ``resets_min``) fail on both releases' RTL with either
bench, while they pass under the sign-off command's bench build, which
judges them. The cause was not traced.
