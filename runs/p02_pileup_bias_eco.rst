==========================================
p02: pile-up error of release 1.0 and 1.1
==========================================

Run p02-bias measured the fitted-time error of the group under the rules of
release 1.1 (specification, sections 4.2, 4.3 and 4.6) against release 1.0,
on the same pulse sets as run p01-bias. Each run checks the hardware against
its own release's reference model record by record, and every run compared
all records with no mismatch. The runs were made on the working tree of
commit 0e2bee5 with the following commands, two threads each.

=====================================================  =======================  =========
Command                                                Release and grid         Records
=====================================================  =======================  =========
``make pileup-bias``                                   1.0, (2k + 1)/16         1,451
``make pileup-bias-eco``                               1.1, (2k + 1)/16         1,378
``make pileup-bias-release PILEUP_ARGS=+eighths``      1.0, k/8                 1,505
``make pileup-bias-eco PILEUP_ARGS=+eighths``          1.1, k/8                 1,347
``make pileup-bias-release PILEUP_ARGS=+positions=64`` 1.0, 64 a sample         11,625
``make pileup-bias-eco PILEUP_ARGS=+positions=64``     1.1, 64 a sample         11,011
=====================================================  =======================  =========

The eighths and 64-position runs of release 1.0 take the patched bench,
which places the peaks, with the released RTL and model. The ECO targets were
run with ``ECO_PILEUP`` set to a folder of each grid. The tables of section
4.6 of the specification were written from these logs by
``scripts/bias_tables.py``.

1 Results
=========

The figures of the three cases are given in the following table, as mean and
worst error in samples, or as true pulses not reported and spurious records
over the eight positions.

==========================================  ===============  ===============
Case                                        1.0              1.1
==========================================  ===============  ===============
1:1 second pulse, 10 to 30 samples          0.10 / 0.38      0.00 / 0.01
1:1:1:1 at 12 samples, missed / spurious    8 / 4            0 / 1
4:1:4:1 at 12 samples, missed / spurious    8 / 4            8 / 2
isolated 1:1 at whole eighths               0.06 / 0.44      0.00 / 0.00
isolated 4:1 at whole eighths               0.06 / 0.44      0.00 / 0.00
isolated 1:4 at 64 positions                0.01 / 0.43      0.01 / 0.43
pairs 1:1, spurious at 64 positions         30               7
==========================================  ===============  ===============

2 Cause of what stays open
==========================

At 12 samples the 600-code pulses of 4:1:4:1 ride on the 2,400-code pulses'
tails. The level dips below ``THRESH`` between them, so the channel arms on
the first condition, but the small pulse rises by less than 16/K over two
samples, the CFD signal never turns positive, no crossing follows and the arm
timer runs out. This is the limit stated in section 4.2 of the specification. The 600-code isolated pulse at a few of the 64
positions has a fraction whose phase and a peak sample that belong to
neighbouring samples, which both releases fit up to 0.43 sample off
(design review, section 4, finding 3).

3 Not checked
=============

The runs use one pulse shape without noise, on one channel, in the simulator
only. The spurious records at 64 positions were counted, not traced one by
one.
