====================
Group sign-off runs
====================

Runs g10-signoff, g12-signoff and g13-signoff, the whole sign-off of the
routed group (``signoff run signoff/group.toml``), every check, mode and
corner.

1 First run
===========

Run g10-signoff judged the layout of run g09-route. Every layout check
passed: placement, macros, grid, routing (no router violation), antennas,
power, IR drop, DRC (862 KLayout rules, no marker), LVS (99,152 instances),
corners, parasitics, clocks, constraints and exceptions. The verdict was
FAIL, with these misses besides pending rows that nothing fails under any
longer::

  setup/func/slow_1p08V_125C fail: -0.093674 ns, u_arbiter.channel[0]$_DFFE_PP0P_/Q
    to u_fifo.g_entry[3].u_gate.u_icg_copy7/GATE; 3 of 12042 endpoints miss
  port_buffers fail: 17 ports meet logic with no buffer or pad between
  latch fail: 2 latches not listed under [[allow]] what = "latch"
  constant_output fail: 3 constant outputs not listed: link_data[57], link_data[62], link_data[63]

The setup miss is a clock-gate enable. Repair had hung five gate copies on
one ``sg13g2_buf_1`` (161 fF, 1.02 ns of slew), which the flow, on nominal
wires, passed by 0.5 ns, and sign-off, with 12 % more capacitance, missed.
The same run showed the resets strung out as chains of up to 50 slew
buffers.

2 Changes
=========

The following changes came out of the first run:

* a buffer of ``sg13g2_buf_4`` at every port, kept from repair, and one
  behind each chain's last cell at its scan output
* buffer trees on the scan enable and the synchronized resets, kept from
  repair
* a setup margin of 0.2 ns in every repair
* the lockup latches and the three constant link bits listed in the
  group's configuration, with their reasons

3 Later runs
============

Run g12-signoff judged the group at a window of 48 with the changes above.
Every check of the layout, timing and constraints passed. It listed one
port left without a buffer (``tclr_req``'s buffer had been taken out by
repair, and the scan ports had none), which the port buffers kept from
repair and one buffer behind each scan output cured.

Run g13-signoff added a buffer between each scan input and its chain,
after the flow had checked, at placement, that no endpoint is left
unconstrained (the scan inputs now keep the link budget in functional
mode, and the early run asked for their port entry). Its verdict::

  SIGNOFF FAIL group (not signed off): 24 passed; failed: bench, gatesim;
  open: mutants, crossings, electrical, record

``bench`` and ``gatesim`` failed only on pending rows that no longer have a
miss under them. The open items are the mutant score (24 of 30 and 13 of
20), a crossing entry for the sample inputs in shift that matches nothing,
the run record, and ``port_buffers`` on ``scan_in[0]``.

Run g14-route puts a buffer between each scan input and its chain. Sign-off
of its electrical, slack, structure and clock checks alone passed them all,
with 0.019 ns of setup slack left on the trigger arbiter's path into the
FIFO's write pointer (``u_arbiter.channel[1]`` to ``u_fifo.wr_gray[2]``),
where the flow's own timing read +0.543 ns. It has had no whole run.

4 Figures
=========

The figures of the runs are given in the following table.

==================================  ============  ============  ============
Figure                              g10-signoff   g12-signoff   g13-signoff
==================================  ============  ============  ============
Window (samples)                    64            48            48
Setup slack, func, slow (ns)        -0.094        +0.574        +0.925
Hold slack, fast (ns)               +0.029        +0.038        +0.033
Setup slack, shift, slow (ns)       +2.926        +3.272        +3.132
IR drop, VDD                        0.19 %        0.14 %        0.13 %
DRC markers                         0             0             0
Router violations                   0             0             0
LVS                                 clean         clean         clean
Clock latency, smp_clk, slow (ns)   1.45          1.24          1.38
Clock latency, core_clk, slow (ns)  1.65          1.55          1.68
Clock skew (ns)                     0.45          0.29          0.48
Port registers from mean (ns)       0.189         0.183         0.292
Clock slew, typical (ps)            102.8         93.7          82.7
Placed cells                        27,119        26,445        26,019
Cell area (um2)                     588,822       573,285       568,891
Utilization                         50.9 %        50.1 %        49.8 %
Power, workload (mW)                33.9          31.9          31.5
==================================  ============  ============  ============

The run g10b-signoff of the runs table read a layout that was rebuilt while
it ran, and is left out here.

5 Not checked
=============

The port registers of g13-signoff lie 0.292 ns from their clock's mean,
inside the sign-off bar of 0.3 ns but over the specification's 0.25 ns.
The routed utilization is 49.8 to 50.9 %, under the 53 % that the outline
was sized for. Hold buffers take 8,600 um2 (1.5 % of the cells), reported
by crossing in ``reports/hold_area.rpt`` of each build.
