==========================================
Group placement with data-flow fences
==========================================

Runs g02-fences and g03-fitter-wide, group partition, global placement at
the slow corner.

1 Cause
=======

Run g02 was the first placement of the group RTL. The sample domain was
fenced into a band along the south edge, each channel's CFD and baseline
under its half of a ring macro, and the fitter under ``u_templates``. The
fitter fence was sized to the height left between the band and the macro
row, which put its 5,942 cells at 65 % of the box::

  fence: fitter       5942 cells    154431 um2 in   529.0 x  447.4 um at  695.3  260.8, 65.3 %
  [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
  [INFO GPL-0047] Routing estimate: top 1% at 4.628 of the target

2 Fix
=====

The fitter fence now widens to both sides of ``u_templates`` until its cells
fill half of it, as do the sample fences. Run g03 placed the fitter at 50 %,
and the placer no longer raised its density. Its worst slack moved from
-0.54 to -2.10 ns, on paths from ``cbus_req`` through 17 to 21 cells into
the fitter and the trigger FIFO. Those paths belong to the RTL of that
time; in run g05 the configuration bus inputs meet timing.

The figures of both runs are given in the following table.

=========================  ===========  ===============
Figure                     g02          g03
=========================  ===========  ===============
Fitter fence density       65.3 %       50.0 %
Setup WNS (core_clk)       -0.538 ns    -2.103 ns
Worst path start           cbus_req     cbus_req
Utilization                53.2 %       53.3 %
Density overflow           0.097        0.097
=========================  ===========  ===============

3 Not checked
=============

Both runs are placement only: no clock tree, hold repair or routing. Hold
slack is read with ideal clocks and is not meaningful yet.
