=====================================
Strip placement of merger and links
=====================================

Runs s01-merge-split, s02-merge-sides and s03-links-first, strip top with
the four groups as hardened blocks, global placement at the slow corner.

1 Cause
=======

Run s01 fenced the merger and the coincidence stage together into two
boxes, one on each side of the SRAM pair, as the plan describes. The placer
split the coincidence table over both boxes, 1.5 mm apart, and its close
test crossed the pair several times in one cycle::

  reg-reg  -8.041  core_clk  48  u_coincidence.close_time[1]$_DFF_P_/Q  u_coincidence.expired[11]$_DFF_PP0_/D

2 Fix
=====

Run s02 gave each unit one side: the coincidence stage west of the pair,
the merger east of it. The link receiver fences then overlapped the
coincidence and under-SRAM fences above group 1, and the worst path ran
from the event buffer's write pointer to the ready of link 0, 41 cells and
3 mm away. Run s03 places the link receivers first, as wide boxes over each
group's pin gap, and starts the fences above them there. The worst path now
crosses the SRAM pair once, from the merger's output register into the
coincidence compare::

  reg-reg  -0.516  core_clk  27  u_merger.out_trigger[13]$_DFF_P_/Q  u_coincidence.stage_hits[15]$_DFFE_PP0P_/D

The figures of the three runs are given in the following table.

=========================  ============  ============  ============
Figure                     s01           s02           s03
=========================  ============  ============  ============
Setup WNS (core_clk)       -8.041 ns     -1.487 ns     -0.516 ns
Setup TNS                  -255.1 ns                   -14.3 ns
Cells                      18,188        18,160        17,498
Utilization                72.5 %        72.5 %        72.4 %
=========================  ============  ============  ============

3 Open
======

The strip misses the -0.43 ns target by 86 ps. A register stage at the
coincidence input, or the merger moved next to the coincidence stage, would
take the crossing out of the compare's cycle. The routability estimate of
s03 expects 1,109 detailed-routing violations, worst at the west SRAM's pin
edge (135 % of capacity at 3182, 1137 um). The group views behind these
runs come from the placed group, with ideal clocks, so paths into the
groups are estimates.
