===============================
Brambling-CFD integration notes
===============================

1 Design
========

Brambling-CFD is the constant-fraction trigger and pile-up timing block of the
16-channel digitizer. It is delivered as one hardened strip
(``brambling_strip``) that holds four hardened group partitions
(``brambling_group``, ``u_group0`` to ``u_group3``, west to east) and the
strip's own logic. The strip stands between the ADC bank on the south and the
readout and slow-control block on the north. It is built on IHP SG13G2 with a
core clock of 115 MHz and is timed in two modes, ``func`` and ``shift``.

The chip places the strip as one block. The group's views are delivered as
well, because the strip is timed and checked from its parts.

Unless a table names another run, the figures below were read from the routed
layouts of commit 5a095b5, which runs e01-eco and r01-signoff built alike, or
measured on them by the runs r01-signoff, c02-clocks and h01-hold. The ports, registers and their behavior are
described in the interface document, and the design in the specification.

2 Outline and pins
==================

2.1 Outline
-----------

The outlines are given in the following table. They were fixed at RTL freeze
and do not change.

=======  ===================  =====================  ======================================
Level    Outline (um)         Core (um)              Placement in the strip
=======  ===================  =====================  ======================================
strip    7,821.12 x 1,398.60  4.80 to 7,816.32,      outline at the origin
                              3.78 to 1,394.82
group    1,920.00 x 948.78    4.80 to 1,915.20,      origin at x = 40.32 + 1,940.16 g,
                              3.78 to 945.00         y = 15.12, orientation N
=======  ===================  =====================  ======================================

The channels between the groups are 20.16 um wide.

2.2 Strip pins
--------------

The strip's 394 signal pins are placed by edge as given in the following
table. Every pin is 0.20 um wide and 0.72 um deep and sits on the outline.

=======  =====  ==================================================  ===================  ============================
Edge     Pins   Ports                                               Span along the edge  Layers
=======  =====  ==================================================  ===================  ============================
south    216    per group g: ``smp_clk<g>``, ``smp_rst_n<g>``,      x = 58.08 to         Metal2
                ``smp_data<g>[47:0]``, ``smp_ovr<g>[3:0]``          7,762.56
north    155    ``core_clk``, ``rdo_clk``, ``cfg_clk``,             x = 3,840.96 to      Metal2 (114), Metal4 (41)
                ``core_rst_n``, ``rdo_rst_n``, ``cfg_rst_n``,       3,980.16
                ``evt_*``, ``reg_*``
west     23     ``scan_clk``, ``test_mode``, ``scan_en``,           y = 972.72 to        Metal3 (19), Metal5 (4)
                ``scan_in[9:0]``, ``scan_out[9:0]``                 1,171.38
east     0
=======  =====  ==================================================  ===================  ============================

Each group's 54 sample pins lie under that group, as given in the following
table, with the forwarded clock near the middle of the group.

=====  ========================  ===================  =====================
Group  Sample pins, x (um)       ``smp_clk<g>`` (um)  ``smp_rst_n<g>`` (um)
=====  ========================  ===================  =====================
0      58.08 to 1,942.08         997.92               1,002.72
1      1,998.24 to 3,882.24      2,938.08             2,942.88
2      3,938.40 to 5,822.40      4,878.24             4,883.04
3      5,878.56 to 7,762.56      6,818.40             6,823.20
=====  ========================  ===================  =====================

The north pins stand in the pin gap between the two event buffer SRAMs. The
pin positions of every port are in the strip's abstract
(``brambling_strip.lef``).

2.3 Group pins
--------------

The group's 277 signal pins are placed as given in the following table. They
face the strip's own logic and the sample buffers, not the chip.

=======  =====  ===========================================  ======================  ==========================
Edge     Pins   Ports                                        Span along the edge     Layers
=======  =====  ===========================================  ======================  ==========================
south    54     ``smp_clk``, ``smp_rst_n``, ``smp_data``,    x = 17.76 to 1,901.76   Metal2
                ``smp_ovr``
