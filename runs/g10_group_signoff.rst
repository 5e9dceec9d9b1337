====================
Group sign-off runs
====================

Runs g10-signoff and g12-signoff, the whole sign-off of the routed group
(``signoff run signoff/group.toml``), every check, mode and corner.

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

3 Figures
=========

The figures of the runs are given in the following table.

==================================  ==============  ==============
Figure                              g10-signoff     g12-signoff
==================================  ==============  ==============
Setup slack, slow (ns)              -0.094
Hold slack, fast (ns)               +0.029
Setup slack, shift, slow (ns)       +2.926
IR drop, VDD                        0.19 %
DRC markers                         0
Router violations                   0
LVS                                 clean
Clock latency, smp_clk, slow (ns)   1.45
Clock latency, core_clk, slow (ns)  1.65
Port registers from mean, smp_clk   0.189 ns
Clock slew, typical                 102.8 ps
Cell area (um2)                     588,822
Utilization                         50.9 %
Power, workload (mW)                33.9
==================================  ==============  ==============
