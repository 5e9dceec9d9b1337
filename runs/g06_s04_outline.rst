==================================
Provisional outline of group, strip
==================================

Runs g06-outline and s04-outline, placement of the group and the strip at
the slow corner with ideal clocks.

1 Cause
=======

The synthesized group is larger than the plan assumed: about 20,300 cells,
5,716 registers and 416,000 um2, against 18,000 cells and 383,000 um2. At
the RTL-freeze outline of 1,920.00 by 914.76 um the placed group read
52.6 %, over the 42 to 49 % that the floorplan check allows at placement::

  report: place, setup WNS 0.242 ns, utilization 52.6 %, 24046 cells
  check_floorplan: utilization: 52.6 % is outside 42.0 to 49.0 %

2 Fix
=====

The core is sized from the placed cell area of that run. 531,000 um2 of
cells and 381,020 um2 of macros at 48 % need 1.900 mm2. At the core's width
of 1,910.40 um that is 264 rows (997.92 um), so the die grows by 24 rows to
1,920.00 by 1,005.48 um. The macro row, pin gap (102.35 um), sample band
and fences keep their structure.

The strip is rebuilt in whole sites and rows around the new group: groups
at x = 40.32 + 1,940.16 g and y = 15.12, channels of 20.16 um (42 sites),
and a north band of 415.80 um. Its die is 7,821.12 by 1,455.30 um, 5.37
times as long as it is tall. The group origin moved from (40.00, 7.56),
which was off the site grid, to (40.32, 15.12) as the specification's
strip outline gives it.

The figures before and after are given in the following table.

==========================  ================  ================
Figure                      Before            After
==========================  ================  ================
Group die (um)              1,920 x 914.76    1,920 x 1,005.48
Group core area (mm2)       1.733             1.906
Group utilization, placed   52.6 %            47.8 %
Group setup WNS, placed     +0.242 ns         +0.653 ns
Strip die (um)              7,820 x 1,364.58  7,821 x 1,455.30
Strip utilization, placed   72.4 %            74.2 %
Strip setup WNS, placed     -0.516 ns         +0.534 ns
==========================  ================  ================

The strip's placement window in its floorplan check moves from 68 to 75 %
to 70 to 76 %, because the groups and SRAMs alone now take 70.9 % of its
core.

3 Not checked
=============

The specification's outline tables (sections 7.2, 7.5 and 7.6) and the
power sources of the group's sign-off configuration still give the old
outline. The strip's IR sources were not moved to the taller die.
