=================================================================
r09: releases 1.0 to 1.2 signed off again, and release 1.3 built
=================================================================

Runs r09-signoff, r09-eco and r09-g125 sign off releases 1.0, 1.1 and 1.2
again after run x03, which changed release 1.0's scan clock structure (the
group's own shift matching and a ``scan_clk`` repeater every 800 um) and the
last repair stage of every strip (a net still over a limit once routed is
split by a buffer). Each ran in a clone of its own with ``build/`` linked to
a folder of its own, ``THREADS=8`` and ``SIGNOFF_FLAGS=--record``. Release
1.0's layouts were built once in clone s1 (run x03) from files equal to
those of commit b35de3e and copied to the other clones, whose stages stayed
fresh. The group sign-offs of releases 1.0 and 1.1 started at commit 31f6ba6
with the ECO's frozen exceptions of 3efb343, and the rest ran at b35de3e
(release 1.0) and 62ebe35 (releases 1.1 and 1.2); the commits in between
change only the derived releases' settings and documents. Run r09-lp built
release 1.3's layouts again at b35de3e.

1 Databases
===========

The checksums of ``final.def`` (the first eight hex digits of its MD5) and
the gcell edges over capacity after global routing are given in the
following table.

=============================  ===========  ==========  ===============
Database                       final.def    Overflow    r08
=============================  ===========  ==========  ===============
release 1.0, group             7772cd81     7           cc3a890e
release 1.0, strip             1c290d3a     0           00d10dc6
release 1.1, group (ECO)       490414d9     as 1.0      de3dac42
release 1.1, strip (copy)      1c290d3a     as 1.0      00d10dc6
release 1.2, group             f1f6b73a     4           f1f6b73a
release 1.2, strip             538bf4ae     2           8184660a
release 1.3, group             78ef73b9     0           78ef73b9
release 1.3, strip             72c98f59     0           72c98f59
=============================  ===========  ==========  ===============

Release 1.2's group and release 1.3's group and strip are equal to r08's,
since their settings keep the scan clock structure with which they were
signed off. Release 1.2's strip differs from r08's only in its last repair
stage, which split three nets and then two (run x03). Release 1.3's sign-off
in run r08-lp therefore stands, and it was not run again.

The ECO stage of release 1.1 placed 10 new registers and 7 clock leaf
copies on the rebuilt group and removed 262 released gates, with no released
cell moved (532 cells added, 3 resized). Two released fanout buffers that it
removes had other names, so its frozen exceptions were written again
(``signoff/group_eco_frozen.toml``).

2 Sign-off of the groups
========================

.. code-block:: text

   SIGNOFF PASS group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS group_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS group_125: 30 passed; not applicable: rebuilt, levels, faults, record

The figures are given in the following table, with those of r08 in
brackets.

=========================  ==================  ==================  ==================
Figure                     1.0                 1.1                 1.2
=========================  ==================  ==================  ==================
setup slack, slow          +0.655 (+0.471) ns  +0.050 (+0.177) ns  +0.427 (+0.427) ns
hold slack, worst          +0.021 (+0.035) ns  +0.036 (+0.037) ns  +0.053 (+0.053) ns
power in the workload      32.60 (32.61) mW    32.76 (32.78) mW    30.78 (30.78) mW
static IR drop             0.17 (0.13) %       0.17 (0.14) %       0.03 (0.03) %
utilization, routed        53.17 (53.36) %     53.35 (53.54) %     52.82 (52.82) %
mutants, all and control   27 of 30, 18 of 20  27 of 30, 18 of 20  27 of 30, 18 of 20
=========================  ==================  ==================  ==================

3 Sign-off of the strips
========================

.. code-block:: text

   SIGNOFF OPEN strip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN strip_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
   SIGNOFF FAIL strip_125 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, faults, record

Every strip drew the five survivors of the pending row ``strip:mutants`` in
the all-modules draw (25 of 30, 26 needed):

