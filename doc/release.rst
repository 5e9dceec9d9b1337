==============================
Brambling-CFD release 1.0
==============================

1 Release
=========

Release 1.0 of Brambling-CFD is the commit that adds these notes to the
repository. It hands the strip (``brambling_strip``) and the group partition
(``brambling_group``) to chip integration with the files of section 4 and the
integration notes. The RTL was frozen before the layout closure, and the
outlines are those of the specification, section 7.

The closing sign-off run is r01, one ``make signoff`` from a clean checkout of
commit 5a095b5 with eight threads. It rebuilt both levels from synthesis to
GDS with the ECO stage, wrote the hand-off views, ran the sign-off command on
both levels and then the project's checks. The group passed sign-off. The
strip did not, because its mutant score misses its bar, and the project's
clock-tree check missed its window at the slow corner (section 3), so the
design is not signed off. The hand-off is built from the databases of
run r01.

2 Sign-off results
==================

The results of run r01 are given in the following table. The strip's
verdict is that of run r02, which repeated its sign-off on the same
databases with renewed record figures (section 5).

=========================================  ======================  ======================
Figure                                     Group                   Strip
=========================================  ======================  ======================
sign-off verdict                           SIGNOFF PASS            SIGNOFF OPEN (mutants)
setup slack, slow, ``func`` / ``shift``    +0.743 / +3.209 ns      +0.287 / +10.227 ns
hold slack, worst corner and mode          +0.018 ns               +0.065 ns
static IR drop (1.5 % a level)             0.13 %                  0.63 %
DRC, LVS, router violations                0, clean, 0             0, clean, 0
utilization                                52.81 %                 73.72 %
synthesized cells                          20,037                  13,706
coverage, lines / branches                 98.7 / 97.7 %           98.9 / 98.1 %
mutants, all / control                     27 of 30, 17 of 20      25 of 30, 19 of 20
power in the workload                      31.9 mW                 142.8 mW
=========================================  ======================  ======================

The project's checks of run r01 passed but one. The scan flush found no
wrong bit in the group's two chains and the strip's ten, the four-state run
no unknown control output, flat timing passed in both modes at every corner
(setup +0.287 ns at slow, hold +0.041 ns at fast), the group's utilization is
52.81 %, and hold buffers take 1.26 % of the group's cell area and 1.58 % of
the strip's (run h01-hold, both modes). The clock-tree check failed at the
slow corner in both modes.

3 Open items
============

The items that stay open at this release are given in the following table,
with their figures and causes.

==================  ==========================================  ===============================================
Item                Figure                                      Cause
==================  ==========================================  ===============================================
``strip:mutants``   25 of 30 in the all-modules draw, 26        three lost resets whose input their own reset
                    needed (r01-signoff, m01-attempts)          clears while the clock runs, one redundant
                                                                ``reader_down``, one counter bit 25 that needs
                                                                0.29 s of simulated time
``clock-tree``      slow corner: ``core_clk`` sinks to          trees and the delay cells at the groups' pins
                    5.149 ns (window 4.5 to 5.1), ``scan_clk``  matched on the layout tool's extraction, which
                    in ``shift`` to 5.435 ns, skew 0.619 ns     reads the arrivals about 0.2 ns early
pile-up error       up to 0.64 sample for two equal pulses 6    each pulse corrected from a residual that
                    samples apart (p01-bias)                    still holds the later pulses
fitter cases        fourth of four pulses 12 samples apart      found by the pile-up measurement, need an RTL
                    lost, phase of pile-up pulses, midway       change (design review, section 3)
                    peaks
==================  ==========================================  ===============================================

The first two rows stand in the sign-off pending list, and the others in the
design review.

4 Hand-off contents
===================

``make handoff`` writes one folder per level with the files given in the
following table, and a manifest (``manifest.tsv``) that lists each file with
its level, corner, mode, source database, commit and checksum.

=====================  ==========================================  ===================================
Content                Strip                                       Group
=====================  ==========================================  ===================================
layout                 ``brambling_strip.gds``, groups included    ``brambling_group.gds``
abstract               ``brambling_strip.lef``, no layer free      ``brambling_group.lef``, TopMetal2
                                                                   free
timing views           slow, typical and fast, both modes' arcs    slow, typical and fast, both
                                                                   modes' arcs
routed netlist         ``brambling_strip.v``                       ``brambling_group.v``
parasitics             slow, typical and fast                      slow, typical and fast
constraints            ``func`` and ``shift``, standing alone      ``func`` and ``shift``, standing
                                                                   alone
=====================  ==========================================  ===================================

5 Changes after the sign-off run
================================

The commits after 5a095b5 changed no RTL and no layout script, so
``make signoff`` at the release commit rebuilds the layouts of run r01. They
added the pile-up measurement, the new reset tests of the testbench, the
hand-off constraints, the strip's views with both modes' arcs, the manifest,
the hold-buffer check of both modes and the documents. Their checks ran on
the layouts of 5a095b5 as given in the following table. No whole
``make signoff`` ran at the release commit itself, and that run is the next
step.

==================  ==========================================================  =============================
Run                 What ran                                                    Result
==================  ==========================================================  =============================
b03-gatesim         testbench of both levels on RTL and on both netlists        PASS at both levels
m01-attempts        strip mutants with the new reset tests                      25 of 30, unchanged
h01-hold            hold-buffer check in both modes at three corners            PASS, 1.26 % and 1.58 %
r01-handoff         hand-off timing against sign-off, and its bad input         PASS, 8 of 8, case caught
r02-signoff         strip sign-off with renewed record figures                  SIGNOFF OPEN (mutants)
landing checks      ``make ci`` from a clean clone                              7 of 7, 11 min (7181ef8)
==================  ==========================================================  =============================
