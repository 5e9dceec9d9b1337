==========================================
r06: make g125, release 1.2 end to end
==========================================

Run r06-g125 is ``make g125`` from a fresh clone of commit 6420302, with
``build/`` linked to an empty folder and ``THREADS=8``. The clone stood
beside the locked limits, so the lock check ran at both levels. The target
took three invocations in the same clone, all at that commit:

1. From 17:17 it rebuilt releases 1.0 and 1.1, the grade's patched copy,
   release 1.1's frames, both levels of the grade to GDS and views and the
   hand-off folder, in 30 minutes. The group's sign-off then refused its
   output folder, which a killed run of an earlier clone at the same path
   had left behind (``holds files that signoff did not write``). The
   invocation was stopped and the folder removed.
2. From 17:52 make found every stage fresh and ran the group's sign-off.
   It passed every check but ``record``, since ``runs/signoff.csv`` had no
   figures of the new configurations yet. Runs r06-record then recorded
   them on the same layouts (``signoff run --record --only`` with the bench,
   size, layout, timing, constraint, power and goal checks), and the
   invocation was stopped.
3. From 18:27 the sign-off of both levels and the project's checks ran to
   the end.

1 Databases
===========

Releases 1.0 and 1.1 were rebuilt equal to runs r03, r04 and r05, so the
grade's settings, frames and make targets leave both releases as they
were. The checksums of ``final.def`` are given in the following table.

=============================  ===========  ==========
Database                       r06-g125     Equal
=============================  ===========  ==========
release 1.0, group             12f67343     yes
release 1.0, strip             76a6b576     yes
release 1.1, group (ECO)       b5fde062     yes
release 1.1, strip (copy)      76a6b576     yes
release 1.2, group             68dcc23c     new
release 1.2, strip             4d387fc2     new
=============================  ===========  ==========

The grade's layouts came out of the flow with +0.351 ns (group, 52.6 %,
25,866 cells) and +0.607 ns (strip, 20,786 cells) at the slow corner before
extraction.

2 Sign-off
==========

Both levels of the grade passed, with the locked limits of the grade and a
frozen table against release 1.1's layout of each level:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 80 s
   PASS  slack        39 of 39 items passed
   figures: ... power_mw=30.363 period_ns=8 setup_slack_ns=0.43103 hold_slack_ns=0.05198 ...
   SIGNOFF PASS group_125: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 122 s
   PASS  mutants      2 of 2 items passed, 1391 s
   PASS  drc          3 of 3 items passed, 4023 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS strip_125: 32 passed; not applicable: rebuilt, faults

The group's worst setup path is the ring's read data into the registers at
the macro pins (+0.431 ns), its worst hold the ring's write address at the
fast corner (+0.052 ns). The strip met setup with +0.602 ns in ``func`` and
hold with +0.081 ns. The mutant draws reached 27 of 30 and 17 of 20 at the
group and 26 of 30 and 19 of 20 at the strip, with the same five strip
survivors as release 1.1, which were read in run m02.

3 Project checks
================

The project's checks ran on the sign-off runs' files with ``GRADE=125``.
Every one passed but the hand-off case, whose ``sed`` line named the
literal budget that the hand-off SDC now writes as ``group_output_delay``
(mended in commit 048b525, see run r05-eco):

.. code-block:: text

   handoff_timing: PASS group func slow within 0.005 ns     (8 of 8 pairs)
   scan_flush: chain scan_in[8] to scan_out[8], 3471 flops, 0 of 256 bits wrong
   fourstate: PASS                                           (group and strip)
   flat_timing: func  slow    setup WNS   0.431 ns  TNS     0.000 ns
   flat_timing: func  fast    hold  WNS   0.052 ns  TNS     0.000 ns
   clock_tree: func  slow    core_clk    14949 sinks  4.621 to 4.924 ns  mean 4.809  skew 0.304
   clock_tree: shift slow    scan_clk    25744 sinks  4.565 to 4.999 ns  mean 4.709  skew 0.434
   utilization: PASS group 52.58 %
   hold_buffers: strip func  fast     472 buffers    6731 um2   1.60 % of 421975 um2  worst hold 0.081 ns
   cases: 5 of 5 caught                                      (test-signoff-checks)
   case handoff_budget_removed: MISSED, the check passed

The run ended at 20:20 with ``g125: FAIL in test-handoff-check`` and no
other failure. The clone was then brought to commit d0c459b, which carries
the mended case, and the case was run again on the grade's hand-off folder
(``case handoff_budget_removed: caught``, run r06-fix).

4 Against release 1.1
=====================

The figures of both levels against release 1.1 (run r05-eco) are in
``runs/r06_compare.rst``, written by ``scripts/release_compare.py`` from the
two runs' sign-off folders and checks. Its main rows are given in the
following table.

====================================  ========================  ==================================
Figure                                Group, 1.1 / 1.2          Strip, 1.1 / 1.2
====================================  ========================  ==================================
setup, slow, ``core_clk``             +0.743 / +0.431 ns        +0.305 / +0.602 ns
setup, slow, ``smp_clk``              +0.229 / +0.431 ns
setup, slow, ``rdo_clk``                                        +5.443 / +4.037 ns
hold, fast, ``core_clk``              +0.099 / +0.093 ns        +0.106 / +0.119 ns
hold, fast, ``rdo_clk``                                         +0.109 / +0.126 ns
hold, fast, SRAM and gate pins        +0.036 / +0.052 ns        +0.115 / +0.081 ns
TNS, both modes                       0 / 0                     0 / 0
cells                                 26,157 / 25,866           20,836 / 20,786
cell area                             571,580 / 564,413 um2     422,512 / 421,975 um2
utilization                           52.98 / 52.58 %           73.72 / 73.71 %
hold buffers, largest share           1.25 / 1.27 %             1.56 / 1.60 %
``core_clk`` insertion, slow          both levels               4.580 to 4.999 / 4.621 to 4.924 ns
``core_clk`` skew, slow               both levels               0.419 / 0.304 ns
``scan_clk`` in ``shift``, slow       both levels               4.594 to 5.066 / 4.565 to 4.999 ns
power in the workload                 32.1 / 30.4 mW            143.5 / 137.4 mW
DRC, LVS                              0, clean / 0, clean       0, clean / 0, clean
====================================  ========================  ==================================

The grade's faster clock took 0.3 ns from the group's ``core_clk`` paths but
left more slack than release 1.1's first pass at 8.000 ns (run b125), since
the layout was built for it. Its clock trees came out shorter and better
balanced, which also lowered the clock power.
