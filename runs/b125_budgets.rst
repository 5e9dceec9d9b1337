====================================
b125: release 1.1 timed at 125 MHz
====================================

Runs b125-group and b125-strip timed the routed layouts of release 1.1,
built for 115 MHz, with the constraints of the 125 MHz grade (``GRADE=125``,
``core_clk`` at 8.000 ns, ``rdo_clk`` at 16.000 ns, group budgets of 4.6 and
5.1 ns). Both ran on 2026-12-25 from the main checkout, on the working tree
of 36cacf8 with the grade's constraints and configurations as they were then
committed in 748b252, and ran only the parasitics and slack checks
(``signoff run ... --only parasitics,slack``). Run b125-group judged the
ECO's group with ``signoff/group_125.toml`` and
``-D group_build=build/eco/group``. Run b125-strip judged release 1.1's
strip with ``signoff/strip_125.toml`` pointed at release 1.1's files
(``build/eco/strip`` and ``build/eco/group``), and so read the group through
release 1.1's timing views.

1 Results
=========

The group passed and the strip missed setup at the slow corner:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 101 s
   figures: period_ns=8 setup_slack_ns=0.068847 hold_slack_ns=0.019547
   SIGNOFF PARTIAL group_125 (not signed off): 2 passed; not run: lock, design, bench, ...

   FAIL  slack        44 of 45 items passed, 96 s
           fail setup/func/slow_1p08V_125C: -0.36981 ns (at least 0), u_reg_bridge.access_addr[6]$_DFFE_PP_/Q
             to u_reg_bridge.answer_rdata[20]$_DFFE_PP_/D; 7 of 8480 endpoints miss, by 1.519 ns in all
           note: timed by the project's Liberty views as given, not flat: brambling_group
   figures: period_ns=8 setup_slack_ns=-0.36981 hold_slack_ns=0.10615
   SIGNOFF FAIL strip_125 (not signed off): 1 passed; failed: slack; not run: lock, design, bench, ...

The seven misses are four of the register bridge's read-back flops
(``answer_rdata[20]``, ``[23]``, ``[17]`` and ``[24]``, -0.370 to -0.025 ns),
the ``core_rst_n`` pins of groups 0 and 3 (-0.256 and -0.094 ns) and one
coincidence flop (``hit_sum[11]``, -0.063 ns). The reset misses end in the
group's view:

