=====================================
Pile-up bias of the time correction
=====================================

Run p01-bias, ``make pileup-bias`` on commit 5a095b5 with the bias testbench
and the re-corrected fitter model added (group RTL, ``WINDOW`` 48).

1 Cause
=======

The fitter corrects each pulse's time from ``C_m``, the sum of its own updated
residual against its slope template. Pulses that later iterations subtract are
still in that residual, and a neighbour's rising or falling edge correlates
with the slope, so the time moves towards it. The reference model carries the
same arithmetic, and the strip testbench compares the hardware with the model,
so no earlier run measured the error against the true times.

2 Bench
=======

``tb/pileup_bias_tb.sv`` drives one group with Gaussian pulses of the model's
templates on channel 0: isolated pulses, pairs and sets of four, 6 to 40
samples apart, at ratios 1:1, 1:4 and 4:1, each at eight positions of the
first peak. The group's records are compared word for word with the
reference model, together with ``LOST`` and ``PULSES``, and any difference
fails the run. The reported times are then matched to the true peaks, for the
reference fitter and for the re-corrected one. The run printed::

  pileup-bias: 456 pulse sets, 262441 samples, 656 windows in the model, 1451 records received
  pileup-bias: 1451 records compared, 0 mismatches
  pileup-bias: PASS

It took 5.6 s of wall time on two threads. ``make pileup-bias-case`` runs the
bench on a copy of the fitter whose slope sum loses the carry into its high
half (``tests/cases/fitter_carry_dropped.sed``), and the bench stopped on the
first window::

  window at trigger 6037 record 0: hardware ch 0 idx 0 coinc 0 ovr 0 time 2336+223/256 amp 1999, model ch 0 idx 0 coinc 0 ovr 0 time 2336+129/256 amp 1999

The hardware's error tables are in the specification, section 4.6.

3 Re-correction
===============

The attempt keeps each pulse's slope, as read for its own subtraction, for one
iteration and correlates it with the next iteration's updated residual. That
sum replaces the pulse's ``C_m``, so the pulse is corrected after the next
pulse has been taken out. The last pulse of a window keeps its own sum. The
model is ``tb/pileup_correction_pkg.sv``, and it changes nothing else. The
following table compares the mean and worst error in samples of the reference
fitter (before) with the re-corrected model (after) on the same windows.

==========  ===========  ===========  ===========  ===========  ===========  ===========
Separation  1:1 first    1:1 first    1:1 second   1:1 second   4:1 first    4:1 first
            before       after        before       after        before       after
==========  ===========  ===========  ===========  ===========  ===========  ===========
6           0.64 / 1.37  0.20 / 0.38  0.14 / 0.43  0.20 / 0.51  0.24 / 0.25  0.05 / 0.10
8           0.32 / 0.34  0.10 / 0.22  0.11 / 0.38  0.19 / 0.47  0.08 / 0.09  0.02 / 0.05
10          0.07 / 0.07  0.03 / 0.07  0.10 / 0.38  0.17 / 0.43  0.02 / 0.02  0.01 / 0.01
12          0.01 / 0.01  0.00 / 0.01  0.10 / 0.38  0.16 / 0.42  0.00 / 0.01  0.00 / 0.00
16 to 30    0.00 / 0.00  0.00 / 0.00  0.10 / 0.38  0.16 / 0.42  0.00 / 0.00  0.00 / 0.00
40          0.00 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00
==========  ===========  ===========  ===========  ===========  ===========  ===========

The small pulse ahead of a large one (1:4 first) stays at 1.51 / 1.79 at 6
samples, since its fault is the position, not the correction. The large pulse
after it gets worse at 6 samples (0.60 / 0.63 before, 0.99 / 1.08 after). The
second pulse gets worse wherever a spurious third record follows it, because
subtracting that record takes away the residual that would have corrected it.
Four pulses gain nothing, as the following table shows.

