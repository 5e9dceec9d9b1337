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
layouts of commit 4875782, which run r03-signoff built from a clean checkout,
or measured on them by that run's checks. The group's layout is that of
commit 5a095b5 (run r01-signoff), rebuilt with an equal checksum. The layouts
of the release as delivered now carry the repair of five faults (section 5
and release notes, section 9) and the repair of the join (release notes,
section 10), and were built at commit 567fed2 (run r10-signoff). They keep the outline, pins, power grid and budgets, and their
clock arrivals and sign-off status are given in sections 4.2 and 10. The
ports, registers and their behavior are described in the interface
document, and the design in the specification.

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
Level    Share  Fed from                        Drop, 4875782   Earlier layouts
=======  =====  ==============================  ==============  ======================================
strip    1.5 %  west and east strap ends        0.63 %          0.72 % (s15-signoff, commit 6d2375c)
group    1.5 %  its TopMetal1 supply pins       0.13 %          0.13 % (g19-signoff, commit 9f4f4e8)
=======  =====  ==============================  ==============  ======================================

The figures of commit 4875782 come from its whole sign-off run, r03-signoff.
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
straight off the slack of the paths between the two trees. In run r03-signoff
the least hold slack of these paths is 0.127 ns from ``core_clk`` to
``rdo_clk`` and 0.309 ns from ``rdo_clk`` to ``core_clk``, both at the fast
corner in ``func`` (section 8). An ``rdo_clk`` edge later than its
``core_clk`` edge by more than the first, or earlier by more than the second,
therefore fails hold. Each ``smp_clk<g>`` must arrive with its own samples,
since the sample budget counts from that clock's edge at the pin.

4.2 Insertion delay and skew
----------------------------

The arrivals at every register and SRAM clock pin of both levels, measured
from each clock's port of the strip on the sign-off extractions of run
r10-signoff, are given in the following table. Each arrival is the midpoint
of the early and late arrival, and each entry gives the earliest to latest
sink, the mean in parentheses, and the skew.

=====================  ======  ==============================  ==============================  ==============================
Clock                  Sinks   Slow (ns)                       Typical (ns)                    Fast (ns)
=====================  ======  ==============================  ==============================  ==============================
``core_clk``           15,047  4.577 to 4.998 (4.867), 0.421   2.888 to 3.163 (3.067), 0.274   1.943 to 2.136 (2.059), 0.193
``rdo_clk``            246     4.641 to 4.684 (4.658), 0.044   2.921 to 2.945 (2.934), 0.025   1.988 to 2.011 (1.999), 0.023
``cfg_clk``            94      4.644 to 4.676 (4.651), 0.033   2.912 to 2.934 (2.918), 0.022   1.970 to 1.987 (1.976), 0.016
``core_clk`` and       128     4.641 to 4.894, 0.253           2.927 to 3.081, 0.153           1.996 to 2.059, 0.063
``rdo_clk`` crossing
registers
``smp_clk0`` to        2,626   1.897 to 2.246 (1.994 to        1.167 to 1.386 (1.227 to        0.748 to 0.912 (0.787 to
``smp_clk3``           each    1.995), 0.349                   1.228), 0.220                   0.788), 0.163
``scan_clk`` in        25,891  4.563 to 5.029 (4.754), 0.466   2.899 to 3.178 (2.998), 0.279   1.918 to 2.191 (2.008), 0.272
``shift``
=====================  ======  ==============================  ==============================  ==============================

Every ``core_clk``, ``rdo_clk`` and ``cfg_clk`` sink, and every ``scan_clk``
sink in ``shift``, lands inside the window of 4.5 to 5.1 ns at the slow
corner, the latest ``scan_clk`` sink 0.071 ns short of its end, and no skew
exceeds 0.6 ns. The groups' ``core_clk`` port registers have mean arrivals
of 4.903, 4.944, 4.895 and 4.882 ns (groups 0 to 3), and in ``shift`` 4.803,
4.733, 4.770 and 4.687 ns against the strip's 4.788 ns. Every sample clock
sink is reached by 2.7 ns, the skew at the ``core_clk`` and ``rdo_clk``
crossing registers is 0.253 ns, and the registers at each level's ports lie
within 0.147 ns of their clock's mean arrival in both modes at every corner
(the bar is 0.25 ns).

The strip's delay chains ahead of its clock muxes and the groups' clock pins
were matched once more on the routed layout (specification, section 8.6).
In run r01, whose chains were matched only at the tree stage, the
``core_clk`` sinks reached 5.149 ns and the ``scan_clk`` sinks 5.435 ns. In
``shift`` each group also delays its ``core_clk`` tree's scan input, so that
its two trees land together (specification, section 8.2). Before that, in
run r08-signoff, the ``scan_clk`` sinks reached 5.239 ns with a skew of
0.703 ns.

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
sample or core domain left reset. A group disabled to change its
``TIME_OFFSET`` and enabled again joins the merge at once, without a
time-clear, and its windows whose trigger lies before the sent time are dropped
and counted in ``DROPPED[g]`` (specification, section 5.2). The effect of
each reset on its crossings is given in the specification, section 2.3.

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

