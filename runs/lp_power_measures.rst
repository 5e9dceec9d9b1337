=====================================================
lp-l01 to lp-l06: power measures of release 1.3
=====================================================

Runs lp-l01 to lp-l06 laid out release 1.1's patched RTL at 115 MHz in
``build/lp`` (``make lp-group``, ``make lp-strip``, eight threads) with the
release's synthesis script, floorplan, pin, grid, placement, tree, routing
and repair scripts, release 1.1's frame, and the settings of
``flow/lp/settings.tcl``. Each change was judged at the clock tree stage
with the flow's power estimate (``scripts/power_estimate.tcl``: the stage's
layout at the typical corner with placement parasitics and the workload
activity of release 1.1's sign-off, run r05-eco) beside the slack. On
release 1.1's routed group, with its extraction, the estimate read 32.2 mW
against sign-off's 32.1 mW.

1 Analysis
==========

The power of release 1.1's sign-off (run r05-eco) is broken down by unit,
tree role, register group and SRAM enable in the specification, section
13.2 (``make lp-breakdown BREAKDOWN_RUNS=build/eco/signoff``). Of the
group's 32.1 mW, 8.45 mW are the ring writes that every sample needs, 6.77
mW the tree's 8 and 16 times leaf buffers, and 3.13 mW the discriminators'
delay lines, which shift 182 bits a channel every sample.

2 Runs
======

The estimate of the group at the clock tree stage is given below for each
run, with the flow's setup slack there and the utilization.

========  ===============================================  ===========  ==========  =========  ========  =======
Run       Change                                           Registers    Clock       Total      Setup     Util.
                                                           (mW)         (mW)        (mW)       (ns)      (%)
========  ===============================================  ===========  ==========  =========  ========  =======
lp-l01    release settings, release 1.1's frame            13.3         10.5        32.6       +0.963    52.7
lp-l02    group fences released, leaves of 2, 4 and 8      13.3         7.57        29.6       +1.093    52.2
          times buffers, gate buffers of 4 times
lp-l03    RTL patch of ``lp/rtl.patch`` added              10.6         7.40        26.8       +1.118    52.4
lp-l04    leaves of 2 and 4 times buffers only             10.7         7.38        26.8       +0.864    52.9
========  ===============================================  ===========  ==========  =========  ========  =======

Runs lp-l02 to lp-l06 also drove each clock gate's registers through a 4
times buffer. At sign-off one such gate of the group, whose registers
stand up to 750 um apart, gave a clock slew of 176 ps against the 150 ps
allowed at the typical corner (run lp-l07), so the gates keep the release's
8 times buffers from run lp-l09 on.

With the 8 times gate buffers the routed group came to 53.04 % (run
lp-l09), over the 53 % allowed. Its repair on the global routes had found
no setup miss, then resized 522 cells and added 301 buffers on paths within
its 0.2 ns margin. With a margin of 0.1 ns it added none of them, and the
group routed at 52.90 % with setup +1.048 ns and hold +0.057 ns after the
ECO stage (run lp-V1), so release 1.3's group keeps 0.1 ns (run lp-l10 on).

Run lp-l04 saved nothing over lp-l03 and deepened the trees: the sample
clock's sinks came 2.47 ns after its pin on average (limit 2.7 ns), the
core clock's skew rose from 0.33 to 0.67 ns, and the shift stage's repair
took the group to 52.9 %. Its settings were dropped.

The estimate of lp-l03 counts the new ring registers, whose names release
1.1's activity does not hold, as clocked in half the cycles, so it reads
high. Sign-off's power check on the routed group of run lp-l05, which
simulates the patched RTL itself (``signoff run signoff/group_lp.toml
--only power,goals``), read 24.241 mW:

.. code-block:: text

   figures: power_mw=24.241

The classes of lp-l05's group against release 1.1 are given below.

==========================  ============  ============
Class                       r05-eco (mW)  lp-l05 (mW)
==========================  ============  ============
Clock tree and clock gates  10.052        6.370
Registers and latches       13.332        9.023
Logic                       0.255         0.380
Macros                      8.469         8.469
Total                       32.107        24.241
==========================  ============  ============

The discriminators went from 5.84 to 1.95 mW (the ring's 676 bits draw
0.235 mW, clocked at 7.7 M edges a second each) and the tree at the level
from 9.22 to 5.23 mW. Logic rose by 0.13 mW with the ring's read
multiplexers.

3 Strip
=======

The strip's own cells estimate 15.0 mW on the routed layout of run lp-l06
against 15.1 mW in release 1.1: its trees took the same small leaves, but
its clock class stayed near 6 mW. Its figure is 4 times the group's and its
own, so about 112 mW against the target of 122.00 mW.

Run lp-l06 is the whole layout of both levels with the settings kept
(``make lp-handoff``, 9 min 49 s): group setup +0.982 ns and hold +0.062
ns after the ECO stage at 52.7 %, strip +0.429 ns after its ECO stage at
73.7 %, both with no overflowed gcell edge after global routing
(``runs/lp_global_route.rst``).

4 Not checked here
==================

The estimates are the flow's figures at the typical corner, not
sign-off's. The strip's estimate leaves the groups out, because their
timing view carries no power. Hold, IR drop and the other checks of both
levels are sign-off's, in the run record of ``make lp``.