north    223    ``core_clk``, ``core_rst_n``, ``scan_*``,    x = 1,124.16 to         Metal2 (139), Metal4 (84)
                ``test_mode``, ``link_*``, ``cbus_*``,       1,222.08
                ``tclr_*``, ``smp_alive``
=======  =====  ===========================================  ======================  ==========================

3 Routing layers and power
==========================

3.1 Routing layers
------------------

The layers that each level uses are given in the following table. Each
abstract obstructs every layer that the level uses over its whole outline.

=======  =====================  ==============================================  =================
Level    Signal routing         Power                                           Left free
=======  =====================  ==============================================  =================
strip    Metal2 to TopMetal1    Metal1 rails, TopMetal1 straps in the north     none
                                band, Metal4 straps in the channels, Metal5
                                straps over the SRAMs, TopMetal2 straps
group    Metal2 to Metal5       Metal1 rails, Metal5 straps over the SRAMs,     TopMetal2
                                TopMetal1 straps (the supply pins)
=======  =====================  ==============================================  =================

TopMetal2 is the kit's top metal, so no chip route can cross the strip. Chip
signals and supplies must be routed around its outline.

3.2 Supply straps
-----------------

The strip's supply pins are its TopMetal2 straps, which run the full length
of the strip from x = 0 to 7,821.12 um. The straps are given in the following
table.

====  ======  ===========  ==========  =====================  =======================
Net   Straps  Width (um)   Pitch (um)  Centres, y (um)        Pins of each strap
====  ======  ===========  ==========  =====================  =======================
VSS   19      8.0          75.6        23.78 to 1,384.58      x = 0 and x = 7,819.12,
                                                              2.0 x 8.0 um each
VDD   18      8.0          75.6        61.58 to 1,346.78      x = 0 and x = 7,819.12,
                                                              2.0 x 8.0 um each
====  ======  ===========  ==========  =====================  =======================

VDD and VSS straps alternate 37.8 um apart. The VDD pin also has a 2.0 um
TopMetal2 bar at y = 5.00 to 7.00 um, from x = 2,019.80 to 5,803.80 um. The
SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to VDD and ``VSS!`` to VSS inside
the strip.

The chip grid must connect every strap at both ends. The strip's static
drop analysis feeds each strap at x = 1.00 and x = 7,820.12 um and nowhere
else, so a strap that is fed at one end only is outside the analyzed case.
Inside the strip, the groups' TopMetal1 straps meet the TopMetal2 straps by
vias alone.

3.3 Static IR drop
------------------

The limit of 3 % per supply net is shared between the levels, because their
drops add. The shares and the measured drops are given in the following
table, at the typical corner of the power analysis in ``func``.

=======  =====  ==============================  ==============  ======================================
Level    Share  Fed from                        Drop, 5a095b5   Earlier layouts
=======  =====  ==============================  ==============  ======================================
strip    1.5 %  west and east strap ends        0.63 %          0.72 % (s15-signoff, commit 6d2375c)
group    1.5 %  its TopMetal1 supply pins       0.13 %          0.13 % (g19-signoff, commit 9f4f4e8)
=======  =====  ==============================  ==============  ======================================

The figures of commit 5a095b5 come from its whole sign-off run, r01-signoff.
Together the levels drop 0.76 %, against the 3 % limit.

4 Clocks
========

4.1 Clocks at the pins
----------------------

The clocks that the strip expects at its pins are given in the following
table. Setup uncertainty is 3 % of each period and hold uncertainty 0.05 ns.

==============  ==========  ===============================================================
Clock           Period      Requirement at the strip's pin
==============  ==========  ===============================================================
``core_clk``    8.6957 ns   main clock from the chip clock block
``rdo_clk``     17.3913 ns  ``core_clk`` divided by two, its rising edges aligned with every
                            other rising edge of ``core_clk`` at the strip's pins