The scan flush of run r03-signoff shifted 256 bits through each of the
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
run r03-signoff on the sign-off command's own extraction of each level at
each corner, are given in the following tables.

.. hold-table-begin

.. Generated by scripts/hold_table.py from the reports of run r03-signoff.
   Rerun the script rather than editing these tables.

=====  =======  ==========  ====================  =========  =========  ===============
Level  Buffers  Area (um2)  Standard cells (um2)  Share (%)  Limit (%)  Worst hold (ns)
=====  =======  ==========  ====================  =========  =========  ===============
group  567      7,171       568,582               1.26       10.0       0.018
strip  477      6,595       422,512               1.56       10.0       0.106
=====  =======  ==========  ====================  =========  =========  ===============

**Group in func**

===============================  =======  ==========  =========  ============  =========
Crossing                         Buffers  Area (um2)  Slow (ns)  Typical (ns)  Fast (ns)
===============================  =======  ==========  =========  ============  =========
sample capture inputs            21       152         0.018      0.340         0.523
smp_clk to core_clk              0        0           not timed  not timed     not timed
core_clk to smp_clk              73       815         not timed  not timed     not timed
ring SRAMs, smp_clk port         133      2,005       0.173      0.108         0.041
ring SRAMs, core_clk port        19       241         0.283      0.151         0.084
link, bus and time-clear ports   224      3,050       0.281      0.171         0.099
scan chain, smp_clk to core_clk  0        0           no path    no path       no path
scan chain, core_clk to smp_clk  0        0           no path    no path       no path
reset ports                      0        0           not timed  not timed     not timed
scan chain ends                  1        7           0.421      0.235         0.128
scan chain within one tree       43       390         0.344      0.213         0.115
template SRAM, core_clk port     39       386         0.221      0.128         0.058
within core_clk                  4        62          0.368      0.223         0.122
within smp_clk                   20       191         0.401      0.231         0.136
===============================  =======  ==========  =========  ============  =========

**Group in shift**

===============================  =======  ==========  =========  ============  =========
Crossing                         Buffers  Area (um2)  Slow (ns)  Typical (ns)  Fast (ns)
===============================  =======  ==========  =========  ============  =========
sample capture inputs            21       152         not timed  not timed     not timed
smp_clk to core_clk              0        0           0.561      0.342         0.213
core_clk to smp_clk              78       853         0.633      0.350         0.188
ring SRAMs, smp_clk port         133      2,005       0.173      0.108         0.041
ring SRAMs, core_clk port        19       241         0.283      0.151         0.084
link, bus and time-clear ports   224      3,050       0.275      0.178         0.082
scan chain, smp_clk to core_clk  0        0           no path    no path       no path
scan chain, core_clk to smp_clk  0        0           no path    no path       no path
reset ports                      0        0           not timed  not timed     not timed
scan chain ends                  1        7           0.414      0.242         0.140
scan chain within one tree       43       390         0.344      0.213         0.115
template SRAM, core_clk port     39       386         0.221      0.128         0.058
within core_clk                  4        62          0.368      0.223         0.122
within smp_clk                   20       191         0.401      0.231         0.136
===============================  =======  ==========  =========  ============  =========

**Strip in func**

================================  =======  ==========  =========  ============  =========
Crossing                          Buffers  Area (um2)  Slow (ns)  Typical (ns)  Fast (ns)
================================  =======  ==========  =========  ============  =========
sample capture inputs             0        0           0.116      0.405         0.574
core_clk to rdo_clk               9        73          0.500      0.289         0.127
rdo_clk to core_clk               23       370         0.757      0.440         0.309
cfg_clk to core_clk               4        36          not timed  not timed     not timed
core_clk to cfg_clk               2        29          not timed  not timed     not timed
cfg_clk to rdo_clk                0        0           no path    no path       no path
rdo_clk to cfg_clk                0        0           no path    no path       no path
event SRAMs, core_clk port        78       967         0.288      0.180         0.115
event SRAMs, rdo_clk port         10       132         0.422      0.239         0.142
event port                        264      4,271       1.420      0.845         0.282
register port                     19       138         2.034      2.001         1.971
links and bus, core_clk to group  0        0           0.910      0.504         0.289
links and bus, group to core_clk  0        0           0.656      0.452         0.336
scan chain, core_clk to group     0        0           4.630      4.493         4.407
scan chain, group to core_clk     0        0           no path    no path       no path
scan chain, rdo_clk to cfg_clk    0        0           not timed  not timed     not timed
reset ports                       0        0           not timed  not timed     not timed
scan chain ends                   1        16          not timed  not timed     not timed
scan chain within one tree        37       328         0.315      0.186         0.106
within cfg_clk                    19       138         0.498      0.291         0.176
within core_clk                   33       270         0.366      0.212         0.122
within rdo_clk                    0        0           0.468      0.267         0.156
================================  =======  ==========  =========  ============  =========

