==============================
Strip chains, trees and route
==============================

Runs s05-route and s06-route, the strip on the routed group's views: chains
stitched through the groups, clock trees, repair in both modes, global and
detailed route, slow and fast corners.

1 Chains
========

The strip's own flops form chain 8 (``core_clk``) and chain 9 (``rdo_clk``
then ``cfg_clk``, with a lockup latch of ``rdo_clk`` between them). Each
group chain runs from its strip port through a head register of the
strip's ``core_clk`` tree and its lockup latch into the group, and back
through a tail register. The flush of the strip's routed netlist with the
group's routed netlist passed all ten chains::

  scan_flush: chain scan_in[8] to scan_out[8], 3462 flops, 0 of 256 bits wrong
  scan_flush: chain scan_in[9] to scan_out[9], 336 flops, 0 of 256 bits wrong
  scan_flush: chain scan_in[1] to scan_out[1], 2859 flops, 0 of 256 bits wrong

The latch between ``rdo_clk`` and ``cfg_clk`` made a functional path between
two unrelated clocks (-2.968 ns). It gets the crossing bound of one
``rdo_clk`` period in the functional constraints.

2 Clock trees
=============

``core_clk`` also reaches the groups' own muxes, so its tree starts at the
port and takes in the four group pins and the strip's mux. With the group
pins balanced by their timing views' latency, the strip's own registers
sat 1.1 to 1.3 ns after the groups' registers, and ``rdo_clk`` and
``cfg_clk``, whose trees are short, about 3 ns before ``core_clk``. Hold
repair then padded every link input, 45,100 um2 (9.8 % of the strip's
cells). Delay cells now go ahead of the ``rdo_clk`` and ``cfg_clk`` muxes
and of each group's ``core_clk`` pin until the means meet::

  clocks: rdo_clk behind 5 delay cells, 0.046 ns from core_clk
  clocks: cfg_clk behind 5 delay cells, -0.163 ns from core_clk
  clocks: u_group0/core_clk behind 1 delay cells, -0.235 ns from core_clk

The hold buffers fell to 18,900 um2 (4.3 %).

3 Route
=======

The global route overflowed at the west corner of the SRAM pair (around
x = 3,100 um, y = 1,000 to 1,250 um), where the coincidence stage's wires
turn down under the macros. Less capacity held back on the horizontal
layers brought the overflow from 641 to 247 gcell-edge tracks. Detailed
routing ended with no violation in both runs.

The figures before and after are given in the following table.

=============================  ============  ============  ============
Figure                         Before        After         Both modes
=============================  ============  ============  ============
Hold buffer area (um2)         45,111        18,890        18,636
Global route overflow          641           247           199
Setup WNS, routed (ns)         +0.834        +0.553        +0.502
Hold WNS, routed (ns)          +0.078        +0.042        +0.050
Router violations              0             0             0
Utilization                    75.0 %        74.8 %        74.7 %
=============================  ============  ============  ============

The last column is run s06-route, on the group's views of run g12, which
carry the arcs of ``scan_clk`` as well as those of the functional clocks.
They are written from constraints of their own that leave ``test_mode`` and
``scan_en`` free and keep the functional clocks and ``scan_clk`` apart as
physically exclusive, so that the strip's shift timing reaches into the
groups. Hold repair in shift then added 894 cells, against 455 before.

4 Not checked
=============

The strip's clock insertion is 4.0 to 4.5 ns against the specification's
4.5 to 5.1 ns, and ``scan_clk`` reaches the muxes and group pins without
the trunk delays of the specification's section 8.2, so shift paths
between trees rely on hold repair in shift. The delay cells step by about
0.5 ns, so each matched clock lands within 0.25 ns of ``core_clk``'s mean,
not closer.