``cfg_clk``     50.0 ns     slow control, asynchronous to the others
``smp_clk<g>``  10.0 ns     forwarded by ADC g with its samples, asynchronous to the others;
                            ``smp_data<g>`` and ``smp_ovr<g>`` valid 1.0 to 4.5 ns after its
                            rising edge at the pin
``scan_clk``    40.0 ns     test pad, used in ``shift`` only
==============  ==========  ===============================================================

The strip times ``core_clk`` and ``rdo_clk`` together both ways with their
edges aligned at the pins, so an offset between them at the pins comes
straight off the slack of the paths between the two trees. In run h01-hold
the least hold slack of these paths is 0.186 ns from ``core_clk`` to
``rdo_clk`` and 0.311 ns from ``rdo_clk`` to ``core_clk``, both at the fast
corner in ``func`` (section 8). An ``rdo_clk`` edge later than its
``core_clk`` edge by more than the first, or earlier by more than the second,
therefore fails hold. Each ``smp_clk<g>`` must arrive with its own samples,
since the sample budget counts from that clock's edge at the pin.

4.2 Insertion delay and skew
----------------------------

The arrivals at every register and SRAM clock pin of both levels, measured
from each clock's port of the strip on the sign-off extractions of run
r01-signoff, are given in the following table. Each arrival is the midpoint
of the early and late arrival, and each entry gives the earliest to latest
sink, the mean in parentheses, and the skew.

=====================  ======  ==============================  ==============================  ==============================
Clock                  Sinks   Slow (ns)                       Typical (ns)                    Fast (ns)
=====================  ======  ==============================  ==============================  ==============================
``core_clk``           14,941  4.685 to 5.149 (4.935), 0.464   2.939 to 3.308 (3.120), 0.369   1.961 to 2.272 (2.103), 0.312
``rdo_clk``            245     4.635 to 4.729 (4.680), 0.094   2.912 to 2.961 (2.941), 0.049   1.976 to 2.010 (1.997), 0.033
``cfg_clk``            94      4.592 to 4.609 (4.597), 0.017   2.885 to 2.896 (2.888), 0.012   1.963 to 1.971 (1.965), 0.008
``core_clk`` and       128     4.668 to 5.086, 0.418           2.927 to 3.201, 0.275           1.985 to 2.139, 0.154
``rdo_clk`` crossing
registers
``smp_clk0`` to        2,606   1.258 to 1.546 (1.342 to        0.798 to 0.987 (0.857 to        0.535 to 0.663 (0.577),
``smp_clk3``           each    1.346), 0.284                   0.858), 0.187                   0.128
``scan_clk`` in        25,704  4.816 to 5.435 (5.062), 0.619   3.000 to 3.437 (3.175), 0.437   1.985 to 2.319 (2.130), 0.334
``shift``
=====================  ======  ==============================  ==============================  ==============================

At the slow corner the latest ``core_clk`` sinks, in the groups, reach
5.149 ns, over the window of 4.5 to 5.1 ns, and in ``shift`` the
``scan_clk`` sinks reach 5.435 ns with a skew of 0.619 ns, over the 0.6 ns
limit. The project's clock-tree check therefore fails at the slow corner in
both modes, and this miss is open (section 10). The groups' ``core_clk``
port registers have mean arrivals of 5.027, 5.048, 4.898 and 4.828 ns
(groups 0 to 3). Every sample clock sink is reached by 2.7 ns, the skew at
the ``core_clk`` and ``rdo_clk`` crossing registers is 0.418 ns, and the
registers at each level's ports lie within 0.147 ns of their clock's mean
arrival in both modes at every corner (the bar is 0.25 ns). Timed with the
layout tool's extraction (run c02-clocks), the same layouts read 0.19 ns
earlier at the ``core_clk`` mean and pass, which shows that the trees were
matched against an extraction that is too optimistic at the slow corner.

5 Resets
========