**Strip in shift**

================================  =======  ==========  =========  ============  =========
Crossing                          Buffers  Area (um2)  Slow (ns)  Typical (ns)  Fast (ns)
================================  =======  ==========  =========  ============  =========
sample capture inputs             0        0           not timed  not timed     not timed
core_clk to rdo_clk               9        73          0.547      0.329         0.176
rdo_clk to core_clk               23       370         1.002      0.583         0.382
cfg_clk to core_clk               35       278         0.558      0.306         0.191
core_clk to cfg_clk               21       167         0.374      0.223         0.117
cfg_clk to rdo_clk                0        0           no path    no path       no path
rdo_clk to cfg_clk                0        0           no path    no path       no path
event SRAMs, core_clk port        78       967         0.288      0.180         0.115
event SRAMs, rdo_clk port         10       132         0.422      0.239         0.142
event port                        264      4,271       1.407      0.827         0.272
register port                     19       138         2.009      2.005         1.969
links and bus, core_clk to group  0        0           1.218      0.680         0.405
links and bus, group to core_clk  0        0           0.574      0.309         0.124
scan chain, core_clk to group     0        0           20.978     20.606        20.353
scan chain, group to core_clk     0        0           20.218     20.044        19.931
scan chain, rdo_clk to cfg_clk    0        0           20.305     20.188        20.068
reset ports                       0        0           not timed  not timed     not timed
scan chain ends                   3        45          0.499      0.256         0.117
scan chain within one tree        35       299         0.315      0.186         0.106
within cfg_clk                    19       138         0.498      0.291         0.176
within core_clk                   31       241         0.366      0.212         0.122
within rdo_clk                    0        0           0.468      0.267         0.156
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

The status of both levels of the release as delivered is given in the
following table. Run r10-signoff is the ``make signoff`` of commit 567fed2,
and r03-signoff that of commit 4875782, before the repair of five faults.

===================================  ==================  ==================  ==========================
Check                                Strip               Group               Run (r03-signoff)
===================================  ==================  ==================  ==========================
whole sign-off                       OPEN (mutants)      PASS                r10-signoff (OPEN, PASS)
setup slack, slow, func              +0.565 ns           +0.655 ns           r10-signoff (+0.305, +0.743)
hold slack, every corner and mode    +0.082 ns           +0.021 ns           r10-signoff (+0.106, +0.018)
static IR drop                       0.69 %              0.17 %              r10-signoff (0.63, 0.13)
DRC, LVS                             0, clean            0, clean            r10-signoff
mutants, all and control             25 of 30, 18 of 20  27 of 30, 18 of 20  r10-signoff
flat timing across both levels       PASS                                    r10-signoff
scan flush, four-state reset run     PASS, PASS          PASS, PASS          r10-signoff
clock trees, both levels             PASS                                    r10-signoff
utilization                          PASS                53.17 %             r10-signoff (52.81)
hold buffers, both modes, 3 corners  1.66 %              1.81 %              r10-signoff (1.56, 1.26)
timing from the hand-off folder      PASS                PASS                r10-signoff
===================================  ==================  ==================  ==========================

The open items are these:

* The strip's mutant score is 25 of 30 in the all-modules draw, against the
  26 needed (runs r03-signoff, m01-attempts, r09-signoff and r10-signoff). Three survivors are lost
  resets of registers whose input their own reset synchronizer holds at the
  reset value while the clock runs, one (``reader_down``) is redundant logic,
  and one is a counter bit beyond the testbench's reach. The strip is
  therefore not signed off.
* The time correction of piled-up pulses keeps a known error, and the design
  review lists three further fitter cases that its measurement found. The
  specification, section 4.6, gives the error's size.

11 The 125 MHz grade
====================

Release 1.2 is the 125 MHz grade of release 1.1 (specification, section
12). It drops into release 1.1's place: both levels keep the outline, the
ports, every pin shape and the pin order, and the group keeps its macro
places and orientations and its power grid, which the sign-off's frozen
check and the project's floorplan check hold to release 1.1's layouts (run
r06-g125). The port budgets of section 6.1, the resets and their lengths,
the scan chains and the power feed stay as they are.

