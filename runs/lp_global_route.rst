=====================================================
lp-x06 to lp-x15: global routes of release 1.3
=====================================================

Release 1.3 goes to detailed routing with no gcell edge over its capacity
at either level. Releases 1.0 to 1.2 went there with the strip overflowed
at the west corner of the SRAM pair (152 to 306 track edges). The runs
below repeated the strip's stages to global routing on release 1.3's group
views (``make grt-strip`` with the derivative's settings into scratch
folders, about 40 s a run). The figure read is the router's final
congestion report, whose total the flow now prints after the stage
(``grt: N gcell edges over capacity after global routing``). The router's
last overflow line comes before its last round and can read a few edges
where the final report reads none, as it did at the group (2 against 0).

1 Cause
=======

The release strip's congestion report put 153 of its overflowed edges
between x = 2900 and 3300 um and y = 950 and 1200 um, at the west corner
of the SRAM pair (the west SRAM starts at x = 3150 um, y = 1171.8 um).
108 of them were horizontal: the coincidence stage, west of the pair, and
the event buffer's write side under it meet there. With the horizontal
layers freed, the rest were vertical, in the gcell column at x = 3153.6 um,
whose Metal2 capacity was 11 tracks against 31 beside it. The band's
TopMetal1 strap at x = 3155.8 um comes down to every rail there by a via
stack, which takes most of Metal2 in that column, and the cells placed
under it filled the rest with their pins.

2 Runs
======

The runs are given below, each on the one before it unless it says so.

=======  =================================================  ===============  ==============================
Run      Change                                             Edges over       Where
                                                            capacity
=======  =================================================  ===============  ==============================
lp-l05   release settings of the strip                      166              x 3000 to 3300, y 950 to 1200
lp-x06   nothing held back on Metal3 and Metal5             14               column x = 3153.6
lp-x07   Metal2 held back 20 %, nothing on Metal4           5                column, SRAM edge row
lp-x08   40 % density over 90 um at the corner              134              spread along the band;
                                                                             dropped
lp-x09   SRAM halo 15 um (on lp-x07)                        9                dropped, see below
lp-x10   Metal2 held back 10 %                              6                column
lp-x11   no cell within 4 um of the corner strap, below     7                SRAM edge row, x 3146 to 3190
         the SRAMs
lp-x13   band fences at 50 % density                        6                column, SRAM edge row
lp-x14   nothing held back on Metal2                        1                SRAM edge row, an edge of
                                                                             capacity 0
lp-x15   200 rounds for the router                          1                the same edge
lp-D     band fences at 45 % density                        0
lp-l07   the same settings, with the group's views after    1                SRAM edge row, an edge of
         the patch's second review                                           capacity 0
lp-E1    band fences at 40 %                                0                logic under the SRAMs at 76 %
lp-E2    400 rounds for the router                          1
lp-F1    band fences at 40 %, link receivers at 60 %        0                logic under the SRAMs at 40 %
lp-F2    band fences at 45 %, link receivers at 60 %        0                tightest area 136 %
lp-F3    band fences at 50 %, link receivers at 60 %        8
=======  =================================================  ===============  ==============================

Run lp-l07 showed that lp-D's result stood on one edge: the group's new
views moved the strip's timed placement a little, and one wire again took
the edge of no capacity at the corner. The link receiver of group 1 lies
under that corner, and at a lower fence density it grew taller and pushed
the fence of the logic under the SRAMs up, to 76 % (lp-E1). With the
receivers kept at the release's 60 %, that fence stays at 40 %, and fences
of 40 or 45 % for the coincidence stage and the merger both reached 0.

Runs lp-x06 to lp-x10 read the router's last overflow line, which the
flow printed then. Two more runs reached 0 with larger SRAM halos (15 um
across and 10 by 15 um), but the SRAMs' power grid is cut back by the
halo, so they would have changed the power grid of release 1.1, which
release 1.3 keeps. A column clear of cells 16 um wide left one edge.

The strip keeps the layers' whole capacity, 200 rounds, the clear column
under the corner strap, the coincidence stage and merger at 45 % and the
link receivers at 60 % (``flow/lp/settings.tcl``). The whole layout of run
lp-l06, at lp-D's settings, routed with no violation and no antenna fault,
and met setup by +0.429 ns after its ECO stage:

.. code-block:: text

   grt: 0 gcell edges over capacity after global routing
   [INFO DRT-0199]   Number of violations = 0.
   report: eco, setup WNS 0.429 ns, utilization 73.7 %, 21084 cells

3 Group
=======

The group's final congestion report read no edge over capacity at lp-l05
and lp-l06 with the release's settings. Runs lp-G1 to lp-G8 tried other
layer shares, a lower pin-gap density, wider halos and the fences kept;
none read less, and keeping the fences read 5.

4 Not checked here
==================

The scratch runs were stopped at global routing, so their detailed
routing and timing were not read. The groups' abstracts carry no antenna
figures, so the strip's wires to them are judged in the merged GDS only.