Each clock domain has its own active-low reset. A reset is asserted
asynchronously and released through a two-stage synchronizer of its own
domain. The resets are given in the following table.

================  ================  ============  ==============================================
Reset             Domain            Least length  While asserted
================  ================  ============  ==============================================
``smp_rst_n<g>``  ``smp_clk<g>``    400 ns        group g's horizon is not valid and the strip
                                                  drops and counts its records
``core_rst_n``    ``core_clk``      400 ns        ``reg_ack`` is held low and no register access
                                                  is accepted
``rdo_rst_n``     ``rdo_clk``       400 ns        ``evt_valid`` is low
``cfg_rst_n``     ``cfg_clk``       400 ns        ``reg_ack`` is low
================  ================  ============  ==============================================

Every clock must run while its reset is asserted. The resets can be asserted
and released alone or together, in any order. The 400 ns cover the register
port seeing a core reset and the event buffer's block-and-clear sequence.

After the resets, software writes each group's ``START`` and ``G_CTRL`` and
then writes 1 to ``TCLR``. A group's horizon becomes valid, and its records
are merged, only once a time-clear has loaded its sample count after its
sample domain left reset. The effect of each reset on its crossings is given
in the specification, section 2.3.

6 Port budgets
==============

6.1 Strip ports
---------------

The strip's port budgets are given in the following table. They assume
that every input is driven by an ``sg13g2_buf_2`` and that every output
drives 20 fF. The sample
budgets count from the clock's edge at the pin, and the others from the mean
arrival of their clock at the strip's registers. Where hold is not timed, the
maximum delay is a bound without clock latency.

===================================  ==========  ==========  ==============  ==============  ==================
Ports                                Mode        Clock       Input min/max   Output min/max  Hold
===================================  ==========  ==========  ==============  ==============  ==================
``smp_data<g>``, ``smp_ovr<g>``      ``func``    smp_clk<g>  1.0 / 4.5 ns                    timed
``evt_ready``                        both        rdo_clk     1.0 / 8.0 ns                    timed
``evt_data``, ``evt_valid``          both        rdo_clk                     -0.8 / 7.8 ns   timed, 0.8 ns at
                                                                                             the neighbor
``reg_req``, ``reg_write``,          both        cfg_clk     2.0 / 20.0 ns                   timed
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``           both        cfg_clk                     2.0 / 20.0 ns   timed
``scan_in``, ``scan_out``            ``shift``   scan_clk    0.0 / 10.0 ns   0.0 / 10.0 ns   timed
``scan_in``, ``scan_out``            ``func``                max 20.0 ns     max 20.0 ns     not timed, idle
``smp_data<g>``, ``smp_ovr<g>``      ``shift``               max 10.0 ns                     not timed
``smp_rst_n<g>``                     ``func``                max 10.0 ns                     not timed
``core_rst_n``                       ``func``                max 8.70 ns                     not timed
``rdo_rst_n``                        ``func``                max 17.39 ns                    not timed
``cfg_rst_n``                        ``func``                max 50.0 ns                     not timed
every reset                          ``shift``               max 20.0 ns                     not timed
===================================  ==========  ==========  ==============  ==============  ==================

In ``shift`` the event and register ports keep their budgets against
``scan_clk``, whose sinks land in the same window as the functional clocks'.

6.2 Group ports
---------------

The group's budgets are set by the strip and given in the following table,
for use when the strip is timed from its parts. The ``core_clk`` budgets
apply against ``scan_clk`` in ``shift``.

