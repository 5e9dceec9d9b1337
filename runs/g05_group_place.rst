=================================
Group placement against the plan
=================================

Run g05-place, group partition, global and detailed placement at the slow
corner with scan flops, clock gates, 5 % OCV and uncertainty, from
``constraints/group_func.sdc``.

1 Result
========

The placed group meets no target yet. Its worst setup slack is 28 ps past
the -0.43 ns target, and its utilization is 3.4 points over the figure that
leaves room for the clock tree and repair::

  report: place, setup WNS -0.458 ns, utilization 52.4 %, 24197 cells
  check_floorplan: utilization: 52.4 % is outside 42.0 to 49.0 %
  check_floorplan: FAIL utilization

Every other floorplan check passes (halos, macro row, orientation, pin
sides, routing layers, 5,608 scan flops on ``scan_en``), as do the
constraint, macro and supply checks and the equivalence proof.

2 Causes
========

The worst paths run from the synchronized FIFO write pointer to the link
horizon, through 36 to 38 cells::

  reg-reg  -0.458  core_clk  37  u_fifo.wr_gray_q[2]$_DFF_PP0_/Q  u_fit.u_result_order.link_horizon[20]$_DFF_PP0_/D
  reg-reg  -0.422  core_clk  36  u_fifo.wr_gray_q[2]$_DFF_PP0_/Q  u_fit.u_result_order.link_horizon[31]$_DFF_PP0_/D

The horizon is the least of four 32-bit times, one of them behind the Gray
decode and empty test of the FIFO, in one cycle. A register stage after the
FIFO decode, or a horizon taken one cycle late, removes it; the horizon may
lag, because it only has to be no later than the earliest trigger still to
come.

The area follows the register count. Synthesis gives 5,608 registers in
20,309 cells (415,600 um2), where the plan assumed about a sixth of 18,000
cells. Scan swaps add 14.5 um2 to each, 81,000 um2 in all. Placement adds
about 3,500 buffers and inverters, of which 1,718 drive scan enables and
reset pins directly, because the library allows a fan-out of 8.

The figures of synthesis and placement are given in the following table.

=============================  ============  ==============
Figure                         Plan          g05
=============================  ============  ==============
Synthesized cell area          400,000 um2   415,600 um2
Registers                      about 3,000   5,608
Placed cell area               453,000 um2   527,700 um2
Utilization at placement       at most 49 %  52.4 %
Setup WNS (core_clk)           -0.43 ns      -0.458 ns
Setup TNS                                    -12.1 ns
Density overflow               0.10          0.097
=============================  ============  ==============

3 Not checked
=============

No clock tree, hold repair or routing yet, so hold (-0.644 ns with ideal
clocks) and DRC are not judged. Scan chains are not stitched.
