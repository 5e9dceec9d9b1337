==========================================
r03: make signoff with the clock matching
==========================================

Run r03 is ``make signoff`` from a fresh clone of commit 4875782, which adds
the matching of the strip's clock delay chains on the routed layout (run
c04-clocks). It ran with ``build/`` linked to an empty folder and
``THREADS=8``, from 02:06 to 04:12 (2 h 6 min). The clone stood beside the
locked limits, so the lock check ran at both levels. The group's layout
equals that of r01 (equal checksums of ``final.def``), and the strip's equals
that of trial c04-clocks. The run ended with ``signoff: FAIL in
signoff-strip``, because the strip's verdict is SIGNOFF OPEN.

1 Sign-off of each level
========================

The group passed every check. The strip's sign-off ran from 02:31 to 03:41,
most of it in DRC (4,236 s):

.. code-block:: text

   SIGNOFF PASS group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 1294 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN strip (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The sign-off figures are given in the following table, with those of r01.

=================================  ==================  ==================  ==================
Figure                             Group, r01 and r03  Strip, r01          Strip, r03
=================================  ==================  ==================  ==================
verdict                            PASS                FAIL (record)       OPEN (mutants)
setup slack, slow (func / shift)   +0.743 / +3.209 ns  +0.287 / +10.227    +0.305 / +10.141
hold slack, worst corner and mode  +0.018 ns           +0.065 ns           +0.106 ns
static IR drop                     0.13 %              0.63 %              0.63 %
DRC, LVS, router violations        0, clean, 0         0, clean, 0         0, clean, 0
placed cells                       25,931              20,851              20,836
cell area                          568,582 um2         422,648 um2         422,512 um2
utilization                        52.81 %             73.72 %             73.72 %
mutants, all / control             27 of 30, 17 of 20  25 of 30, 19 of 20  25 of 30, 19 of 20
power, workload                    31.9 mW             142.8 mW            142.8 mW
=================================  ==================  ==================  ==================

2 Project checks
================

Every project check passed. They read the sign-off runs' netlists and
extractions.

.. code-block:: text

   scan_flush: chain scan_in[8] to scan_out[8], 3471 flops, 0 of 256 bits wrong
   fourstate: PASS                                  (group and strip)
   flat_timing: func  slow    setup WNS   0.305 ns
   flat_timing: func  fast    hold  WNS   0.041 ns
   flat_timing: shift fast    hold  WNS   0.041 ns
   clock_tree: func  slow    core_clk    14941 sinks  4.580 to 4.999 ns  mean 4.799  skew 0.419
   clock_tree: shift slow    scan_clk    25704 sinks  4.593 to 5.058 ns  mean 4.763  skew 0.465
   utilization: PASS group 52.81 %
   hold_buffers: strip func  fast     477 buffers    6595 um2   1.56 % of 422512 um2  worst hold 0.106 ns
   handoff_timing: PASS strip shift slow within 0.005 ns   (8 of 8 pairs, each within 1 ps)
   cases: 5 of 5 caught                              (and 1 of 1 for the hand-off check)

The clock-tree check passed in both modes at the slow, typical and fast
corners. The strip's ECO stage changed 135 cells, 13 of them delay cells of
the clock chains that took other masters, against 136 cells in r01. The hold-buffer tables of the
integration notes, section 8, were generated from this run's reports.

3 Open
======

The strip's mutant score stays at 25 of 30 (26 needed), with the same five
survivors as in r01 (pending row ``strip:mutants``), so the design is not
signed off. The mutants were not changed by this run's layout changes, since
the check runs on the RTL.