==============================================  ==========  ==========  ==============  ==============
Ports                                           Mode        Clock       Input min/max   Output min/max
==============================================  ==========  ==========  ==============  ==============
``smp_data``, ``smp_ovr``                       ``func``    smp_clk     1.0 / 4.5 ns
``link_ready``, ``cbus_*`` inputs,              both        core_clk    0.0 / 5.0 ns
``tclr_halt``, ``tclr_req``
``link_*`` outputs, ``cbus_ack``,               both        core_clk                    -0.3 / 5.5 ns
``cbus_rdata``, ``tclr_ack``, ``tclr_idle``,
``smp_alive``
``scan_in``                                     ``func``    core_clk    0.0 / 5.0 ns
``scan_in``, ``scan_out``                       ``shift``   scan_clk    0.0 / 25.0 ns   -0.3 / 15.0 ns
==============================================  ==========  ==========  ==============  ==============

7 Scan
======

The strip has ten scan chains, one per ``scan_in`` and ``scan_out`` pair,
shifted at 25 MHz (``scan_clk`` period 40 ns). The chains are given in the
following table, with their lengths from the layouts' chain reports.

========  =====================  ======================================  ======  =================================
Chain     Ports                  Tree                                    Flops   Lockup latches
========  =====================  ======================================  ======  =================================
0 2 4 6   ``scan_in[2g]``,       ``smp_clk`` of group g, between a head  2,605   head latch at the strip, last
          ``scan_out[2g]``       and a tail register of the strip's              latch in the group
                                 ``core_clk`` tree
1 3 5 7   ``scan_in[2g+1]``,     ``core_clk`` of group g, between a      2,859   head latch at the strip, last
          ``scan_out[2g+1]``     head and a tail register of the                 latch in the group
                                 strip's ``core_clk`` tree
8         ``scan_in[8]``,        ``core_clk`` of the strip               3,471   none
          ``scan_out[8]``
9         ``scan_in[9]``,        ``rdo_clk``, then ``cfg_clk`` of the    336     one, from ``rdo_clk`` to
          ``scan_out[9]``        strip                                           ``cfg_clk``
========  =====================  ======================================  ======  =================================

A group chain holds 2,603 (sample domain) or 2,857 (core domain) flops inside
the group. The longest chain, 8, sets the shift length at 3,471 cycles
(138.8 us). The strip holds nine lockup latches and each group two, all
``sg13g2_dllrq_1`` transparent while their clock is low.

In ``shift``, ``test_mode`` and ``scan_en`` are held at 1 and every reset is
held released (high) and still. The constraints hold ``core_clk``,
``rdo_clk``, ``cfg_clk`` and the sample clocks at 0, although the clock muxes
block them in ``shift`` whatever they do. The ADCs may keep driving the sample
pins, whose hold is not timed in ``shift``. In ``func``, ``test_mode`` and ``scan_en`` must be 0, and the
constraints hold ``scan_clk`` at 0.

The scan flush of run r01-signoff shifted 256 bits through each of the
group's two chains and the strip's ten chains of these layouts with no
wrong bit.

8 Hold buffers
==============

The hold buffers are the cells that hold repair inserted (instances named
``hold*``), counted at each level on its own. Each buffer is counted on every
crossing of the timed hold paths through it, and on the crossing of its setup
paths where the constraints do not time hold, so a buffer can count on two
crossings. A crossing's slack is its worst hold slack over the four worst hold
paths of every endpoint, whether they pass a buffer or not. "Not timed" marks
a crossing whose hold the constraints leave untimed (a synchronized or
idle path), and "no path" one that the layout does not have.

The crossings are named by the tree at each end. In ``shift``, where
``scan_clk`` drives every tree, a tree keeps the name of the functional clock
whose mux feeds it, and "group" stands for the four group instances seen from
the strip. Scan chain paths end on a scan data pin, a lockup latch or a
group's chain input. The strip is timed with the group's abstract and its
timing view of each corner.

The share of each level and the crossings of each level and mode, measured in
run h01-hold, are given in the following tables. The run read the flow's
final extraction of each level at every corner, without the scaling of
capacitance by corner that the ECO stage applies, so its slacks are estimates
until they are measured on the sign-off run's own extractions. On its scaled
extraction the ECO stage reported the group's worst hold at the fast corner
as +0.031 ns in ``func`` and +0.021 ns in ``shift`` (run e01-eco), against
+0.055 ns here.

