=====================================
Group scan chains and clock trees
=====================================

Runs g07-chains and g08-trees, group placement with stitched chains, then
the clock trees with timing and hold repair in both modes, slow and fast
corners, estimated wires.

1 Scan chains
=============

The chains are stitched after a first placement. Each clock tree holds one
chain, ordered by location so that it leaves the pin gap, runs down the
west half and back up the east half in stripes, and ends in a lockup latch
(``sg13g2_dllrq_1``) beside its last flop::

  stitch: chain 0 from scan_in[0] to scan_out[0] on smp_clk, 2603 flops
  stitch: chain 1 from scan_in[1] to scan_out[1] on core_clk, 3113 flops

The latch launches ``scan_out`` on the falling edge, which broke the link
budget that the functional constraints had given the idle scan ports
(-2.128 ns on ``scan_out[1]``). The scan ports now get the strip's bound of
20 ns in functional mode, and the group's configuration no longer asks
functional budgets of them. Placed setup WNS went back to +0.718 ns.

The flush simulation shifted 256 pseudo-random bits through both chains of
the placed and of the routed netlist with no error. On a netlist with the
first scan input tied low it failed as it should::

  scan_flush: chain scan_in[0] to scan_out[0], 2603 flops, 121 of 256 bits wrong
  scan_flush: chain 0 FAILS

2 Clock trees
=============

The tree builder hung every clock gate near the root of its tree, with a
sparse subtree of its own below it. The 512 registers of the trigger FIFO
and the gated settings registers were clocked 0.6 to 0.7 ns after the rest
of ``smp_clk``, and repair of the tree could not close that. Copies of the
gates made at the leaves were too weak to drive eight registers (clock
slew up to 1.0 ns). The tree that was kept copies each gate until every
copy serves at most eight registers that lie together, drives them
through one ``sg13g2_buf_8`` beside it, and builds the trees only behind
the clock muxes, which now stand at the core's edge next to their ports.

The insertion delays at the slow corner, from the group's clock pin and
with estimated wires, are given in the following table. Macro clock pins
are left out of the register spread.

================================  ===============  ===============  ==========
Tree                              smp_clk (ns)     core_clk (ns)    Slew (ns)
================================  ===============  ===============  ==========
Builder alone                     1.99 to 2.70     1.91 to 2.01     0.19
Builder, skew bound 0.1 ns        1.75 to 2.42     1.80 to 1.94     0.20
Same, repaired four rounds        1.86 to 2.44     1.80 to 1.94     0.22
Gates copied at the leaves        1.41 to 1.64     1.63 to 1.75     1.00
Copies with a buffer each         1.23 to 1.42     1.53 to 1.63     0.19
================================  ===============  ===============  ==========

3 Wide nets
===========

The first sign-off run showed the resets strung out by repair as chains of
up to 50 slew buffers (10.7 ns from the reset synchronizer to a register).
The scan enable and both synchronized resets now get buffer trees of
``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` branches, built by location
after a first placement without timing. The timed placement then runs
again from the start::

  trees: 3 wide nets, 1312 buffers
  report: place, setup WNS 0.911 ns, utilization 47.9 %, 24240 cells

With a tree on the tie net of the registers without reset as well, placed
WNS fell to -0.235 ns on the trigger arbiter's paths, against +0.195 ns
without it. Tie nets are therefore left to repair, which copies the tie
cells. The last figure above also has a buffer at every port.

4 Not checked
=============

The trees' insertion delay is judged on estimated wires here. Routed, the
``smp_clk`` tree grew by 0.2 to 0.5 ns between runs (run g09-route).