.. code-block:: text

   Startpoint: core_rst_n (input port)
   Endpoint: u_group0 (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: path delay
                       0.0592    0.0111    1.6358 ^ u_group0/core_rst_n (brambling_group)
                                           1.6358   data arrival time

                                 8.0000    8.0000   max_delay
                                -6.6207    1.3793   library setup time
                                          -0.2565   slack (VIOLATED)

The figures of release 1.1 at both periods are given in the following
table. Hold and ``shift`` do not depend on the core period and are
unchanged. Every ``core_clk`` path between two registers lost
0.696 - 0.021 = 0.675 ns, the change of the period less that of its
uncertainty.

====================================  ==================  ========================================
Figure                                r04-eco, 115 MHz    b125, 125 MHz
====================================  ==================  ========================================
group, setup, slow, ``func``          +0.229 ns           +0.069 ns
group, worst ``core_clk`` setup       +0.743 ns           +0.069 ns
group, setup, typical, ``func``       +1.856 ns           +1.582 ns
group, setup, slow, ``shift``         +3.156 ns           +3.156 ns
group, hold, worst corner and mode    +0.020 ns           +0.020 ns
strip, setup, slow, ``func``          +0.305 ns           -0.370 ns, 7 endpoints, -1.519 ns in all
strip, setup, typical, ``func``       +2.758 ns           +2.431 ns
strip, setup, slow, ``shift``         +10.144 ns          +10.144 ns
strip, hold, worst corner and mode    +0.106 ns           +0.106 ns
``core_clk`` endpoints under 0.7 ns   group 0, strip 7    group 121, strip 245
====================================  ==================  ========================================

2 Causes
========

The endpoints were counted from the slack rows of each run's fact file, at
the slow corner in ``func``, and the paths read from its reports. Paths
beyond the five of each path group that a report prints in full, and the
arrivals at the group pins, were read in a timing session of the same
layout, extraction and constraints, which gave the runs' worst slacks
again (+0.069 and -0.370 ns). The causes of ``core_clk`` paths under 0.7 ns
are given in the following table, with the worst slack of the same
endpoints in release 1.1's sign-off at 115 MHz (run r04-eco). The
specification, section 12.3, gives the worst path of each.

======================================  ========  =========  ===========  ===============
Cause                                   Level     Endpoints  Worst, b125  Same endpoints,
                                                                          r04-eco
======================================  ========  =========  ===========  ===============
Result order, bank select and time add  group     8          +0.069       +0.743
Trigger FIFO head read                  group     2          +0.124       +0.798
Fitter divider, shift and add           group     4          +0.338       +1.013
Sample ring read                        group     64         +0.403       +1.078
Core reset tree, recovery               group     2          +0.462       +1.137
FIFO head into the ring reader's age    group     2          +0.554       +1.229
Group inputs into the sample domain     boundary  3          +0.564       +0.859
Template read                           group     32         +0.565       +1.240
Fitter template scaling                 group     4          +0.623       +1.298
Register bridge, top register read      strip     13         -0.370       +0.305
``core_rst_n`` to the groups            boundary  4          -0.256       +0.439
Coincidence window compares             strip     53         -0.063       +0.612
Merger compare and select               strip     138        +0.102       +0.777
Counter clock-gate enables              strip     14         +0.128       +0.802
Time-clear sequencer                    strip     4          +0.341       +1.015
Link of group 0 into the merger         strip     3          +0.346       +1.020
Coincidence stall into merger output    strip     10         +0.408       +1.083
Bus and time-clear into the group pins  boundary  6          +0.422       +1.096
======================================  ========  =========  ===========  ===============

No ``rdo_clk`` path falls under 0.7 ns. The 11 paths of the group's sample
domain under 0.7 ns, into the trigger FIFO's write pointer and its clock
gates, are release 1.1's own (+0.229 ns at both periods).

Most causes are logic of 6.0 to 6.8 ns after the launching flop, which the
period no longer holds. The strip's paths are launched 4.9 to 5.2 ns after
the port and captured 4.4 to 4.7 ns after it, with the late and early
derates, and 0.33 to 0.42 ns of that difference comes back as reconvergence
pessimism. Three causes stand apart:

- The trigger FIFO's head read, the register bridge's read-back and the
  link of group 0 run through cells of the smallest drive (``inv_1``,
  ``inv_2``, ``a22oi_1``, ``nor4_1``, ``nand4_1``) of 0.9 to 1.7 ns each, on
  35 to 250 fF at slews near 1 ns. They are a matter of sizing more than of
  depth.
- The ``core_rst_n`` misses come from the group's view, which serves both
  modes and so carries the ``shift`` path from the pin past the reset
  synchronizer into the reset tree (a setup of 6.62 ns). In ``func`` the pin
  reaches only the synchronizer, with +6.46 ns in run b125-group.
- The SRAM reads keep +0.40 and +0.57 ns with no logic behind ``DOUT``.
  The derivation of the specification, section 9.3, leaves
  8.00 - 0.24 - 6.95 - 0.02 - 0.35 = 0.44 ns at 8.000 ns before skew and
  clock derate, which cost the ring's worst read 0.07 ns.

3 Group port budgets
====================

The budgets were derived from these runs in the specification, section
12.2. The strip's part of a group input is its latest arrival at the pin
less the strip's mean ``core_clk`` arrival of 4.78 ns, and of an output the
output delay that would leave its worst register behind the pin at zero
slack. The group's limit is the run's budget plus its worst slack at the
port. The worst of each, in nanoseconds:

.. code-block:: text

   strip, inputs   cbus_addr[5] of group 0     6.254   (cbus_wdata 6.090, cbus_req 5.417, tclr_halt 5.311)
   strip, outputs  cbus_ack of group 0         5.400   (cbus_rdata 5.198, tclr_ack of group 3 3.288)
   group, inputs   tclr_req, sample domain     5.164   (scan_in 5.226, tclr_halt 5.297, link_ready 5.621)
   group, outputs  link_data[39]               5.981   (link_trigger 6.062, cbus_rdata 6.110)

The worst margins of each side at two splits are given in the following
table, in nanoseconds.

==========================  =============  =============  ==============  ==============
Split, input / output       Strip, inputs  Group, inputs  Strip, outputs  Group, outputs
==========================  =============  =============  ==============  ==============
4.6 / 5.1 ns (provisional)  -1.65          +0.56          -0.30           +0.88
4.9 / 5.7 ns (derived)      -1.35          +0.26          +0.30           +0.28
==========================  =============  =============  ==============  ==============

The output delay of 5.7 ns leaves both levels about 0.3 ns. No input delay
does, because the strip's bus and ``tclr_halt`` toward group 0 (and the bus
toward group 3) arrive later than the group's paths into the sample domain
allow. These nets are chains of ``inv_1`` and ``inv_2`` cells on 170 to
300 fF at about 1 ns of slew, which already took 1.25 ns more than the
strip's 5.0 ns at 115 MHz and passed because the group's bus registers stand
at its pins. The input delay of 4.9 ns keeps 0.26 ns for the group, and the
grade's strip must bring those nets under it.

4 Not checked
=============

Only the parasitics and slack checks ran. The electrical, clock, constraint
and exception checks and every layout, function and equivalence check were
not run at 125 MHz, and the grade's own layouts were not built. The strip
read release 1.1's group views, which were written from constraints at
115 MHz. Their arcs are delays and checks of the layout, and they carry the
``shift`` reset path described above. No flat timing across the levels was
run. The budgets were derived at the slow corner alone, where both levels
bind.