.. hold-table-begin

.. Generated by scripts/hold_table.py from the reports of run h01-hold.
   Rerun the script rather than editing these tables.

=====  =======  ==========  ====================  =========  =========  ===============
Level  Buffers  Area (um2)  Standard cells (um2)  Share (%)  Limit (%)  Worst hold (ns)
=====  =======  ==========  ====================  =========  =========  ===============
group  567      7,171       568,582               1.26       10.0       0.055
strip  491      6,675       422,648               1.58       10.0       0.107
=====  =======  ==========  ====================  =========  =========  ===============

**Group in func**

===============================  =======  ==========  =========  ============  =========
Crossing                         Buffers  Area (um2)  Slow (ns)  Typical (ns)  Fast (ns)
===============================  =======  ==========  =========  ============  =========
sample capture inputs            21       152         0.089      0.392         0.565
smp_clk to core_clk              0        0           not timed  not timed     not timed
core_clk to smp_clk              73       815         not timed  not timed     not timed
ring SRAMs, smp_clk port         133      2,005       0.164      0.111         0.064
ring SRAMs, core_clk port        19       241         0.272      0.159         0.096
link, bus and time-clear ports   224      3,050       0.239      0.145         0.087
scan chain, smp_clk to core_clk  0        0           no path    no path       no path
scan chain, core_clk to smp_clk  0        0           no path    no path       no path
reset ports                      0        0           not timed  not timed     not timed
scan chain ends                  1        7           0.407      0.238         0.141
scan chain within one tree       43       390         0.316      0.188         0.113
template SRAM, core_clk port     39       386         0.133      0.095         0.055
within core_clk                  4        62          0.338      0.203         0.125
within smp_clk                   20       191         0.420      0.244         0.142
===============================  =======  ==========  =========  ============  =========

**Group in shift**

===============================  =======  ==========  =========  ============  =========
Crossing                         Buffers  Area (um2)  Slow (ns)  Typical (ns)  Fast (ns)
===============================  =======  ==========  =========  ============  =========
sample capture inputs            21       152         not timed  not timed     not timed
smp_clk to core_clk              0        0           0.536      0.330         0.210
core_clk to smp_clk              78       853         0.658      0.367         0.207
ring SRAMs, smp_clk port         133      2,005       0.164      0.111         0.064
ring SRAMs, core_clk port        19       241         0.272      0.159         0.096
link, bus and time-clear ports   224      3,050       0.223      0.142         0.092
scan chain, smp_clk to core_clk  0        0           no path    no path       no path
scan chain, core_clk to smp_clk  0        0           no path    no path       no path
reset ports                      0        0           not timed  not timed     not timed
scan chain ends                  1        7           0.391      0.236         0.145
scan chain within one tree       43       390         0.316      0.188         0.113
template SRAM, core_clk port     39       386         0.133      0.095         0.055
within core_clk                  4        62          0.338      0.202         0.125
within smp_clk                   20       191         0.420      0.244         0.142
===============================  =======  ==========  =========  ============  =========

**Strip in func**

