==============================
Group on the frozen outline
==============================

Runs g15 and g16 built the group on the outline fixed at RTL freeze, 1,920.00
by 948.78 um, from the committed flow, and judged it with sign-off.

1 Outline
=========

The first full pass (g14-route) routed 571,391 um2 of standard cells on a
provisional core of 264 rows, at 50.0 %. With the 381,020 um2 of macros
these need 1,797,002 um2 of core at 53 %, which the core's width of
1,910.40 um reaches at 248.9 rows. The core was cut to 249 rows (941.22 um)
and the die to 251 rows. The macros stay against the north edge, and every
band below them is sized from its cells, so only the floorplan settings
changed.

The placement window of the CI floorplan check moved from 42 to 49 % to 48
to 51 %, from the growth of 7.6 % that g14 showed between placement and the
routed layout.

2 Hold into the ring's address pins
===================================

Run g15-signoff, with the flow's hold margin of 0.05 ns, passed every layout
check it ran (placement, grid, routing, antenna, LVS) and the equivalence,
bench, gatesim and constraint checks, but missed hold at the fast corner::

  hold/func/fast_1p32V_m40C: -0.022802 ns, u_ring_writer.ring_address[0]$_DFF_PP0_/Q
    to u_ring0.u_macro/A_ADDR[0]; 4 of 11241 endpoints miss, by 0.05164 ns in all

The flow repairs hold on estimated wires, and the extracted wires into the
macro's pins came out faster. The hold margin went to 0.10 ns. Hold buffers
were 8,259 um2 (1.45 % of the standard cells) before, so the budget of 10 %
is far away. The IR check could not run, because two feed points of the
group's configuration lay above the shorter grid; they were drawn again from
the grids with scripts/power_sources.py.

3 Figures
=========

The following table compares the two runs.

====================  ==============  ==============
Figure                g15             g16
====================  ==============  ==============
setup WNS, flow       +0.785 ns       +0.822 ns
hold, sign-off fast   -0.023 ns       passed
utilization, routed   52.8 %          52.8 %
DRC                   see below       not run
====================  ==============  ==============

Run g16 was judged only for slack, clocks, electrical and IR drop
(``--only``); its whole run follows with the other changes of this round.
