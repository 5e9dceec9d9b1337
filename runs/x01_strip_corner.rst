===================================================================
x01, x02: the repaired strip at the SRAM pair's west corner
===================================================================

The repair of the merger (specification, section 5.2) added logic to the
strip, and its first layouts did not route. Runs r08-a to r08-c are the
first ``make eco-layout`` of the repaired RTL in the release clone
(``THREADS=8``), and runs x1 and x2 are ``make route-strip`` at
``THREADS=6`` in copies of that build with one setting changed.

1 Cause
=======

With the release's settings, the strip's global routes overflowed at the
west corner of the SRAM pair, where the coincidence stage's wires turn
under the macros, and detailed routing left shorts:

.. code-block:: text

   grt: 526 gcell edges over capacity after global routing
   [INFO GRT-9011] Tightest area (3168.0, 1180.8) (3196.8, 1209.6) um: 166% of what detailed routing can fill
   [ERROR RCX-0577] 518 faults of the layout; no parasitics are kept.

Release 1.3's measures at that corner (fences at 45 %, link receivers at
60 %, a cell-free column under the band strap, whole layers, 200 rounds)
brought it to 15 edges and a clean detailed route, but the strip's last
repair stage could not route its 146 changed cells there (28 faults left).
The first merger repair had put three 32-bit compares and the 32-bit sent
time into each link receiver, and group 1's receiver stands right at that
corner. The merger now makes those decisions on its own copies of the heads
and horizons and sends each receiver one discard bit, which brought the
receivers back to 466 cells and the strip from 15,537 to 15,023 cells.

With that RTL the global routes had 6 edges over capacity, and the detailed
router gave up after six rounds with 673 faults. They lay in one column,
x = 3,110 to 3,170 um and y = 950 to 1,200 um, around the band strap at
x = 3,155.8 um, whose via stacks take most of the lower layers, beside group
1's link receiver (its fence from x = 3,004.5 um) and the coincidence
stage's east edge (x = 3,145 um):

.. code-block:: text

   [WARNING DRT-9910] 673 violations are left after 6 rounds; this call does not close the route.
   place: no cells within 4.0 um of the band strap at 3155.8 um, below the SRAMs

2 Fix
=====

The cell-free column around that strap was widened. Both widths routed
clean, and 16 um, the narrower, is the setting (``corner_strap_clearance``
in ``flow/strip/settings.tcl``, for every release).

The runs are given in the following table.

======  ==========================================  =========  ===============  ==========
Run     Settings and RTL                            Overflow   Detailed route   Strip ECO
======  ==========================================  =========  ===============  ==========
r08-a   release settings, first merger repair       526        518 faults       not run
r08-b   corner measures, first merger repair        15         0                28 faults
r08-c   corner measures, merger decides (8 um)      6          673 faults       not run
x2      as r08-c, 24 um                             5          0                not run
x1      as r08-c, 16 um                             0          0                not run
======  ==========================================  =========  ===============  ==========

The layout tool's results depend on its thread count, so the release
databases come from the release run at ``THREADS=8`` with this setting, not
from run x1.

3 Scan port buffers and the last violations
===========================================

At ``THREADS=8`` with the 16 um column (run x02-a) the strip routed, but its
last repair stage left two capacitance misses in each mode. The kept output
buffer of ``scan_out[4]`` stood at x = 4,934 um, beside the tail of group
2's chain, and drove a 4.9 mm wire to its pin on the west edge, which repair
does not buffer:

.. code-block:: text

   [WARNING RSZ-9601] The capacitance limit, less the margin, is still not met at 2 driver(s), such as output377/X.
   eco: 4 misses after

The scan ports' buffers are now fenced beside their pins. With them
the global routes had 4 edges over capacity at the same corner, and the
detailed router stopped with two Metal5 shorts over ``u_event_lo`` (run
x02-b):

.. code-block:: text

   [WARNING DRT-9910] 2 violations are left after 8 rounds; this call does not close the route.
   violation type: Short  srcs: net:u_coincidence.stage_data\[42\] net:net6015  on Layer Metal5

The router stops when its count falls too slowly, and a further call goes
on only after an edit. The route and ECO stages now take the wires off the
nets that a violation names and route them again from new guides, up to
three times (``flow/common/reroute.tcl``).
