==============================
Strip timing and clock closure
==============================

Runs s11 to s15 took the strip from its first routed layout on the frozen
outline (7,821.12 by 1,398.60 um) to a whole sign-off run. Each was judged
with the sign-off checks for slack, electrical limits, clocks and
exceptions, and with the project's flat clock script across both levels.
Runs s11 to s14 read the group of run g12 as a hardened block, and s15 the
group as rebuilt for g19, whose files are the same.

1 Setup on the long links
=========================

Run s11 missed setup at the slow corner on a link path from a group's skid
buffer to the merger::

  setup/func/slow_1p08V_125C: -0.140 ns, u_link0.head_data[5] to u_merger.out_data[5]

The flow's own timing read the same path 0.67 ns better. The path is a
chain of sg13g2_inv_1 cells driving wires of about 200 fF, which repair on
the routed wires had sized against the flow's extraction, while sign-off
takes the extraction's capacitance times 1.12 at the slow corner and 0.88
at the fast one. The routed repair now reads the flow's SPEF scaled by the
same factors, one file a corner (scripts/scale_spef.py), and repairs
slew, capacitance, setup with a margin of 0.15 ns and then hold. Run s12
passed setup with +0.305 ns.

2 Clock trees
=============

The flat clock script read the trees of s11 well outside the window of
4.5 to 5.1 ns at the slow corner. In ``func`` the strip's ``core_clk`` sinks
landed at 4.96 to 5.34 ns and group 1's at 5.69 to 5.86 ns, because the
delay cells for the groups' clock pins had been legalized far from the
pins. In ``shift`` the strip's sinks landed at 6.1 to 6.7 ns and the groups'
at 7.0 to 8.8 ns, because timing-driven placement had buffered the 4 mm
``scan_clk`` wire as data with sg13g2_inv_1 and sg13g2_buf_2 cells.

The fixes, in the order of the runs:

- s12 and s13: the delay cells for a group's pin stand 10 um outside the
  group's edge nearest the pin, and a loop brings the mean of the strip's
  ``core_clk`` tree to 4.70 ns ahead of its mux. ``func`` then passed, at
  4.557 to 5.063 ns (s13).
- s13: ``scan_clk`` is marked as a clock before placement and driven by a
  trunk of sg13g2_buf_16 repeaters, one every 400 um, which repair leaves
  alone. ``shift`` moved to 4.21 to 4.53 ns at the strip and 5.10 to
  5.61 ns in the groups.
- s14: the group's latency from its ``scan_clk`` pin was taken as 1.7 ns,
  and the fences were released before repair, since repair buffers for
  pins inside exclusive fences had been legalized up to 166 um away
  (12 stacked buffers on an event SRAM's ``B_DOUT[0]``, 74 fF against a
  limit of 64 fF in s12). ``shift`` read 4.320 to 5.059 ns, a skew of
  0.739 ns.
- s15: a delay cell at a group's pin takes the pin's load off the shared
  trunk, which then reached the strip's muxes 0.2 to 0.45 ns sooner than
  the matching had assumed. Matching now repeats until no pass adds a
  cell, the group's latency is the measured 1.85 ns, and the trees are
  matched to 4.97 ns.

The flat clock script on s14 gave these lines at the slow corner::

  clock_tree: shift slow    scan_clk    25704 sinks  4.320 to 5.059 ns  mean 4.750  skew 0.739
  clock_tree: FAIL shift slow

and on s15::

  clock_tree: shift slow    scan_clk    25704 sinks  4.557 to 5.018 ns  mean 4.739  skew 0.461
  clock_tree: PASS shift slow

3 Exceptions
============

Run s11 failed the exceptions check on the strip's bound from each
``smp_clk`` to ``core_clk``, which matched no path, because a group's
sample domain reaches its ports only through its own synchronizers. The
two lines were removed from the strip's constraints. Flat timing reads the
groups' insides, so the project's flat script adds the group's own bound
for those crossings. Without it, flat timing of s15 reported hold misses of
up to 3.341 ns on the groups' synchronizer inputs, which the group's
constraints exclude.

