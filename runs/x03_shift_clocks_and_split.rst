=====================================================================
x03: scan_clk landing in shift, and nets over a limit after the ECO
=====================================================================

Run r08 left two layout faults after the repair of five faults. In
releases 1.0 and 1.1 the clock-tree check failed in ``shift`` at the slow
corner, and release 1.2's strip kept three capacitance misses after its
last repair stage. Run x03 is a set of trials in clone s1 (release 1.0,
``THREADS=8``) and in a copy of release 1.2's strip build, from commit
d2f9271 with the changes below.

1 Shift landing of release 1.0
==============================

On sign-off's extraction of r08's databases, each group's sinks spread over
0.65 to 0.70 ns, and the whole strip over 0.703 ns. Within a group the two
trees differ, as the following lines for group 0 show (midpoint of early
and late arrival at the slow corner, ns from the ``scan_clk`` port).

.. code-block:: text

   u_group0 u_smp_clk_mux  n=2626 min 4.894 med 4.956 max 5.239   mux output 4.029
   u_group0 u_core_clk_mux n=2866 min 4.589 med 4.663 max 4.725   mux output 3.833

``scan_clk`` reaches the ``smp_clk`` mux at the group's south edge 0.2 ns
after the ``core_clk`` mux, and the ``smp_clk`` tree behind it is about 0.1
ns longer and has a tail of late sinks. The group's ``core_clk`` tree
therefore gets delay cells ahead of its mux's scan input, at the tree stage,
until its mean lands within 0.1 ns of the ``smp_clk`` tree's. The group took
two fine delay cells. On the flow's extraction scaled as sign-off scales it,
with r08's strip, group 0 then read as follows.

.. code-block:: text

   u_group0 u_smp_clk_mux  n=2626 min 4.840 med 4.902 max 5.160
   u_group0 u_core_clk_mux n=2866 min 4.947 med 5.028 max 5.083
   u_group0 mean late 5.232 (4.962 before), mean midpoint 4.982 (4.725 before)

The group's spread fell from 0.60 to 0.32 ns on that extraction. Its
latency from the ``scan_clk`` pin grew by 0.25 to 0.27 ns (late) and 0.23 to
0.26 ns (midpoint) in the four groups, so the strip's figures became 2.11 ns
and 2.20 ns. The shift hold repair between the two trees needed fewer
buffers, and the group routes at 53.17 % with 26,262 cells (53.36 % and
26,609 cells in r08).

With the strip's ``scan_clk`` trunk as before, a repeater every 400 um, the
longer group latency made the placement's shift trees land at 5.248 ns
instead of 4.97 ns, and on the routed layout group 3 stayed 0.236 ns after
its target with its one delay cell at the fastest master. Each repeater
costs more than the wire that it drives, so the trunk now has one every
800 um. The trees then landed at 4.970 ns, and the routed matching brought
every delay chain within 0.052 ns of its target (group 3 -0.052, the muxes
-0.024 to +0.029).

Sign-off's extraction of these databases (``signoff run --only
parasitics`` on each level) gave the following with the project's clock-tree
script. Every mode and corner passed.

.. code-block:: text

   clock_tree: shift slow    scan_clk    25891 sinks  4.640 to 5.067 ns  mean 4.794  skew 0.427
   clock_tree: shift typical scan_clk    25891 sinks  2.912 to 3.213 ns  mean 3.024  skew 0.301
   clock_tree: shift fast    scan_clk    25891 sinks  1.929 to 2.226 ns  mean 2.025  skew 0.298
   clock_tree: func  slow    core_clk    15047 sinks  4.660 to 5.025 ns  mean 4.881  skew 0.365

==============================  ==================  ==================
Figure, release 1.0             r08                 x03
==============================  ==================  ==================
``scan_clk`` sinks, slow        4.536 to 5.239 ns   4.640 to 5.067 ns
``scan_clk`` skew, slow         0.703 ns            0.427 ns
group utilization               53.36 %             53.17 %
group cells                     26,609              26,262
==============================  ==================  ==================

2 Releases 1.2 and 1.3
======================

The same group settings gave the groups of releases 1.2 and 1.3 one delay
cell each. With their r08 strips, their trees had landed together already,
and the cell put the ``core_clk`` tree after the ``smp_clk`` tree:

.. code-block:: text

   release 1.2, group 0   before: smp 4.596 to 4.756, core 4.576 to 4.676   after: smp 4.569 to 4.728, core 4.742 to 4.845
   release 1.3, group 0   before: smp 4.711 to 4.872, core 4.711 to 4.881   after: smp 4.588 to 4.754, core 4.780 to 4.954

Both release their group fences after placement, which lets each tree's
leaves cluster where their registers stand. Their settings therefore leave
the group's scan input matching out, and keep the 400 um trunk and the
group latencies of 1.85 ns and 1.956 ns. Their groups were built again with
``final.def`` equal to r08's (f1f6b73a, 78ef73b9).

3 Release 1.2's last repair stage
=================================

Release 1.2's strip ECO stage ended with three nets over the 0.30 pF limit
on the scaled extraction. Each was driven by a buffer that the stage's own
design repair had added, west of ``u_event_lo``, with its load under the
macro about 260 um away, and each was routed east over the macro to the pin
gap and back under it:

.. code-block:: text

   load_slew6642/X                         0.30    0.35   -0.05 (VIOLATED)
   max_cap6644/X                           0.30    0.34   -0.04 (VIOLATED)
   max_cap6647/X                           0.30    0.31   -0.01 (VIOLATED)
   Net net6484   Wire capacitance: 0.309   (unscaled)

Three remedies were tried on that database. Design repair on the global
routes, with every other net held, saw 0.029 to 0.067 pF on these nets and
changed nothing. Routing again the 2,661 nets within 40 um of them left the
three at 0.06 to 0.08 pF but put another net (``rebuffer2514/X``) at 0.32
pF. A buffer at the point of the wire farthest from the driver and loads
halves the wire that each driver sees, and the stage now does that for each
net still over a limit, then routes again, up to two more times:

.. code-block:: text

   eco: round 2 splits 3 nets over a limit
   eco: net6484 split by eco_split_0 at 3836.7 1256.2 um
   eco: 4 misses after round 2
   eco: round 3 splits 2 nets over a limit
   eco: after_3 func  slow         setup  slack    0.140 ns
   eco: after_3 func  fast         hold   slack    0.076 ns
   eco: 0 misses after round 3

Setup and hold stayed as after the first round. The other releases' strips
and every group had no miss after the first round, so the extra rounds do
not run for them.

4 Not run
=========

The trials were not signed off. The sign-off of the rebuilt releases is run
r09.