11.1 Clocks and budgets
-----------------------

The chip must provide the clocks in the following table. The others keep
the figures of section 4.1.

==============  ==========  ===============================================================
Clock           Period      Requirement at the strip's pin
==============  ==========  ===============================================================
``core_clk``    8.000 ns    main clock from the chip clock block, setup uncertainty 0.240 ns
``rdo_clk``     16.000 ns   ``core_clk`` divided by two, its rising edges aligned with every
                            other rising edge of ``core_clk``, setup uncertainty 0.480 ns
==============  ==========  ===============================================================

The bounds of section 6.1 that follow the core and readout periods become
8.0 ns on ``core_rst_n`` and 16.0 ns on ``rdo_rst_n``. Every other strip
budget is unchanged in nanoseconds. When the strip is timed from its parts,
the group's ``core_clk`` inputs take an input delay of 4.9 ns and its
outputs an output delay of 5.7 ns, in place of the 5.0 and 5.5 ns of
section 6.2 (specification, section 12.2).

The arrivals of the grade's clocks, measured as in section 4.2 on the
sign-off extractions of run r10-g125 at the slow corner, are given in the
following table. Every ``core_clk``, ``rdo_clk`` and ``cfg_clk`` sink, and
every ``scan_clk`` sink in ``shift``, lands in the window of 4.5 to 5.1 ns,
and the registers at each level's ports lie within 0.072 ns of their
clock's mean arrival in both modes (the bar is 0.25 ns). In run r06-g125,
before the repair of five faults, the ``scan_clk`` sinks landed at 4.565 to
4.999 ns.

=====================  ======  ======================  ======
Clock                  Sinks   Slow (ns), mean         Skew
=====================  ======  ======================  ======
``core_clk``           15,055  4.571 to 4.824, 4.699   0.253
``rdo_clk``            246     4.508 to 4.594, 4.559   0.086
``cfg_clk``            94      4.620 to 4.632, 4.627   0.012
``core_clk`` and       128     4.534 to 4.798          0.264
``rdo_clk`` crossing
registers
``smp_clk0`` to        2,634   1.125 to 1.285, 1.198   0.157
``smp_clk3``           each    to 1.200
``scan_clk`` in        25,931  4.564 to 4.902, 4.693   0.338
``shift``
=====================  ======  ======================  ======

The worst hold slack of all paths that ``core_clk`` captures is 0.119 ns,
and of all that ``rdo_clk`` captures 0.126 ns, at the fast corner in
``func`` (run r06-g125). The paths between the two trees are among them, so
an offset between the two clocks at the strip's pins must stay below those
figures.

11.2 Function
-------------

The grade's group clears ``link_horizon_valid`` and ``smp_alive`` after 70
core cycles without a sample (560 ns) instead of 64, so a sample clock may
pause for up to 560 ns between rising edges without taking the group out of
the merge, as release 1.1 allows 556 ns. Software and the register map are
unchanged.


12 Release 1.3
==============

Release 1.3 is release 1.1 with its power recovered (specification,
section 13). It drops into release 1.1's place: both levels keep the
outline, the ports, every pin shape and the pin order, the macro places and
orientations and the power grid, which the sign-off's frozen check and the
project's floorplan check hold to release 1.1's layouts (run r07-lp). The
clocks, port budgets, resets and their lengths, scan chains and power feed
of the earlier sections hold for it unchanged.

12.1 Power plan
---------------

The chip's power plan takes the workload figures of release 1.3 in the
following table, at the typical corner (1.20 V, 25 C) with the workload of
the locked testbench at the release clocks (run r07-lp). Every cell of both
levels sits on the one supply pair, VDD and VSS, and the SRAMs' ``VDD!``
and ``VDDARRAY!`` join VDD inside each level, so each rail carries the whole
current of its level.

======================  ============  ============  ======================  ======================
Level                   Release 1.1   Release 1.3   Current, VDD and VSS    Static drop, VDD / VSS
                        (mW)          (mW)          (mA)                    (share 1.5 %)
======================  ============  ============  ======================  ======================
group, each             32.11         24.40         20.3                    0.03 / 0.03 %
strip, its own cells    15.10         15.34         12.8                    0.61 / 0.45 %
strip with four groups  143.53        112.94        94.1
======================  ============  ============  ======================  ======================

Of each group's figure, 8.47 mW are the writes of its two ring SRAMs, one
a sample, which do not change with the event rate. The rest rises with the
rate of pulses, since the gated registers of the fitter and the
discriminators are clocked only while they work: in the workload the
fitter's registers are clocked in about 5.5 % of the core cycles, and a
saturated group (section 4.6) clocks them in most. The strip's straps are fed at their west and
east ends, as in section 3.2.