4 Figures
=========

The following table gives the figures of each run. Sign-off figures come
from the sign-off checks named above, flow figures from the router's
last report.

===============================  ========  ========  ========  ========  ========
Figure                           s11       s12       s13       s14       s15
===============================  ========  ========  ========  ========  ========
Setup, sign-off, slow (ns)       -0.140    +0.305    +0.369    +0.500    +0.486
Hold, sign-off, worst (ns)                 +0.021    +0.087    +0.038    +0.042
Setup WNS, flow, routed (ns)               +0.262    +0.269    +0.417    +0.394
Router violations                          0         0         0         0
Cells                                      22,103    21,329    20,888    20,850
Utilization of the core (%)                73.9      73.8      73.7      73.7
``shift`` sinks, slow (ns)       6.1-8.8             4.21-5.61 4.32-5.06 4.56-5.02
Electrical check                 fail      fail      fail      pass      pass
===============================  ========  ========  ========  ========  ========

The commits of s11 to s13 were not recorded. Runs s11 to s14 judged
only the four checks named above.

5 Whole run
===========

Run s15-signoff judged s15 with every check, with ``--record``, on the
layout that commit 6d2375c rebuilds. It took 2 h 36 min on six jobs. DRC
ended last, and its longest rule deck alone ran for 2 h 7 min. The report
reads::

  PASS  electrical   19 of 19 items passed, 247 s
  PASS  slack        45 of 45 items passed, 249 s
  PASS  clocks       13 of 13 items passed, 663 s
  PASS  exceptions   3 of 3 items passed, 663 s
  PASS  ir           2 of 2 items passed, 1228 s
  PASS  lvs          11 of 11 items passed, 1253 s
  PASS  gatesim      24 of 24 items passed, 1594 s
  OPEN  mutants      1 of 2 items passed, 3301 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
  PASS  drc          3 of 3 items passed, 9346 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN strip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Every other check passed as well (lock, size, design, structure, antenna,
placement, equivalence, grid, crossings, parasitics, corners, bench, RTL,
coverage, routing, constraints, power, macros, goals). The main figures are
setup +0.486 ns (``func``, slow), hold +0.042 ns (``shift``, fast), static
IR drop 0.72 %, power 142.9 mW of which the SRAMs take 127.7 mW, 13,706
synthesized cells, 20,850 placed cells and 90,751 cells over both levels,
coverage 98.9 % of lines and 98.1 % of branches.

The five mutants that survive are those of run b03-mutants. Three are
lost resets of registers whose input the reset synchronizer of the same
domain holds at the reset value for two cycles of a running clock. One
holds ``reader_down`` low in group 1, which changes nothing that leaves the
group, because the horizon valid flag blocks the FIFO's write side from the
same sample cycle. After the core reset the read side takes over the write
pointer while it waits for the sample side, so the entries kept across the
reset are neither read nor counted. A bench run of ``resets_alone`` with
this mutant in every group, and a check of every group's ``TRIGGERS``
after the core reset added, passed: group 1's write pointer stood at 5
across the reset and ``TRIGGERS`` read 0. The check was not kept, because
it did not catch the mutant. The last needs 2^25 dropped records in ``DROPPED[1]``. No
test within the bench's 40 s reaches any of them, so the row stays in the
pending list.

The project's checks ran on the same layouts and passed: flat timing in
both modes at every corner (setup +0.762 ns at slow, hold +0.019 ns at
fast), the clock trees, the utilization of the group (52.81 %), the hold
buffers (1.26 % of the group's cell area, 1.42 % of the strip's), the scan
flush through all ten chains and the four-state reset runs. The kit's
antenna deck, changed so that a diode reached only through a higher metal
gives no credit, found no marker in the strip's GDS.
