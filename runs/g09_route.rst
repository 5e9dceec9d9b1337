==================
Group routing
==================

Run g09-route, global route with repair and antenna repair, fill, detailed
route on Metal2 to Metal5 and extraction, slow and fast corners.

1 Global route
==============

With the capacity held back as the closing notes suggest (0.65 on Metal2,
0.5 on Metal3, 0.15 above), the global route ended with overflow at the
corners of the fences, where the sample band, the FIFO and the fitter meet
(around x = 540 to 626 um, y = 280 to 360 um). 549 tracks overflowed on
407 gcell edges, 446 of them on Metal2 and Metal3, while no layer was more
than 38 % used. The router's report is kept with the tools' log excerpts.

Less held back cleared most of it, as given in the following table. The
flow keeps 0.35, 0.2 and 0.05. More rounds of the router at the first
setting changed nothing.

======================================  ================  ===========
Capacity held back (Metal2/3/4/5)       Overflow, tracks  WNS (ns)
======================================  ================  ===========
0.65 / 0.5 / 0.15 / 0.15                549               +0.165
0.5 / 0.3 / 0.15 / 0.15                 60                +0.967
0.4 / 0.25 / 0.1 / 0.1                  10                +0.983
0.35 / 0.2 / 0.05 / 0.05                7                 +0.669
======================================  ================  ===========

The last few tracks of overflow are single edges, and detailed routing
cleared them with no violation left in every run.

2 Detailed route
================

Fill (``sg13g2_fill_1`` to ``_8``, no decap) goes in before the router. An
antenna diode stands beside the first gate of every input, for the strip's
wires that reach the group through its abstract. The router and the
antenna check then report no violation and no net or pin over an antenna
rule.

Timed straight from the extractor, the slow corner took the fast corner's
wires (clock insertion 1.10 ns against 1.65 ns from the written SPEF) and
showed a false hold miss of -0.50 ns. The flow therefore reads its own SPEF
back before it reports.

The figures at each stage of the run kept for sign-off (run g10) are given
in the following table, from ``reports/*.rpt``.

=========  ==========  ==========  =========  ==========  ==========
Stage      Setup WNS   Hold WNS    Cells      Cell area   Utiliz.
           (ns)        (ns)                   (um2)
=========  ==========  ==========  =========  ==========  ==========
place      +0.911      -0.653      24,240     532,510     47.9 %
cts        +1.045      +0.057      25,552     567,359     49.7 %
cts_shift  +2.674      +0.053      25,617     568,060     49.8 %
grt        +0.755      +0.051      26,756     581,958     50.5 %
route      +0.943      +0.047      26,756     581,958     50.5 %
=========  ==========  ==========  =========  ==========  ==========

Setup is read at the slow corner and hold at the worst of slow and fast.
The placed hold figure is with ideal clocks. The ``cts_shift`` row is in
shift, the others in functional mode.

3 Not checked
=============

The flow's own timing uses the nominal extraction rules. Sign-off scales
their capacitance by 1.12 for the slow corner, and its first run found a
clock-gate enable 0.09 ns short that the flow had passed by 0.5 ns
(run g10).
