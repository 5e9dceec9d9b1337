==============================
Brambling-CFD release 1.0
==============================

1 Release
=========

Release 1.0 of Brambling-CFD is the last commit that changes these notes in the
repository. It hands the strip (``brambling_strip``) and the group partition
(``brambling_group``) to chip integration with the files of section 4 and the
integration notes. The RTL was frozen before the layout closure, and the
outlines are those of the specification, section 7.

The closing sign-off run is r03, one ``make signoff`` from a clean checkout
of commit 4875782 with eight threads (2 h 6 min). It rebuilt both levels from
synthesis to GDS with the ECO stage, wrote the hand-off views, ran the
sign-off command on both levels and then the project's checks. The group
passed sign-off and every project check passed. The strip did not pass,
because its mutant score misses its bar (section 3), so the design is not
signed off. The hand-off is built from the databases of run r03.

2 Sign-off results
==================

The results of run r03 are given in the following table.

=========================================  ======================  ======================
Figure                                     Group                   Strip
=========================================  ======================  ======================
sign-off verdict                           SIGNOFF PASS            SIGNOFF OPEN (mutants)
setup slack, slow, ``func`` / ``shift``    +0.743 / +3.209 ns      +0.305 / +10.141 ns
hold slack, worst corner and mode          +0.018 ns               +0.106 ns
static IR drop (1.5 % a level)             0.13 %                  0.63 %
DRC, LVS, router violations                0, clean, 0             0, clean, 0
utilization                                52.81 %                 73.72 %
synthesized cells                          20,037                  13,706
coverage, lines / branches                 98.7 / 97.7 %           98.9 / 98.1 %
mutants, all / control                     27 of 30, 17 of 20      25 of 30, 19 of 20
power in the workload                      31.9 mW                 142.8 mW
=========================================  ======================  ======================

The project's checks of run r03 all passed. The scan flush found no wrong
bit in the group's two chains and the strip's ten, the four-state run no
unknown control output, flat timing passed in both modes at every corner
(setup +0.305 ns at slow, hold +0.041 ns at fast), the clock trees kept
every sink inside 4.5 to 5.1 ns at the slow corner in both modes (``core_clk``
4.580 to 4.999 ns, ``scan_clk`` in ``shift`` 4.593 to 5.058 ns, skew 0.465
ns), the group's utilization is 52.81 %, hold buffers take 1.26 % of the
group's cell area and 1.56 % of the strip's, and the hand-off folder timed
within 1 ps of sign-off in all eight pairs of level, mode and corner.

3 Open items
============

The items that stay open at this release are given in the following table,
with their figures and causes.

==================  ==========================================  ===============================================
Item                Figure                                      Cause
==================  ==========================================  ===============================================
``strip:mutants``   25 of 30 in the all-modules draw, 26        three lost resets whose input their own reset
                    needed (r03-signoff, m01-attempts)          clears while the clock runs, one redundant
                                                                ``reader_down``, one counter bit 25 that needs
                                                                0.29 s of simulated time
pile-up error       up to 0.64 sample for two equal pulses 6    each pulse corrected from a residual that
                    samples apart (p01-bias)                    still holds the later pulses
fitter cases        fourth of four pulses 12 samples apart      found by the pile-up measurement, need an RTL
                    lost, phase of pile-up pulses, midway       change (design review, section 3)
                    peaks
==================  ==========================================  ===============================================

The first row stands in the sign-off pending list, and the others in the
design review. The clock-tree miss of run r01 (``core_clk`` sinks to
5.149 ns, ``scan_clk`` sinks to 5.435 ns) was closed by matching the strip's
clock delay chains again on the routed layout (run c04-clocks,
specification section 8.6).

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

The commits after 4875782 changed only documents and run records: the
specification's section 8.6, the integration notes, these notes, the README,
the routed strip's picture and the records of runs r03 and c04. No RTL,
constraint, flow script or sign-off configuration changed, so
``make signoff`` at the release commit rebuilds the layouts of run r03. The
runs behind this release are given in the following table.

==================  ==========================================================  =============================
Run                 What ran                                                    Result
==================  ==========================================================  =============================
r03-signoff         ``make signoff`` from a clean checkout of 4875782           group PASS, strip OPEN
c04-clocks          strip clock matching on the layouts of r01                  clock-tree PASS at slow
c04-ci              ``make ci`` from a clean clone of 40e92e5                   7 of 7, 11 min
==================  ==========================================================  =============================
