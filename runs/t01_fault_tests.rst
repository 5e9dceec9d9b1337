=================================================
t01-faults: tests of the four repaired rules
=================================================

The strip testbench gained one test for each of the rules that the repair of
releases 1.1 to 1.3 states for record order, joining groups, windows before a
count load and the watchdog after a core reset. The reference model follows
the same rules. The tests were run on the current RTL, which does not follow
them yet, so each must fail there. Run t01-faults ran them in the simulator on
the released and on the patched RTL, and ran ``signoff run signoff/strip.toml
--only lock,design,bench`` on the released RTL.

1 Tests and model
=================

The new tests and what they check are given in the following table.

==================  =============================================================
Test                Checks
==================  =============================================================
``order_ties``      Group 0 at K = 15, D = 1, ``THRESH`` 100 with restored samples
                    90, 105, 112 on channel 0 (b = 0, T = n) and 90, 105, 110 on
                    channel 1 (T = n - 1). Channel 1's window leaves first, and
                    group 1's window at n - 6 stays coincident at
                    ``COINC_WINDOW`` 5. Equal triggers from consecutive samples
                    leave in emission order.
``join``            Case A: ``TIME_OFFSET`` -128 in group 0, ``START`` 0, two
                    windows right after the acknowledge at 0xFFFF_FFAA and
                    0xFFFF_FFAC (0xFFFF_FFA9 and 0xFFFF_FFAB in the combined run),
                    both coincident. Case B: offsets -128 and +127, group 0
                    enabled again after windows of groups 2 and 3 have left. Its
                    window 15 samples before group 3's is dropped and counted in
                    ``DROPPED[0]``, and a window after the merged time leaves
                    ahead of later ones of groups 1 and 2, coincident with group
                    1's.
``preload``         ``START`` 0xC473_4B86, triggers one sample apart from 5
                    samples before the load to 10 after it. No window that starts
                    before the load is sent, and ``LOST`` counts each record.
``watchdog_reset``  ``smp_clk1`` stopped after one more edge each round, 2 us
                    later core resets of 400 to 500 ns with a ``STATUS`` read
                    raised during each, 16 rounds. ``STATUS[5]`` reads 0 every
                    time.
==================  =============================================================

The model queues the records of one sample by trigger, then channel. A window
emitted at or after a time-clear's load whose start lies before the load is
taken out and counted as lost, once the count shift learned after the
time-clear places the load. A window marked as refused (the joining group's
window behind the merged time) is expected in ``DROPPED[g]`` and not at the
port. The model has no merged time, so the join test marks that window itself.
It places the window 15 samples before one of group 3 that is read at the port
before the enable is written, so the merged time has passed it at the join.

The sign-off command allows twelve bench runs, and the release had twelve. The
bench therefore takes several tests in one run, which release 1.1's patch did
before, ``wrap`` and ``order`` share a run (``order`` draws no random numbers,
so it runs as before), and the four new tests form the twelfth run.
``eco/tb.patch`` was written again for the new files and keeps its effect.

2 Results
=========

The results on the released RTL are given in the following table. The patched
RTL of release 1.1 gave the same failing checks.

==================  ======  ==================================================
Test                Result  Failing checks
==================  ======  ==================================================
``order_ties``      FAIL    ``one_cycle_model``, ``one_cycle_order``,
                            ``one_cycle_coincident``
``join``            FAIL    ``timeclear_model``, ``timeclear_coincident``,
                            ``enable_model``, ``enable_dropped``,
                            ``enable_order``, ``enable_coincident``
``preload``         FAIL    ``model``, ``no_window_before_load``,
                            ``lost_counted``
``watchdog_reset``  FAIL    ``status`` (8 of 16 rounds, every odd count)
``pileup``          FAIL    ``pileup_crossing_on_sample_0``
other runs          PASS
==================  ======  ==================================================

The sign-off command's bench (Verilator) printed the following lines.

.. code-block:: text

   FAIL  bench        20 of 22 items passed, 58 s
   fail run/test=pileup: BENCH FAIL
   fail run/test=order_ties,join,preload,watchdog_reset: BENCH FAIL
   CHECK order_ties_one_cycle_order FAIL (channel 1 (T = 0x001502c0) as record 2, channel 0 (T = 0x001502c1) as record 1)
   CHECK join_timeclear_coincident FAIL (triggers with offset 0xffffffa9 and 0xffffffab)
   CHECK join_enable_dropped FAIL (DROPPED[0] rose by 0, 1 records of the window at 0x001683b2 expected)
   CHECK preload_no_window_before_load FAIL (windows from the load on that start before it by group 4 3 3 3)
   CHECK watchdog_reset_status FAIL (8 of 16 reads show group 1 alive, served 416 to 461 ns after the reset)

``pileup`` fails because its case of a crossing on a sample puts, in each
group, a b = 0 record of channel 0 and a record of channel 2 one sample
earlier into one emission cycle. That is the case of the first rule, which
the old model's channel order had hidden. The intended checks of each new
test passed, and the other runs passed under the sign-off command. In the
four-state simulator ``reg_resets``, ``resets_alone`` and ``resets_min`` fail
as before, with the same checks.

3 Not checked
=============

The tests could not be run on repaired RTL. Trial edits outside the
repository, the arbiter ordering one cycle's records by trigger and a
watchdog that ignores ``wc[0]`` for 15 cycles after a core reset, made
``order_ties``, ``pileup`` and ``watchdog_reset`` pass. The join and load
rules had no such trial. The model counts a record dropped before the load as
not queued (``TRIGGERS`` unchanged), and keeps it as the channel's previous
window for the queuing rule, which the test avoids by giving each channel no
second pulse within a window.