================================  =======  ==========  =========  ============  =========
Crossing                          Buffers  Area (um2)  Slow (ns)  Typical (ns)  Fast (ns)
================================  =======  ==========  =========  ============  =========
sample capture inputs             0        0           0.116      0.405         0.574
core_clk to rdo_clk               18       167         0.530      0.348         0.186
rdo_clk to core_clk               23       370         0.837      0.460         0.311
cfg_clk to core_clk               4        36          not timed  not timed     not timed
core_clk to cfg_clk               2        29          not timed  not timed     not timed
cfg_clk to rdo_clk                0        0           no path    no path       no path
rdo_clk to cfg_clk                0        0           no path    no path       no path
event SRAMs, core_clk port        78       967         0.268      0.177         0.126
event SRAMs, rdo_clk port         10       132         0.404      0.243         0.156
event port                        264      4,271       1.392      0.847         0.299
register port                     20       145         2.032      2.003         1.975
links and bus, core_clk to group  0        0           0.927      0.524         0.288
links and bus, group to core_clk  0        0           0.914      0.565         0.365
scan chain, core_clk to group     0        0           4.706      4.536         4.419
scan chain, group to core_clk     0        0           no path    no path       no path
scan chain, rdo_clk to cfg_clk    0        0           not timed  not timed     not timed
reset ports                       0        0           not timed  not timed     not timed
scan chain ends                   2        24          not timed  not timed     not timed
scan chain within one tree        40       299         0.313      0.184         0.107
within cfg_clk                    20       145         0.499      0.292         0.177
within core_clk                   33       263         0.377      0.218         0.125
within rdo_clk                    0        0           0.466      0.270         0.160
================================  =======  ==========  =========  ============  =========

**Strip in shift**

================================  =======  ==========  =========  ============  =========
Crossing                          Buffers  Area (um2)  Slow (ns)  Typical (ns)  Fast (ns)
================================  =======  ==========  =========  ============  =========
sample capture inputs             0        0           not timed  not timed     not timed
core_clk to rdo_clk               18       167         0.564      0.357         0.209
rdo_clk to core_clk               23       370         1.067      0.618         0.402
cfg_clk to core_clk               35       278         0.498      0.257         0.157
core_clk to cfg_clk               22       174         0.407      0.256         0.147
cfg_clk to rdo_clk                0        0           no path    no path       no path
rdo_clk to cfg_clk                0        0           no path    no path       no path
event SRAMs, core_clk port        78       967         0.268      0.177         0.126
event SRAMs, rdo_clk port         10       132         0.404      0.243         0.156
event port                        264      4,271       1.335      0.848         0.297
register port                     20       145         2.034      2.033         1.994
links and bus, core_clk to group  0        0           1.041      0.621         0.394
links and bus, group to core_clk  0        0           0.753      0.411         0.220
scan chain, core_clk to group     0        0           20.758     20.504        20.319
scan chain, group to core_clk     0        0           20.367     20.167        20.046
scan chain, rdo_clk to cfg_clk    0        0           20.428     20.264        20.120
reset ports                       0        0           not timed  not timed     not timed
scan chain ends                   4        45          0.460      0.250         0.125
scan chain within one tree        38       278         0.313      0.184         0.107
within cfg_clk                    20       145         0.499      0.292         0.177
within core_clk                   31       241         0.377      0.217         0.125
within rdo_clk                    0        0           0.466      0.270         0.160
================================  =======  ==========  =========  ============  =========

.. hold-table-end

Every level stays under the limit of 10 % of its standard-cell area at every
corner, and every timed crossing has positive hold slack. The most padding
goes to the event port's outputs at the strip (264 buffers, for the 0.8 ns of
hold at the neighbor) and to the link, bus and time-clear outputs of the
group (224 buffers). The group's buffers on its ``core_clk`` to ``smp_clk``
paths serve ``shift``, where these paths are timed between the two trees.

9 Hand-off files
================

``make handoff`` collects the files of both levels in ``build/handoff``, one
folder per level, as given in the following table. The details of the
constraints, the Liberty views and the manifest follow the manifest of the
hand-off folder.

==============================  ============================================  =======================================
File                            Strip (``strip/``)                            Group (``group/``)
==============================  ============================================  =======================================
layout                          ``brambling_strip.gds``                       ``brambling_group.gds``
abstract                        ``brambling_strip.lef``                       ``brambling_group.lef``
timing views                    ``brambling_strip_<corner>.lib``              ``brambling_group_<corner>.lib``
routed netlist                  ``brambling_strip.v``                         ``brambling_group.v``
parasitics, each corner         ``brambling_strip_<corner>.spef``             ``brambling_group_<corner>.spef``
constraints, each mode          ``brambling_strip_<mode>.sdc``                ``brambling_group_<mode>.sdc``
==============================  ============================================  =======================================

