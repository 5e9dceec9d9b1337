=====================================================
g125-l01 to l04: layout of the 125 MHz grade
=====================================================

Runs g125-l01 to g125-l04 laid out the patched RTL of release 1.1 at the
125 MHz grade (``make g125-group`` and ``make g125-strip`` with
``GRADE=125``, four to six threads) in ``build/g125``, with the release's
synthesis script, floorplan, pin, grid, placement, tree, routing and repair
scripts. Each run went from synthesis to the final database of both levels
in under ten minutes, so each change was judged on a whole pass, with the
placed and globally routed slack read first. The figures are the flow's own
reports at the slow corner with OCV and uncertainty, before extraction.

1 First pass (g125-l01)
=======================

Synthesis met 8.00 ns by its own estimate with 0.05 ns to spare (20,220
cells, against 20,214 at 8.70 ns for release 1.1). Both levels closed at
their first pass, with the group at 53.3 % and the strip's worst path at
+0.174 ns after its repair. The group's sign-off then failed its frozen
check against release 1.1:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 126 s
           fail pins: 202 changes: cbus_rdata[16] (was Metal2 1132.7 948.06 1132.9 948.78,
                is Metal2 1128.38 948.06 1128.58 948.78), ...
           fail pin_order: 172 changes: ...

The pin placer orders the pin gap's ports by the netlist that it is given,
and the grade's netlist differs from the release's, so the grade did not
drop into release 1.1's place. The fix was a frame: the floorplan check
writes die, core, macro places and orientations and every pin shape of
release 1.1's layouts, the grade's floorplan places each port at its
release shape (``flow/grade/frame_pins.tcl``), and the floorplan check
holds both levels to the frame.

2 Ports from the frame (g125-l02)
=================================

With the frame the group closed as before, but the strip's placement read
-6.366 ns on the sample resets into the groups:

.. code-block:: text

   in-reg   -6.366    smp_clk0       1  smp_rst_n0      u_group0/smp_rst_n
   in-reg   -1.264    core_clk      16  core_rst_n      u_group3/core_rst_n

The group's timing view gave ``smp_rst_n`` a setup arc of 11.56 ns at the
slow corner, against 6.73 ns in release 1.1. Inside the group the port
reached its synchronizer 280 um away through 70 repair buffers (7.8 ns),
placed in turn east of, west of and north of the sample band. The band is
an exclusive fence, and the synchronizer stands in it. Each repair buffer
of a net into the fence joined no group, was legalized outside it, and
lengthened the wires that the next round of repair buffered again. The
released group has the same chains (639 buffers of that kind in all),
which the slower clock left inside its bounds.

The strip had met the same fault and lets its fences go once placed. The
grade's group now does so too (``block(release_fences)`` in
``flow/grade/settings_125.tcl``).

3 Fences released after placement (g125-l03)
============================================

The arc of ``smp_rst_n`` fell to 3.72 ns and that of ``core_rst_n`` to
4.23 ns. The group lost 797 cells and 0.7 points of utilization, and the
strip closed with +0.630 ns.

4 Budgets of the grade (g125-l04)
=================================

Run b125 derived the group's budgets again at 8.000 ns (specification,
section 12.2). With an input delay of 4.9 ns and an output delay of 5.7 ns
the group's worst paths are its link outputs (+0.123 ns, ``link_data[28]``,
2.06 ns from register to pin), and the strip closed with +0.432 ns.

The flow's figures of each run are given in the following table, with the
group first and the strip after the slash.

========  =================  =================  =================  ===============  ===============
Run       Placed WNS (ns)    Global route (ns)  Final WNS (ns)     Cells            Utilization
========  =================  =================  =================  ===============  ===============
l01       -0.128 / -0.955    +0.480 / +1.093    +0.423 / +0.174    26,508 / 20,966  53.3 / 73.7 %
l02       -1.022 / -6.366    +0.442 / -3.545    +0.438 / -3.476    26,608 / 20,971  53.3 / 73.7 %
l03       -1.022 / -1.022    +0.382 / +0.970    +0.375 / +0.630    25,811 / 20,875  52.6 / 73.7 %
l04       -1.027 / +0.586    +0.119 / +0.924    +0.123 / +0.432    26,326 / 21,066  52.8 / 73.7 %
========  =================  =================  =================  ===============  ===============

Global routing overflowed on 1 to 5 track edges in the group and on 152 to
306 in the strip, all cleared by detailed routing, as in the release. No
change of the RTL was needed. The sign-off of the l04 layouts is recorded
with the end-to-end run of ``make g125``.
