=================================================================
t02-join-discard: piled-up windows discarded at a join
=================================================================

The strip testbench gained the test ``join_discard`` for the join rule of
specification 5.1 and 5.2. A group enabled again below the sent time has
every head before that time discarded at its receiver and counted in
``DROPPED[g]``, and the merger decides again on the next head. The merger as
landed breaks the rule when a window of several records is discarded. It
counts a snapshot as fresh when no window is in flight, so a decision taken
before a discard can start a window on a head that is already gone, and the
merger then waits on an empty link. It also ends the join as soon as the
horizon reaches the sent time, while heads before that time can still sit in
the receiver. Run t02-join-discard ran the test in the simulator on the landed
RTL and on a copy of it with the merger repair applied, and ran ``signoff run
signoff/strip.toml --only lock,design,bench`` (Verilator) on the repaired
RTL. The repair is not part of this run's commit.

1 Test
======

After a time-clear with ``TIME_OFFSET`` -128 in group 0 and +127 in groups 1
to 3 (``D`` = 2, ``K`` = 4, ``THRESH`` 100), the test runs six rounds. In each,
group 0 is disabled (``G_CTRL`` 0x0000_000F) while groups 1 to 3 send two
isolated pulses each, and is enabled again (0x8000_000F) once their windows
have left. A window of Gaussian pulses of 2,000 codes, 10 samples apart on
one channel of group 0, follows the enable. One window each of groups 1 to 3
follows at 30, 60 and 90 samples after the acknowledge, after the sent time,
and in every other round a window of group 0 lies between those of groups 2
and 3. A time-clear after the last round must be acknowledged within 1,600
``cfg_clk`` cycles (20 us), and a calibration and the counters are checked
after it.

The rounds are given in the following table. Distances are counted from
group 0's count when the enable is written. The acknowledge follows about 20
samples later.

=====  ==============  ===================  ======  ==============  ==============
Round  Distance        After acknowledge    Pulses  Records         Later window
                                                    dropped         of group 0
=====  ==============  ===================  ======  ==============  ==============
1      30              11                   2       2               yes
2      60              40                   3       3               no
3      90              72                   4       4               yes
4      120             101                  2       2               no
5      150             131                  3       3               yes
6      175             156                  4       4               no
=====  ==============  ===================  ======  ==============  ==============

Each round checks the stream against the model (``join_discard_D_model``),
the exact rise of ``DROPPED[0]`` (``join_discard_D_dropped``), and that the
window had the intended record count and lay at least 16 samples before the
other groups' count plus 63 at the write (``join_discard_D_intended``). The
model has no merged time, so the test marks the piled-up window as refused,
as ``join`` does. The model was not changed.

The specification does not give the horizon's lag behind the count, so the
reach of the sent time was measured in a separate run that printed the
merger's sent time at each acknowledge. It read 39 to 42 samples after group
0's count there, so the last round's window lies 15 samples before it. A
window triggered more than about 165 samples after the acknowledge lies at or
after the sent time and is not discarded at all.

2 Results
=========

The results are given in the following table. The landed RTL fails in every
variant, and the repaired RTL passes every check.

===============================================  ==================  ==================
Run                                              Landed RTL          Repaired RTL
===============================================  ==================  ==================
``join_discard`` alone                           FAIL, 4 checks      PASS, 27 checks
Twelfth run                                      FAIL, 4 checks      PASS, 63 checks
Twelfth run in Verilator                         FAIL, 4 checks      PASS, 63 checks
Alone at ``+period_ns`` 8.0, 8.4 and 8.9         FAIL, 4 checks      PASS
Distances 25 to 160 and 37 to 172                FAIL, 4 or 5        PASS
Round at 60 moved last                           FAIL, 6 and abort   PASS
Patched release 1.1 copy, twelfth run            FAIL, 4 checks      PASS, 63 checks
Sign-off bench, 12 runs                          not run             PASS, 22 of 22
===============================================  ==================  ==================

The two distance variants and the reordered rounds were edits of the
distance table in a copy of the testbench. On the landed RTL the merger stops
in the first round without a later window of group 0, where the windows of
groups 1 to 3 never leave. The next disable ends the lock, so the held
windows leave in the following round and fail its check too. With the hang in
the last round the time-clear is never acknowledged, and the run ends as
BENCH FAIL. An earlier form of the test, with a later window of group 0 in
every round, showed the other face of the fault. That window left ahead of an
earlier window of group 1 in rounds 60, 90 and 120. The simulator printed
the following lines on the landed RTL.

.. code-block:: text

   join_discard_60_model: 9 records expected, 6 received
   CHECK join_discard_60_model FAIL (9 windows, 9 records)
   CHECK join_discard_60_dropped PASS (DROPPED[0] rose by 3, 3 records of the window at 0x0018896e expected)
   CHECK join_discard_90_model FAIL (10 windows, 10 records)
   CHECK join_discard_120_model FAIL (9 windows, 9 records)
   CHECK join_discard_150_model FAIL (10 windows, 10 records)
   BENCH FAIL

   Round at 60 moved last:
   CHECK join_discard_60_model FAIL (9 windows, 9 records)
   CHECK join_discard_timeclear_ack FAIL (no acknowledge within 1600 cfg_clk cycles)
   BENCH FAIL time-clear not acknowledged at 229304000 ns

The sign-off command's bench on the repaired RTL printed the following lines.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        22 of 22 items passed, 65 s

The twelfth run's simulated and wall time are given in the following table.
The simulator's wall time includes its compilation, Verilator's is the run of
the built bench alone.

=========================================================  =========  ==============  ==============
Run                                                        Simulated  Simulator wall  Verilator wall
=========================================================  =========  ==============  ==============
``order_ties,join,preload,watchdog_reset``                 334.8 us   4 s             2.1 s
``order_ties,join,preload,watchdog_reset,join_discard``    508.9 us   9 s             3.4 s
=========================================================  =========  ==============  ==============

``eco/tb.patch`` no longer applied cleanly, since its insertion after
``watchdog_reset`` met the new test. It was written again from the patched
copy of the old bench with the test added, and keeps its effect. The patched
copy equals the old one plus the test. Its case run
(``pileup,train_rearm,pileup_phase,peak_midway,cfd_steps``) passes on release
1.1's RTL with the merger repair.

3 Not checked
=============

The repair is committed separately, so until it lands the strip bench fails
its twelfth run. The bench runs of the other designs (``strip_eco``,
``strip_125``, ``strip_lp`` and the groups) still end with ``watchdog_reset``.
Gate-level runs, coverage and mutants were not run. The sign-off bench took
65 s, where the sign-off command asks for 40 s, as it already did before this
test. Windows 165 to 185 samples after the acknowledge, which lie at or after
the sent time in this bench, were not tested as discards.