Here ``<corner>`` is ``slow``, ``typical`` or ``fast`` and ``<mode>`` is
``func`` or ``shift``. The folder also holds ``manifest.tsv``, which lists
every file with its level, corner, mode, source, commit and checksums. The
constraints stand alone, without the sign-off command's helper, and the
parasitics are extracted again from each level's final layout. The strip's
GDS contains the groups' layouts. ``make handoff-check`` times each level
from this folder alone and compares its worst slacks with the sign-off run's.

The timing views of both levels carry the arcs of ``func`` and ``shift`` in
one file per corner, each written in a session of its own corner. In them
``test_mode`` and ``scan_en`` are free, so they have setup and hold arcs
against every clock, and the chip must hold them by case analysis in each
mode. Because ``scan_en`` is free, ``scan_in`` also has ``core_clk`` and
``rdo_clk`` arcs and ``smp_data`` has ``scan_clk`` arcs, pairings that
sign-off does not time. The arcs left out are these:

* Resets have recovery arcs but no hold arcs, because each reset's
  asynchronous assertion carries a false path for hold.
* The group's ``link_data[57]``, ``link_data[62]`` and ``link_data[63]`` are
  constant and have no arc.
* The timing model leaves out exceptions given with ``-through`` or ``-to``.
  Here these are the bounds of the crossings between unrelated clocks, which
  the views do not carry.

The views are written from the layout tool's extraction, which read about
0.09 to 0.10 ns less setup slack at the slow corner than sign-off, so they
are pessimistic for setup.

10 Sign-off status
==================

The status of both levels on the layouts of commit 5a095b5 is given in the
following table. Run r01-signoff is the ``make signoff`` of that commit from a
clean checkout. Run r02-signoff repeated the strip's sign-off on the same
databases after the figures of the record check were renewed.

===================================  ==================  ==================  ========================
Check                                Strip               Group               Run
===================================  ==================  ==================  ========================
whole sign-off                       OPEN (mutants)      PASS                r01-signoff, r02-signoff
setup slack, slow (func, shift)      +0.287, +10.227 ns  +0.743, +3.209 ns   r01-signoff
hold slack, every corner and mode    +0.065 ns           +0.018 ns           r01-signoff
static IR drop                       0.63 %              0.13 %              r01-signoff
DRC, LVS                             0, clean            0, clean            r01-signoff
mutants, all and control             25 of 30, 19 of 20  27 of 30, 17 of 20  r01-signoff
flat timing across both levels       PASS                                    r01-signoff
scan flush, four-state reset run     PASS, PASS          PASS, PASS          r01-signoff
clock trees, both levels             FAIL at slow                            r01-signoff
utilization                          PASS                52.81 %             r01-signoff
hold buffers, both modes, 3 corners  1.58 %              1.26 %              h01-hold
timing from the hand-off folder      PASS                PASS                r01-handoff
===================================  ==================  ==================  ========================

The open items are these:

* The strip's mutant score is 25 of 30 in the all-modules draw, against the
  26 needed (runs r01-signoff and m01-attempts). Three survivors are lost
  resets of registers whose input their own reset synchronizer holds at the
  reset value while the clock runs, one (``reader_down``) is redundant logic,
  and one is a counter bit beyond the testbench's reach. The strip is
  therefore not signed off.
* The clock trees miss their window at the slow corner on the sign-off
  extractions (section 4.2). The groups' ``core_clk`` sinks reach 5.149 ns
  and the ``scan_clk`` sinks in ``shift`` 5.435 ns with 0.619 ns of skew.
  Setup and hold pass in both modes at every corner with these arrivals,
  flat and at each level.
* The time correction of piled-up pulses keeps a known error, and the design
  review lists three further fitter cases that its measurement found. The
  specification, section 4.6, gives the error's size.
