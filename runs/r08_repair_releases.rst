==========================================================
r08: the four releases built again with the repaired RTL
==========================================================

Runs r08-signoff, r08-eco, r08-g125 and r08-lp build releases 1.0 to 1.3
again after the repair of five faults (release notes, section 9), each in a
clone of its own with ``build/`` linked to a folder of its own and
``THREADS=8`` for every layout stage. The layouts were built once, in clone
r08s at commit f175238 (release 1.0 and release 1.1's ECO) and in clones
r08c and r08d (releases 1.3 and 1.2, with release 1.1's frames), and the
other clones took copies of those build folders, whose stages stay fresh
because each stage's stamp holds the content of its inputs. Each clone ran
the sign-off command with ``SIGNOFF_FLAGS=--record``, since the repair moves
the figures that the record check compares, so the record check of these
runs writes the figures and compares none.

1 Databases
===========

The checksums of ``final.def`` (the first eight hex digits of its MD5) and
the gcell edges over capacity after global routing are given in the
following table.

=============================  ===========  ==========
Database                       final.def    Overflow
=============================  ===========  ==========
release 1.0, group             cc3a890e     8
release 1.0, strip             00d10dc6     1
release 1.1, group (ECO)       de3dac42     as 1.0
release 1.1, strip (copy)      00d10dc6     as 1.0
release 1.2, group             f1f6b73a     4
release 1.2, strip             8184660a     2
release 1.3, group             78ef73b9     0
release 1.3, strip             72c98f59     0
=============================  ===========  ==========

The groups of releases 1.0 and 1.1 were first signed off from a copy made at
commit 700b727, before the strip's layout changes of runs x01 and x02. Those
changes touch the flow's common route and ECO scripts, so the groups were
built again at f175238 with the same checksums, and their sign-off stands.

The ECO stage of release 1.1 found 149 changed sinks and placed 10 new
registers and 7 clock leaf copies on the rebuilt group, with 262 released
gates removed and no released cell moved. Its exceptions for the frozen
check were written again from that intent (``signoff/group_eco_frozen.toml``).

2 Sign-off of the groups
========================

Every group passed:

.. code-block:: text

   SIGNOFF PASS group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS group_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS group_125: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS group_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The figures are given in the following table, with those of the releases as
first built (runs r03 to r07) in brackets.

=========================  ==================  ==================  ==================  ==================
Figure                     1.0                 1.1                 1.2                 1.3
=========================  ==================  ==================  ==================  ==================
setup slack, slow          +0.471 (+0.743) ns  +0.177 (+0.229) ns  +0.427 (+0.431) ns  +0.790 (+1.089) ns
hold slack, worst          +0.035 (+0.018) ns  +0.037 (+0.020) ns  +0.053 (+0.052) ns  +0.058 (+0.051) ns
power in the workload      32.61 (31.93) mW    32.78 (32.11) mW    30.78 (30.36) mW    24.56 (24.40) mW
synthesized cells          20,130 (20,037)     20,385 (20,211)     20,329 (20,270)     19,899 (19,798)
=========================  ==================  ==================  ==================  ==================

3 Sign-off of the strips
========================

.. code-block:: text

   SIGNOFF OPEN strip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL strip_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, faults, record
   SIGNOFF PASS strip_lp: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PARTIAL strip_125 (not signed off): 3 passed (lock, design, crossings)

The strips of releases 1.0 and 1.1 share one database. Both drew the same
five survivors in the all-modules draw (25 of 30, 26 needed), those of
release 1.0's pending row:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)
   rtl/trigger_fifo.sv:72: u_group3.u_fifo.rd_gray_q is never reset
   rtl/cfd_channel.sv:218: u_group1.g_cfd[3].u_channel.record_valid is never reset
   rtl/sync_bit.sv:16: u_group1.u_control.u_halt_sync.stage1 is never reset
   rtl/event_counter.sv:31: bit 25 of 'count + 32'd1' stuck at 0 (DROPPED[1])
   rtl/brambling_group.sv:350: u_group1.u_control.core_up stuck at 1 in '!core_up' (reader_down)

Release 1.1's draw had reached 26 of 30 before the repair, which changed the
set of mutants drawn. Its row ``strip_eco:mutants`` was added after the run.
Release 1.2's strip was laid out, but its last repair stage left three
capacitance misses in each mode (0.31 to 0.33 pF against 0.30 pF on the
sign-off extraction), so only its lock, design and crossing checks were run.
The crossing check passed with the reset crossings' new reason.

The strips' figures are given in the following table, with those of the
releases as first built in brackets.

=========================  ==================  ==================  ==================
Figure                     1.0                 1.1                 1.3
=========================  ==================  ==================  ==================
setup slack, slow          +0.652 (+0.305) ns  +0.652 (+0.305) ns  +0.928 (+0.865) ns
hold slack, worst          +0.108 (+0.106) ns  +0.108 (+0.106) ns  +0.112 (+0.105) ns
power in the workload      146.32 mW           146.98 (143.53) mW  113.46 (112.94) mW
static IR drop             0.67 (0.63) %       0.67 (0.63) %       0.65 (0.61) %
synthesized cells          15,017 (13,706)     15,017              15,017
=========================  ==================  ==================  ==================

4 Project checks
================

In releases 1.0 and 1.1 the scan flush through all 12 chains (0 of 256 bits
wrong in each), the four-state runs, the SRAM input check, flat timing in
both modes at every corner, the hold buffers (group 2.42 %, strip 1.53 %),
the hand-off check (8 of 8 pairs within 1 ps) and the bad-input cases
passed. Two checks failed:

.. code-block:: text

   clock_tree: shift slow    scan_clk    25891 sinks  4.536 to 5.239 ns  mean 4.787  skew 0.703
   clock_tree: FAIL shift slow
   utilization: FAIL group 53.54 % is outside 52.5 to 53.5 %          (release 1.1)

Both stand in ``signoff/pending``. Release 1.0's group routes at 53.36 %.
In release 1.3 the clock trees passed (``scan_clk`` in ``shift`` 4.606 to
5.006 ns at slow, skew 0.401 ns), as did every other check, the floorplan
check against release 1.1's frames and the power breakdown's cases among
them, and ``make lp`` ended with ``lp: PASS``:

.. code-block:: text

   hold_buffers: group func  slow     642 buffers    9212 um2   1.61 % of 573599 um2  worst hold 0.189 ns
   hold_buffers: strip func  slow     529 buffers    7493 um2   1.70 % of 441119 um2  worst hold 0.262 ns
   check_floorplan: PASS frame
   lp: PASS

5 Not run
=========

Release 1.2's strip sign-off and project checks, and ``make pileup-bias-eco``
beyond what ``make eco`` ran, were not run. The strip's clock matching in
``shift`` was not worked through.