==========  ===========  ===========  ===========  ===========  ===========  ===========
Separation  1:1:1:1      1:1:1:1      1:4:1:4      1:4:1:4      4:1:4:1      4:1:4:1
            before       after        before       after        before       after
==========  ===========  ===========  ===========  ===========  ===========  ===========
6           0.40 / 1.37  0.54 / 1.50  0.71 / 1.83  0.70 / 1.83  0.46 / 1.38  0.53 / 1.38
8           0.20 / 0.42  0.28 / 0.76  0.38 / 0.92  0.36 / 0.83  0.28 / 1.02  0.30 / 1.02
10          0.10 / 0.38  0.09 / 0.38  0.18 / 0.49  0.14 / 0.49  0.11 / 0.38  0.11 / 0.38
12          0.07 / 0.38  0.07 / 0.38  0.06 / 0.38  0.06 / 0.38  0.07 / 0.38  0.07 / 0.38
16          0.05 / 0.38  0.05 / 0.38  0.05 / 0.38  0.05 / 0.38  0.05 / 0.38  0.05 / 0.38
20 to 30    0.05 / 0.38  0.08 / 0.42  0.05 / 0.38  0.08 / 0.42  0.05 / 0.38  0.05 / 0.38
40          0.00 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00  0.00 / 0.00
==========  ===========  ===========  ===========  ===========  ===========  ===========

The peak search takes the largest residual first, not the nearest pulse, so
the next subtraction often removes a pulse that is not the neighbour.

4 Fit in the RTL
================

The re-correction keeps the iteration at ``WINDOW + 9`` cycles and one
template read per cycle, because the slope of the previous pulse comes from a
store and not from the template SRAM. The RTL change would be:

* a slope store of ``WINDOW`` 16-bit words, shifted on the stream's valid
  cycles, which presents the previous pulse's slope beside ``updated`` at the
  same window index
* a second multiply and 40-bit sum of ``updated`` against that slope,
  pipelined like the first
* the previous pulse's descriptor held for one more iteration, and one
  waiting coefficient and descriptor, so that the two divisions due at a
  window's end run one after the other (about 27 cycles each)

This adds about 1,000 registers (768 in the store) to the group's 5,416. At
63.5 um2 for the kit's scan flop and about 10,000 um2 for the multiplier and
adders, the estimate is 70,000 um2, which would take the frozen group from
52.8 % to about 56.7 %, outside the band of 52.5 to 53.5 %. Together with the
mixed result above, the correction is not taken, and case 2 of the second
review stays open.

5 Other findings
================

A pulse found as pile-up takes phase 0, whose template stands 7/16 sample
before the peak sample, so a true peak more than 1/16 sample after that sample
needs more than the clamp of half a sample. That gives the error of 0.10 /
0.38 sample of every second pulse from 10 to 30 samples, and most spurious
records. A trial with phase 4 for pile-up pulses, on a copy of the model that
is not kept, brought those cells to 0.00 / 0.01 and 1:1:1:1 at 12 samples to
0.01 / 0.02. The phase is a constant in the fitter and the specification,
and this is a separate case for review.

At 12 samples the fourth of four pulses of 1:1:1:1 and 4:1:4:1 is missed in
all eight phases. Its peak lies past the window's last candidate, and no
trigger is queued for it. For 1:1:1:1 the sum of the neighbours stays above
``THRESH`` between the third and fourth pulses, so the CFD does not arm again.
The cause for 4:1:4:1 was not traced.

With the peaks at whole eighths of a sample (a first trial of the bench), a pulse
whose peak lies exactly midway between two samples was fitted 0.44 sample
early, with a spurious second record, because the two equal samples tie the
CFD's peak search and the correction is clamped. The bench now places its
peaks midway between template phases.

6 Not checked
=============

The re-correction was modelled only. No RTL was written and nothing was
synthesized, so its area is an estimate from the kit's cell areas. The bench
runs one pulse shape, without noise, on one channel, and in the simulator
only (not in Verilator). The phase-4 trial is not part of the bench.
