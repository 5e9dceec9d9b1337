=================================================================
r10: releases 1.0 to 1.3 signed off again after the join repair
=================================================================

The merger could stop for good when a group enabled again below the sent
time brought a window of several records before that time. A discard
removed a head without a window in flight, so a decision from a snapshot
taken before the discard could start a window on a head already gone, and
the join ended once the group's horizon reached the sent time while such
records still waited in the receiver. The repair (commit ed2e7ec,
specification 5.1 and 5.2) counts a cycle with a discard in flight as not
quiet and keeps a group joining while its snapshot head lies before the
sent time. The strip's RTL is common to every release, so every release was
laid out and signed off again.

Runs r10-signoff, r10-eco, r10-g125 and r10-lp ran ``make signoff``, ``make
eco``, ``make g125`` and ``make lp`` at commit 567fed2, one clone for each
release with ``build/`` linked to a folder of its own, ``THREADS=8`` and
``SIGNOFF_FLAGS=--record``. Each clone started from a copy of run r09's
build folders, so every stage whose inputs' content had not changed stayed
fresh. Release 1.0's strip and release 1.1's copy of it were built at
commit ed2e7ec (``make eco-layout``), whose layout inputs are those of
567fed2, and copied to the clones of releases 1.2 and 1.3, whose frames
come from release 1.1.

1 Databases
===========

The checksums of ``final.def`` (the first eight hex digits of its MD5) and
the gcell edges over capacity after global routing are given in the
following table.

=============================  ===========  ==========  ===============
Database                       final.def    Overflow    r09
=============================  ===========  ==========  ===============
release 1.0, group             7772cd81     7           7772cd81
release 1.0, strip             4262191d     0           1c290d3a
release 1.1, group (ECO)       490414d9     as 1.0      490414d9
release 1.1, strip (copy)      4262191d     as 1.0      1c290d3a
release 1.2, group             f1f6b73a     4           f1f6b73a
release 1.2, strip             d6db5a93     1           538bf4ae
release 1.3, group             78ef73b9     0           78ef73b9
release 1.3, strip             923c0161     0           72c98f59
=============================  ===========  ==========  ===============

The groups' RTL did not change, and every group database is equal to the
one signed off before. The groups were signed off again because the bench
gained the test ``join_discard``. Each strip's detailed route ended with no
violation. Release 1.2's strip left one overflowed gcell edge after global
routing, which the detailed router cleared. In releases 1.0 and 1.2 the last
repair stage left one net over its capacitance limit in both modes, which
its second round split with one buffer, and release 1.3's strip ended its
repair with no miss.

2 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN strip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS group_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN strip_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
   SIGNOFF PASS group_125: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN strip_125 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
   SIGNOFF PASS group_lp: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS strip_lp: 31 passed; not applicable: rebuilt, faults, record

Every bench ran its twelve runs with ``join_discard`` in the twelfth (22 of
22 items). The groups' figures equal those of runs r09 and r08-lp. The
strips' figures are given in the following table, with those of r09 (r08-lp
for release 1.3) in brackets.

=========================  ==================  ==================  ==================  ==================
Figure                     1.0                 1.1                 1.2                 1.3
=========================  ==================  ==================  ==================  ==================
setup slack, slow          +0.565 (+0.209) ns  +0.565 (+0.209) ns  +0.244 (+0.170) ns  +0.601 (+0.928) ns
hold slack, worst          +0.082 (+0.109) ns  +0.082 (+0.109) ns  +0.111 (+0.108) ns  +0.109 (+0.112) ns
power in the workload      146.32 (146.27) mW  146.95 (146.91) mW  140.97 (140.39) mW  113.83 (113.46) mW
static IR drop             0.69 (0.68) %       0.69 (0.68) %       0.69 (0.70) %       0.65 (0.65) %
DRC violations             0                   0                   0                   0
mutants, all and control   25 of 30, 18 of 20  25 of 30, 19 of 20  25 of 30, 19 of 20  26 of 30, 18 of 20
synthesized cells          15,010 (15,017)     15,010 (15,017)     15,147 (15,130)     15,010 (15,017)
=========================  ==================  ==================  ==================  ==================

Release 1.3's strip stays under its power goal of 122.00 mW. Each strip's
worst setup path in ``func`` is still the register bridge's read, from
``u_reg_bridge.access_addr`` to ``u_reg_bridge.answer_rdata`` (flat timing
+0.565 ns in release 1.0 and +0.244 ns in release 1.2). The strips of
releases 1.0 to 1.2 drew the same five survivors as before, so they stand
OPEN on the rows ``strip:mutants``, ``strip_eco:mutants`` and
``strip_125:mutants``:

.. code-block:: text

   rtl/trigger_fifo.sv:72: u_group3.u_fifo.rd_gray_q is never reset
   rtl/cfd_channel.sv:218: u_group1.g_cfd[3].u_channel.record_valid is never reset
   rtl/sync_bit.sv:16: u_group1.u_control.u_halt_sync.stage1 is never reset
   rtl/event_counter.sv:31: bit 25 of 'count + 32'd1' stuck at 0 (DROPPED[1])
   rtl/brambling_group.sv:350: u_group1.u_control.core_up stuck at 1 in '!core_up' (reader_down)

The draw of release 1.3's strip holds four of them (all but
``record_valid``), and its score reached the 26 needed.

3 Project checks
================

Every project check passed in every release: the scan flush through all 12
chains (0 of 256 bits wrong in each), the four-state runs of both levels,
the SRAM input check, flat timing in both modes at every corner, the clock
trees, the utilization, the hold buffers, the hand-off check (8 of 8 pairs
within 5 ps), the floorplan check of releases 1.2 and 1.3 against release
1.1's frames, and the bad-input cases. ``make lp`` ended with ``lp: PASS``.
The figures are given in the following table.

===================================  ==============  ==============  ==============  ==============
Figure                               1.0             1.1             1.2             1.3
===================================  ==============  ==============  ==============  ==============
flat setup, slow, ``func``           +0.565 ns       +0.050 ns       +0.244 ns       +0.463 ns
flat hold, worst                     +0.021 ns       +0.036 ns       +0.040 ns       +0.058 ns
``core_clk``, slow (ns)              4.577 to 4.998  4.577 to 4.999  4.571 to 4.824  4.708 to 5.015
``scan_clk`` in ``shift``, slow (ns) 4.563 to 5.029  4.565 to 5.036  4.564 to 4.902  4.717 to 4.970
worst port register offset           0.147 ns        0.147 ns        0.072 ns        0.082 ns
hold buffers, group                  1.81 %          1.80 %          1.41 %          1.61 %
hold buffers, strip                  1.66 %          1.66 %          1.40 %          1.39 %
group utilization, routed            53.17 %         53.35 %         52.82 %         53.09 %
===================================  ==============  ==============  ==============  ==============

The worst port register offset (bar 0.25 ns) is that of the strip's
``scan_clk`` port registers in ``shift`` at the slow corner in releases 1.0
and 1.1, where it was 0.084 ns in run r09. Release 1.2's worst flat hold is
the ``scan_in[0]`` port into the first chain's head register in ``shift`` at
the fast corner.

4 Not run
=========

The strip bench's reset runs ``reg_resets``, ``resets_alone`` and
``resets_min`` fail in the four-state simulator on the RTL before and after
the repair alike (``register_port_protocol``), as recorded in run m02, and
pass under the sign-off command. The continuous-integration run from a clean
clone of 567fed2 passed 16 of 16 steps, in 85 minutes beside the four
sign-offs. No ECO script or patch became unneeded, since release 1.1 is
still built as an ECO of release 1.0's group.
