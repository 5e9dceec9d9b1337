=====================================
r07: make lp, release 1.3 end to end
=====================================

Run r07-lp is ``make lp`` from a fresh clone of commit 21e38a6, with
``build/`` linked to an empty folder and ``THREADS=8``, from 23:00. The clone
stood beside the locked limits, so the lock check ran at both levels. The
target ran in one invocation and ended with ``lp: PASS`` after 1 h 59 min
(23:00 to 00:59). While its strip was judged,
``make g125-layout`` rebuilt release 1.2's layouts in the same clone
(10 min), and the landing checks ran from another clone (run c09-ci).

1 Databases
===========

Releases 1.0, 1.1 and 1.2 were rebuilt equal to runs r03 to r06, so release
1.3's settings and make targets leave them as they were. The checksums of
``final.def`` (the first eight hex digits of its MD5) are given in the
following table.

=============================  ===========  ==========
Database                       r07-lp       Equal
=============================  ===========  ==========
release 1.0, group             12f67343     yes
release 1.0, strip             76a6b576     yes
release 1.1, group (ECO)       b5fde062     yes
release 1.1, strip (copy)      76a6b576     yes
release 1.2, group             68dcc23c     yes
release 1.2, strip             4d387fc2     yes
release 1.3, group             2fc8f700     new
release 1.3, strip             67c47610     new
=============================  ===========  ==========

Release 1.3's databases are those of run lp-l10 in the development build,
whose record figures run lp-record wrote. Both levels reached detailed
routing with no gcell edge over capacity, where release 1.0's levels,
rebuilt in the same run, had 2 and 221 (the ECO of release 1.1 keeps their
routes):

.. code-block:: text

   grt: 2 gcell edges over capacity after global routing       (release 1.0, group)
   grt: 221 gcell edges over capacity after global routing     (release 1.0, strip)
   grt: 0 gcell edges over capacity after global routing       (release 1.3, group)
   grt: 0 gcell edges over capacity after global routing       (release 1.3, strip)

2 Sign-off
==========

Both levels passed, with the release limits, the frozen table against
release 1.1's layout of each level and the power goals:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 92 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... power_mw=24.401 period_ns=8.6957 setup_slack_ns=1.0886 hold_slack_ns=0.050664 ...
   SIGNOFF PASS group_lp: 31 passed; not applicable: rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1294 s
   PASS  drc          3 of 3 items passed, 2822 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS strip_lp: 32 passed; not applicable: rebuilt, faults

The group draws 24.40 mW (goal 27.29 mW) and the strip 112.94 mW (goal
122.00 mW), 24.0 and 21.3 % below release 1.1. The mutant draws reached 27
of 30 and 16 of 20 at the group and 27 of 30 and 19 of 20 at the strip.
The strip's three survivors of the all-modules draw are two of release
1.0's lost resets (``u_group3.u_fifo.rd_gray_q`` and group 1's halt
synchronizer stage 1) and bit 25 of the ``DROPPED[1]`` counter, listed in
release 1.0's pending row.

3 Project checks
================

Every project check passed on the sign-off runs' files:

.. code-block:: text

   handoff_timing: PASS ... (8 of 8 within 0.005 ns, every difference 0.000 ns)
   scan_flush: chain scan_in[8] to scan_out[8], 3471 flops, 0 of 256 bits wrong
   flat_timing: func  slow    setup WNS   0.807 ns  TNS     0.000 ns      0 endpoints
   flat_timing: func  fast    hold  WNS   0.051 ns  TNS     0.000 ns      0 endpoints
   clock_tree: func  slow    core_clk    14949 sinks  4.632 to 5.045 ns  mean 4.801  skew 0.412
   clock_tree: shift slow    scan_clk    25808 sinks  4.654 to 5.027 ns  mean 4.827  skew 0.372
   utilization: PASS group 52.90 %
   hold_buffers: group func  fast     709 buffers    8187 um2   1.44 % of 570197 um2  worst hold 0.051 ns
   hold_buffers: strip func  fast     487 buffers    7183 um2   1.69 % of 425069 um2  worst hold 0.105 ns
   check_floorplan: PASS frame

The bad-input cases passed too: the hand-off case (1 of 1 caught), the
sign-off checks' cases (5 of 5) and the power breakdown's (3 of 3).

4 Comparison with release 1.1
=============================

``scripts/release_compare.py`` compared the sign-off runs and checks of
run r07-lp with release 1.1's of run r05-eco, now with the power of each
level by class (``runs/r07_compare.rst``). The tree class fell by 35 % at
the group and the register class by 32 %. The strip's own classes stayed
within 4 %: its trees drew 0.23 mW more. The power of each level by unit,
tree role, register group and SRAM is ``runs/r07_power.rst``.

5 Not run here
==============

``make signoff`` and ``make eco`` were not run whole: their databases were
rebuilt as inputs of ``make lp`` and compared by checksum, and release 1.2's
by ``make g125-layout``, but their sign-off was not repeated.