.. code-block:: text

   rtl/trigger_fifo.sv:72: u_group3.u_fifo.rd_gray_q is never reset
   rtl/cfd_channel.sv:218: u_group1.g_cfd[3].u_channel.record_valid is never reset
   rtl/sync_bit.sv:16: u_group1.u_control.u_halt_sync.stage1 is never reset
   rtl/event_counter.sv:31: bit 25 of 'count + 32'd1' stuck at 0 (DROPPED[1])
   rtl/brambling_group.sv:350: u_group1.u_control.core_up stuck at 1 in '!core_up' (reader_down)

Release 1.2's strip had reached 26 of 30 in run r06-g125, before the repair
of five faults changed the draw. Its row ``strip_125:mutants`` was added
after run r09-g125, which therefore ended SIGNOFF FAIL. Run r09-g125b
signed the strip off once more in the same clone with that row (``make
g125-signoff-strip``, pending list of commit fee9fbf), with every figure as
before:

.. code-block:: text

   SIGNOFF OPEN strip_125 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
 The strips' figures
are given in the following table, with those of r08 in brackets.

=========================  ==================  ==================  ==================
Figure                     1.0                 1.1                 1.2
=========================  ==================  ==================  ==================
setup slack, slow          +0.209 (+0.652) ns  +0.209 (+0.652) ns  +0.170 ns
hold slack, worst          +0.109 (+0.108) ns  +0.109 (+0.108) ns  +0.108 ns
power in the workload      146.27 (146.32) mW  146.91 (146.98) mW  140.39 mW
static IR drop             0.68 (0.67) %       0.68 (0.67) %       0.70 %
DRC violations             0                   0                   0
=========================  ==================  ==================  ==================

The strip's worst setup path in ``func`` is now its own register bridge's
read, from ``u_reg_bridge.access_addr[6]`` (0.28 pF on its output) to
``u_reg_bridge.answer_rdata[8]``, with 7.84 ns of data path and 0.06 ns of
clock skew after the reconvergence credit. The strip was placed afresh with
the new ``scan_clk`` trunk, and in r08 that path was not among the worst.
It meets setup at every corner, and it was not worked through further.

4 Project checks
================

In all three releases every project check passed: the scan flush through
all 12 chains (0 of 256 bits wrong in each), the four-state runs, the SRAM
input check, flat timing in both modes at every corner, the hold buffers,
the hand-off check (8 of 8 pairs within 5 ps) and the bad-input cases, and
release 1.2's floorplan check against release 1.1's frames. The clock trees
and the utilization, which had failed in r08, passed:

.. code-block:: text

   clock_tree: shift slow    scan_clk    25891 sinks  4.640 to 5.067 ns  mean 4.794  skew 0.427   (1.0)
   clock_tree: shift slow    scan_clk    25931 sinks  4.642 to 5.074 ns  mean 4.796  skew 0.432   (1.1)
   clock_tree: shift slow    scan_clk    25931 sinks  4.545 to 5.005 ns  mean 4.679  skew 0.460   (1.2)
   clock_tree: func  slow    core_clk    15047 sinks  4.660 to 5.025 ns  mean 4.881  skew 0.365   (1.0)
   utilization: PASS group 53.17 %                                                                 (1.0)
   utilization: PASS group 53.35 %                                                                 (1.1)

=============================  ==========  ==========  ==========
Figure                         1.0         1.1         1.2
=============================  ==========  ==========  ==========
flat setup, slow, ``func``     +0.209 ns   +0.050 ns   +0.170 ns
flat hold, fast                +0.021 ns   +0.036 ns   +0.053 ns
hold buffers, group            1.81 %      1.80 %      1.41 %
hold buffers, strip            1.90 %      1.90 %      1.42 %
=============================  ==========  ==========  ==========

The rows ``clock_tree`` and ``utilization`` were taken out of
``signoff/pending``. ``make signoff``, ``make eco`` and ``make g125`` ended
with a FAIL on the strip's sign-off step alone. ``make eco`` also ran the
pile-up measurement (1,378 records compared, 0 mismatches).

5 Not run
=========

Release 1.3's sign-off and project checks were not run again, since its
databases are those of run r08-lp.
