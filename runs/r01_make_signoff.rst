=======================================
r01: make signoff from a clean checkout
=======================================

Run r01 is the first ``make signoff`` of the project as one command. It ran
from a fresh clone of commit 5a095b5 with ``build/`` linked to an empty
folder and ``THREADS=8``, from 21:07 to 23:15 (2 h 8 min). It synthesized
and laid out both levels to GDS with the ECO stage, wrote the views and the
hand-off folder, ran the sign-off command on the group and the strip and
then the project's checks. The layouts equal those of the build that run
e01-eco recorded (equal checksums of ``final.def``). The run ended with
``signoff: FAIL in signoff-strip clock-tree``.

1 Sign-off of each level
========================

The group passed every check (SIGNOFF PASS, 29 checks) in 16 minutes. The
strip ran for 80 minutes, most of it in DRC, and ended with SIGNOFF FAIL:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1447 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
   PASS  drc          3 of 3 items passed, 4801 s
   FAIL  record       18 of 20 items passed, 0 s
           fail excepted_endpoints: 4416, recorded as 4418 (within 0.02)
           fail setup_slack_ns: 0.28725, recorded as 0.48609 (within 0.174)
   SIGNOFF FAIL strip (not signed off): 28 passed; failed: record; open: mutants

The mutant score is the open row of the pending list (run m01-attempts). The
record check compares the run's main figures with ``runs/signoff.csv``,
which still held those of s15-signoff. The ECO stage changed five cells of
the group, the group's views moved the strip's placement, and the strip's
setup slack came out at +0.287 ns against +0.486 ns in s15. The figures were
not recorded again after that change, so the check failed. Run r02 repeated
the strip's sign-off on the same databases with ``--record`` at commit
041702f and ended with SIGNOFF OPEN (28 passed, mutants open), with DRC
again clean after 79 minutes. Neither level
could compare its limits with the locked copies, because the clone has no
locked folder beside it (``lock`` not applicable). ``signoff lock`` in the
project's own checkout passed, and the landing checks run it.

The sign-off figures of both levels are given in the following table.

=================================  ==================  ==============================
Figure                             Group               Strip
=================================  ==================  ==============================
verdict                            PASS                FAIL (record), mutants open
setup slack, slow (func / shift)   +0.743 / +3.209 ns  +0.287 / +10.227 ns
hold slack, worst corner and mode  +0.018 ns           +0.065 ns
static IR drop                     0.13 %              0.63 %
DRC, LVS, router violations        0, clean, 0         0, clean, 0
synthesized cells                  20,037              13,706 (90,751 at both levels)
placed cells                       25,931              20,851
cell area                          568,582 um2         422,648 um2
utilization                        52.81 %             73.72 %
coverage, lines / branches         98.7 / 97.7 %       98.9 / 98.1 %
mutants, all / control             27 of 30, 17 of 20  25 of 30, 19 of 20
power, workload                    31.9 mW             142.8 mW
=================================  ==================  ==============================

2 Project checks
================

The project's checks read the sign-off runs' netlists and extractions.

.. code-block:: text

   scan_flush: chain scan_in[8] to scan_out[8], 3471 flops, 0 of 256 bits wrong
   fourstate: PASS                                  (group and strip)
   flat_timing: func  slow    setup WNS   0.287 ns
   flat_timing: func  fast    hold  WNS   0.041 ns
   flat_timing: shift fast    hold  WNS   0.041 ns
   clock_tree: func  slow    core_clk    14941 sinks  4.685 to 5.149 ns  mean 4.935  skew 0.464
   clock_tree: shift slow    scan_clk    25704 sinks  4.816 to 5.435 ns  mean 5.062  skew 0.619
   utilization: PASS group 52.81 %
   hold_buffers: strip fast     491 buffers    6675 um2   1.58 % of 422648 um2  worst hold 0.088 ns
   cases: 4 of 4 caught

The scan flush shifted 256 bits through each of the group's two chains and
the strip's ten with no wrong bit, the four-state run found no unknown
control output at either level, flat timing passed in both modes at the
three corners, utilization and hold buffers passed, and each check caught
its bad input. The clock-tree check failed at the slow corner in both
modes, and passed at typical and fast.

3 Clock trees at the slow corner
================================

On the sign-off extractions the ``core_clk`` sinks reach 5.149 ns, over the
window of 4.5 to 5.1 ns, and in ``shift`` the ``scan_clk`` sinks reach
5.435 ns with a skew of 0.619 ns. The late sinks are in the groups, whose
``core_clk`` port registers have mean arrivals of 5.027, 5.048, 4.898 and
4.828 ns (groups 0 to 3). The same layouts timed with the layout tool's
extraction (run c02-clocks) put the ``core_clk`` sinks at 4.573 to
4.899 ns, 0.19 ns earlier at the mean, and the ``scan_clk`` sinks at 4.566
to 4.993 ns. The strip's trees and the delay cells at the groups' clock pins
are matched at the tree stage against estimated wires, and in s15 the same
matching happened to land inside the window (4.534 to 4.983 ns). The fix is
to match the groups' clock pins again after routing, on the extraction scaled
to the sign-off corners, and to centre the targets in the window, which
reruns the strip's layout and sign-off. In ``shift`` the groups' port
registers have means of 5.019, 4.967, 5.114 and 5.181 ns (groups 0 to 3),
so the ``scan_clk`` trunk to the east groups must also be faster, or the
other groups delayed to them, to bring the skew under 0.6 ns. The miss stands in the pending list.
