=======================================
r04: make eco, release 1.1 end to end
=======================================

Run r04-eco is ``make eco`` from a fresh clone of commit 9c74a4b, with
``build/`` linked to an empty folder and ``THREADS=8``, from 11:52 to
14:03 (2 h 11 min). The clone stood beside the locked limits, so the lock
check ran at both levels. The target rebuilt release 1.0 to its final
databases, applied the patches of ``eco/`` to a copy of the sources, ran the
ECO stage on the released group, wrote the GDS, views and hand-off folder of
release 1.1, ran the sign-off command on the ECO configuration of each level,
then the project's checks on the ECO's databases. The target ended with
``eco: FAIL in eco-signoff-strip``, because the strip's verdict is SIGNOFF
OPEN, and so stopped before the pile-up measurement on the patched copy,
which was then run alone in the same clone (``make pileup-bias-eco``,
PASS). The target now runs that measurement first. An earlier start of the
same target, on commit 2af69b1, was cut off when its machine stopped during
the strip's sign-off, and its figures are not used here.

The release rebuild gave the layouts of run r03 (``final.def`` checksums
12f67343 for the group and 76a6b576 for the strip, equal to r03's), so
``make signoff`` still builds release 1.0. The layout steps of the release
took seconds each in this run (the group from floorplan to final database in
under two minutes, 11:52 to 11:54), where run r03 spent most of its two hours
in them, so most of this run's time went to sign-off. The ECO's database
equals that of the last trial of run f01-eco (``final.def`` b5fde062).

1 ECO stage
===========

The cone search and the stage printed the following lines.

.. code-block:: text

   eco_cones: 149 changed sinks, 10 new registers, 453 new gates, 309 nets reused, 119 pins reconnected
   eco: new flops by chain: 0 8 1 2
   eco: 1174 nets to route again
   eco: 1238 nets of the ECO may be repaired, 23882 released nets are held
   eco: changed 34 cells on 59 nets, 96 misses before
   eco: 0 misses after
   eco_changes: 503 cells added, 277 removed, 0 resized, 0 moved, 1556 nets rerouted

The 96 misses before the repair were fanout breaks of 48 nets, counted in
each mode, which the repair buffered. The sign-off command counts 1,830
rerouted nets, since it also counts the nets whose wires the router moved
beside the changed ones. Every figure stands within its goal.

=====================  =========  ======
Figure                 Run r04    Goal
=====================  =========  ======
``cells_added``        503        600
``cells_removed``      277        350
``cells_resized``      0          -
``cells_moved``        0          20
``nets_rerouted``      1,830      2,000
=====================  =========  ======

2 Sign-off of each level
========================

The group passed every check of its ECO configuration. The strip passed
every check but ``frozen`` and ``record``, both on the pending list, so its
verdict is SIGNOFF OPEN:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 108 s
           note: placement: frozen.except allows 277 changes
           note: clock_tree: frozen.except allows 17 changes
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS group_eco: 31 passed; not applicable: rebuilt, levels, faults

   OPEN  frozen       0 of 1 items passed, 184 s
           error run: frozen.start is the final layout itself
   PASS  mutants      2 of 2 items passed, 1456 s
   PASS  drc          3 of 3 items passed, 3822 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN strip_eco (not signed off): 30 passed; open: frozen, record; not applicable: rebuilt, faults

The strip's ``frozen`` row is a fault of the command: it refuses a start
equal to the final layout, and the ECO leaves the strip's database exactly as
released (``equiv`` and ``placement`` pass on it, and its ``final.def``
checksum equals r03's). A start given as the release's ``.odb`` instead was
refused too, because the command's reader is older than the database's
schema. The ``record`` row was open because this was the first run of the
configuration. Its figures were then recorded by a second whole run on the
same layout, run r04-record (``signoff run signoff/strip_eco.toml --record``
from the main checkout at commit 9c74a4b, six threads, 13:41 to 15:00). All
30 other checks passed again with the same figures, and the record check
wrote 29 figures to ``runs/signoff.csv``. Its only failure was the pending
row of the record itself, which nothing failed under any more, so the row
was removed:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row strip_eco:record: remove the row
           note: 29 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL strip_eco (not signed off): 30 passed; failed: record; open: frozen; not applicable: rebuilt, faults

3 Before and after
==================

The figures of release 1.0 (run r03-signoff) and release 1.1 (this run) are
given in the following table.

=================================  ==================  ==================  ==================  ==================
Figure                             Group, r03          Group, r04          Strip, r03          Strip, r04
=================================  ==================  ==================  ==================  ==================
verdict                            PASS                PASS                OPEN (mutants)      OPEN (frozen, record)
setup slack, slow (func / shift)   +0.743 / +3.209 ns  +0.229 / +3.156 ns  +0.305 / +10.141    +0.305 / +10.144
hold slack, worst corner and mode  +0.018 ns           +0.020 ns           +0.106 ns           +0.106 ns
static IR drop                     0.13 %              0.13 %              0.63 %              0.63 %
utilization                        52.81 %             52.98 %             73.72 %             73.72 %
hold buffers, share of cell area   567, 1.26 %         567, 1.25 %         477, 1.56 %         477, 1.56 %
power, workload                    31.9 mW             32.1 mW             142.8 mW            143.5 mW
DRC, LVS, router violations        0, clean, 0         0, clean, 0         0, clean, 0         0, clean, 0
placed cells                       25,931              26,157              20,836              20,836
cell area                          568,582 um2         571,580 um2         422,512 um2         422,512 um2
mutants, all / control             27 of 30, 17 of 20  27 of 30, 17 of 20  25 of 30, 19 of 20  26 of 30, 19 of 20
coverage, lines / branches         98.7 / 97.7 %       98.7 / 97.7 %       98.9 / 98.1 %       98.9 / 98.2 %
=================================  ==================  ==================  ==================  ==================

The strip's power rose by four times the group's 0.2 mW, since the strip
counts each group with the power of the group's own run. The strip's
mutants of release 1.1 are drawn from its own RTL and judged with its own
bench, so the two draws differ, and 1.1's reaches 26 of 30. The mutant row of release
1.0 (``strip:mutants``, 25 of 30) is left as it is, because no run of the
release configuration was made.

The group's setup slack fell from +0.743 to +0.229 ns. Its worst path now
runs in the sample domain from the arbiter's channel register to the trigger
FIFO's write pointer (``u_arbiter.channel[1]`` to ``u_fifo.wr_gray[1]``),
through the queuing rule that the patch extends with the tie flag, where
release 1.0's worst path ran from the result order's bank register to the
link record. A sign-off timing run on the release's group in the same build
(``signoff run signoff/group.toml --only parasitics,slack``) read +0.743 ns
as in r03.

4 Project checks
================

Every project check passed on the ECO's databases, read from the sign-off
runs' netlists and extractions:

.. code-block:: text

   handoff_timing: PASS, 8 of 8 level, mode and corner pairs, every difference 0.000 ns
   cases: 1 of 1 caught                                 (test-handoff-check)
   scan_flush: chain scan_in[0] to scan_out[0], 2611 flops, 0 of 256 bits wrong   (group)
   scan_flush: chain scan_in[1] to scan_out[1], 2859 flops, 0 of 256 bits wrong   (group)
   scan_flush: chain scan_in[8] to scan_out[8], 3471 flops, 0 of 256 bits wrong   (strip, 10 chains)
   fourstate: PASS                                      (group and strip)
   flat_timing: func  slow    setup WNS   0.229 ns
   flat_timing: func  fast    hold  WNS   0.036 ns
   flat_timing: shift fast    hold  WNS   0.036 ns
   clock_tree: func  slow    core_clk    14949 sinks  4.580 to 4.999 ns  mean 4.799  skew 0.419
   clock_tree: shift slow    scan_clk    25744 sinks  4.594 to 5.066 ns  mean 4.766  skew 0.473
   utilization: PASS group 52.98 %
   hold_buffers: group shift fast     567 buffers    7171 um2   1.25 % of 571580 um2  worst hold 0.036 ns
   cases: 5 of 5 caught                                 (test-signoff-checks)

The strip's chains through the groups gained the group's new flops (2,613
and 2,861 flops on the chains of each group, two more than the group's own
because of the strip's head and tail registers). The flat check's worst
setup path is the group's own (the trigger FIFO's write pointer in each
group's sample domain), and its worst hold paths are the sample capture
inputs at slow (0.053 ns) and the ring SRAMs' write data at fast. The
clock trees kept every ``core_clk``, ``rdo_clk`` and ``cfg_clk`` sink inside
4.5 to 5.1 ns at the slow corner, with the 8 new flops of the group's sample
domain (2,614 sinks a group, 1.259 to 1.554 ns) and the 2 of its core domain.

The hold buffers by crossing (``scripts/hold_table.py`` on the reports of
this run) equal release 1.0's in count and area in every crossing, mode and
corner. The worst slack of a crossing moved by at most 0.033 ns, for the
scan chain within one tree, whose chains took the new flops (0.344 to 0.311
ns at slow). The smallest is the ring SRAMs' write port at fast, 0.036 ns
(0.041 ns in r03).

The pile-up measurement on the patched copy (``make pileup-bias-eco``) gave
the tables of the specification, section 4.6, for release 1.1, with the
1:1:1:1 trains at 12 samples at 0 missed and 1 spurious and the 4:1:4:1
trains at 8 missed and 2 spurious.

5 Not checked
=============

The make target stopped after the strip's sign-off as described above, so
the pile-up measurement ran as its own command afterwards. The release 1.0
configurations were not judged again in this run. The flat checks read the
group four times from its own extraction, so no coupling across the group's
edge is seen, as in release 1.0.
