==================================
First sign-off run of the strip
==================================

Run s06-signoff judged the strip as rebuilt on the group of run g14 with
the whole sign-off (``signoff run signoff/strip.toml``). It was stopped once DRC had run for
an hour, after every other layout and timing check had reported. Runs
s07-route to s09-route answer its findings.

1 Findings
==========

The run reported these misses::

  latch fail: 9 latches not listed under [[allow]] what = "latch": scan_head0_lockup, ...
  unlisted/func: 4 crossings with no [[crossing]] entry: scan_head0_lockup (core_clk)
    to u_group0.scan_in[0] (smp_clk0), ...
  connected/VDD: 1208 pins and shapes are cut off: input63/VDD, input74/VDD, ...
  drop/VDD: VDD is not in one piece
  slew/func/slow_1p08V_125C: 3 pins over; worst tree_scan_en_2_7/A 2.576 ns (at most 2.507)
  hold/shift/slow_1p08V_125C: -1.1177 ns, u_group0/link_horizon[25] to u_link0.horizon[25]$_DFF_P_/D;
    378 of 8229 endpoints miss
  macros: 8 of 1056 macro inputs differ from the synthesised netlist: u_group3/scan_in[0], ...
  registers: 17 of 3830 registers' next states are undecided: scan_head0, scan_head0_lockup, ...

The bench, coverage, size, placement, antennas, routing, corners,
parasitics, clocks, constraints and exceptions passed.

2 Causes and fixes
==================

The cut-off pins were the sample port buffers and the fill of the first
row. The rows there had been cut by the SRAMs' 10 um halo, applied to the
groups as well, so the buffers stood where no row and no rail was. Run
s07-route added a pair of Metal4 straps in each channel and at the east
end, which meet the TopMetal2 straps there, and still failed the same
check. Run s08-route removed every row below the north band and made one
row along the south edge, from the first group to the last, whose rails
the channel straps reach. The grid then passed, but the legality check of
sign-off stopped without a verdict on rows that left out whole heights of
the die. Run s09-route keeps the rows in the channels and at the east end,
which the channel straps feed, and removes only those west of the first
group. It also places the scan ports on the west edge beside the north
band, because a port buffer at a port below the band had been legalized
1 mm away from it (1,273 fF on ``scan_out[7]``'s buffer).

The scan enable's tree hung at the end of a 4 mm wire from the west edge,
which repair leaves alone because the constraints hold the port constant.
The wire now gets a repeater every 500 um.

In shift ``scan_clk`` reached group 0's pin 1.1 ns before the strip's own
registers, through none of the functional trunks and delay cells, and the
east groups up to 2.6 ns later, after the chain of buffers that repair had
put on the long ``scan_clk`` wire. Delay cells now go on the scan input of
each strip mux and ahead of each group's ``scan_clk`` pin until every tree
lands with the latest::

  clocks: u_core_clock_mux.u_mux/A1 behind 4 delay cells, -0.237 ns from its reference
  clocks: u_group0/scan_clk behind 11 delay cells, 0.311 ns from its reference
  clocks: u_group3/scan_clk behind 1 delay cells, -0.080 ns from its reference

The lockup latches and the head latches' idle path into the groups'
``smp_clk`` chains in functional mode are listed in the strip's
configuration with their reasons. The head and tail registers are not in
the RTL, so the equivalence and register checks cannot pair them; the RTL
needs them for those checks to pass.

The figures before and after are given in the following table, the first
column from sign-off and the second from the flow's own timing.

=============================  ============  ============  ============  ============
Figure                         s06-signoff   s07-route     s08-route     s09-route
=============================  ============  ============  ============  ============
Cut-off supply pins            1,208         1,208         0             0 in the
                                             (sign-off)    (sign-off)    flow's check
Hold slack, shift, slow (ns)   -1.118                      -0.008
                                                           (sign-off)
scan_en slew, slow (ns)        2.576
Setup WNS, func, slow (ns)     +0.671 (flow) +0.003 (flow) -1.024        +0.053 (flow)
                                                           (sign-off)
Hold WNS, func (ns)            +0.069 (flow) +0.056 (flow) +0.065 (flow) +0.095 (flow)
Hold buffer area (um2)         21,122        16,255        17,173        11,162
Global route overflow                        144           297           167
Router violations              0             0             0             0
=============================  ============  ============  ============  ============

3 Not checked
=============

DRC and LVS of the strip, and the gate-level runs, did not finish in run
s06-signoff. In run s08-route the register bridge's read of the event
buffer's fill level (``u_event_buffer.write_pointer`` through 25 cells to
``u_reg_bridge.answer_rdata``) missed setup by 1.02 ns at sign-off and by
0.46 ns in the flow's own timing, after -1.5 ns at placement. Run s09-route
reads +0.05 ns on it in the flow's timing, which sign-off has not
confirmed. The setup margin of the strip's repair is 0.4 ns and its hold
margin 0.1 ns.

4 Run s09-signoff
=================

The sign-off of run s09-route passed the grid, IR drop, power, placement,
routing, antennas, clocks, constraints, exceptions, crossings, structure,
gate-level, bench and coverage checks. It missed these::

  slew/func/slow_1p08V_125C: 5 pins over; worst tree_scan_en_2_6/A 2.807 ns (at most 2.507)
  setup/func/slow_1p08V_125C: -0.46402 ns, u_event_buffer.write_pointer[0]$_DFFE_PP_/Q
    to u_reg_bridge.answer_rdata[20]$_DFFE_PP_/D; 5 of 8451 endpoints miss
  hold/shift/fast_1p32V_m40C: -0.10839 ns, scan_in[8] to u_link0.spare_data[20]$_DFF_P_/SCD
  macros: 8 of 1056 macro inputs differ from the synthesised netlist: u_group3/scan_in[0], ...
  registers: 16 of 3814 registers' next states are undecided: scan_head0, scan_head0_lockup, ...

LVS matched the strip's own layout and left one item open: nothing yet
shows that the group inside is clean, which the group's own sign-off must
give. The gate-level runs passed. DRC had not ended when this record was
written.

The scan enable's top level still drives buffers that lie 3 mm apart, and
the repeaters only shorten the way to their middle. The register bridge's
read path needs a register stage or a shorter fill-level sum in the RTL.
The shift hold miss at chain 8's first flop came after routing, which has
no repair of its own. The head and tail registers belong in the RTL.
