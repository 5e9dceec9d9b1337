==============================================
c04: clock delay chains matched after routing
==============================================

Run c04-clocks re-matched the strip's clock delay chains on the routed
databases of r01 (commit 5a095b5), with the flow of this record's commit
and eight threads, and judged the result with ``signoff run --only
parasitics,slack,clocks,electrical`` and the project's clock-tree script
at the slow corner, the group read from r01's sign-off folder.

1 Cause
=======

In r01 the ``core_clk`` sinks reached 5.149 ns and the ``scan_clk`` sinks
5.435 ns, against the window of 4.5 to 5.1 ns. Three errors added up. The
delay chains ahead of the clock muxes and the groups' clock pins are
matched at the tree stage on estimated wires. That matching took the
group's latency from its pin as 1.2 ns in ``func`` and 1.85 ns in
``shift`` (late arrival, s11 and s14), while r01 read 1.458 and 2.054 ns
(1.389 and 1.956 ns at the midpoint of early and late, the same within
3 ps for all four groups). And the layout tool's extraction, scaled to the
corners, read the groups' clock pins from 0.12 ns earlier to 0.03 ns later
than sign-off's extraction, which runs in OpenROAD. The last cell of each
group chain, a ``sg13g2_dlygate4sd1_1``, also drove the group's clock pin
(57 and 85 fF) with a slow edge, 0.49 to 0.60 ns for that cell alone.

2 Fix
=====

The strip's ECO stage now starts with an OpenROAD extraction of the
routed layout (``flow/common/extract.tcl``), which agreed with sign-off's
within 0.013 ns at the groups' ``scan_clk`` pins. A session for each mode
(``flow/strip/clock_match.tcl``) then gives the chain cells other masters
(the three delay cells and ``sg13g2_buf_2`` to ``sg13g2_buf_8``), one
change at a time, until the mean of the sinks behind each pin is within
0.03 ns of its target. A group's mean is its pin's arrival plus the
latency above, corrected by the change of its view's arc from the pin to
``link_valid``, which follows the slew at the pin. Targets are 4.80 ns in
``func`` and, in ``shift``, 4.74 ns for the groups and 4.79 ns for the
strip's own trees, the middles of the ranges that the spreads of r01
allow (strip settings, ECO section). The ECO stage gives the cells these
masters and places and routes them with its other changes.

A first trial aimed every ``shift`` mean at 4.78 ns with a margin of
0.04 ns. Group 2 came out 0.054 ns later than predicted, at 4.860 ns, and
its latest sink reached 5.115 ns, so the targets moved to the middles of
the ranges.

3 Results
=========

The stage printed for the second trial (means at the midpoint, ns):

.. code-block:: text

   clocks: func  u_core_clock_mux.u_mux/A0 mean 4.789 ns, +0.086 from 4.80 before, -0.011 after 1 changes of 3 cells
   clocks: func  u_group0/core_clk mean 4.755 ns, +0.229 from 4.80 before, -0.045 after 1 changes of 4 cells
   clocks: func  u_group1/core_clk mean 4.780 ns, +0.250 from 4.80 before, -0.020 after 1 changes of 4 cells
   clocks: func  u_group2/core_clk mean 4.899 ns, +0.099 from 4.80 before, +0.099 after 0 changes of 4 cells
   clocks: shift u_group2/scan_clk mean 4.734 ns, +0.359 from 4.74 before, -0.006 after 1 changes of 2 cells
   clocks: shift u_group3/scan_clk mean 4.800 ns, +0.430 from 4.74 before, +0.060 after 1 changes of 1 cells

No single change brought group 2's ``core_clk`` mean nearer than 0.099 ns,
nor group 3's ``scan_clk`` nearer than 0.060 ns, and both stay inside
their ranges. The clock-tree script read, at the slow corner:

.. list-table:: Sinks at the slow corner, ns
   :header-rows: 1

   * - clock and mode
     - r01 least
     - r01 most
     - r01 skew
     - c04 least
     - c04 most
     - c04 skew
   * - ``core_clk``, func
     - 4.685
     - 5.149
     - 0.464
     - 4.580
     - 4.999
     - 0.419
   * - ``scan_clk``, shift
     - 4.816
     - 5.435
     - 0.619
     - 4.593
     - 5.058
     - 0.465
   * - ``core_clk`` and ``rdo_clk`` crossing
     - 4.668
     - 5.086
     - 0.418
     - 4.669
     - 4.978
     - 0.310

Both modes passed at slow. Sign-off's parasitics, electrical, slack and
clocks checks passed (setup +0.305 ns, hold +0.106 ns). The typical and fast
corners, the other checks and the group were not run in this trial; the
next whole run (r03) covers them.
