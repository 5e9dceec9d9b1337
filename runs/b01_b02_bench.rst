=====================================
Testbench, coverage and mutant runs
=====================================

Runs b01-mutants, b02-bench48 and c01-ci, the function checks of the strip
and the group (``signoff run signoff/NAME.toml --only ...``).

1 Mutants at a window of 64
===========================

Run b01-mutants (commit 0191d59, ``WINDOW`` 64) was the first with every
bench run passing. Coverage reached 99.1 % of lines and 98.0 % of branches.
The mutants were caught as given in the following table.

=====================  ==========  ========  ========
Draw                   Caught      Needed    Result
=====================  ==========  ========  ========
All modules            20 of 30    85 %      miss
Control logic          14 of 20    70 %      pass
=====================  ==========  ========  ========

The survivors fall into four kinds: resets that no run asserts while the
register is away from its reset value (the trigger FIFO's read pointer, a
synchronizer's first stage, a record valid flag), the clock muxes and reset
bypasses of ``test_mode``, which no run operated, a trigger FIFO that no run
filled, and single bits of the coincidence table and of the ``STATUS`` fill
count that no run reached. Each needs a better test. The group's draw in run
g10b-signoff, the second whole sign-off of the group at the same window,
caught 24 of 30 and 11 of 20. That run passed every other check but the
crossing entry of the sample inputs in ``shift`` and the port buffers of
``scan_out[1:0]`` and ``tclr_req``, with 0.484 ns of setup slack at the slow
corner, 0.038 ns of hold slack at the fast corner and 32.8 mW on the workload.

2 Bench at a window of 48
=========================

After ``WINDOW`` was set to 48, two checks failed because their stimulus was
written for 64: the pulses of the two-window case sat outside the smaller
window, and the coincidence case expected a stored limit of 31 where the
design stores ``WINDOW - 19``. Both were rewritten to take the window from
the ``ID`` register. Run b02-bench48 (commit 6917e00) passed all twelve runs
in 64 s of wall time on a loaded machine, with these figures::

  figures: bench_window_samples=48 bench_fit_interval_cycles=57 bench_pileup4_cycles=228

The locked goals hold with no margin: 57 - 48 = 9 and 228 = 4 x (48 + 9).
The mutants have not been run again at 48.

3 Landing checks
================

Run c01-ci ran ``make ci`` from a clean clone of commit 6917e00, with the
bench's new checks for the surviving mutants partly in. Every step passed,
in 33 minutes on a machine shared with layout runs. Coverage passed at both
levels, and the mutants were caught as given in the following table.

=====================  ==============  ==============  ========
Draw                   Strip           Group           Needed
=====================  ==============  ==============  ========
All modules            25 of 30        24 of 30        85 %
Control logic          passed          13 of 20        70 %
=====================  ==============  ==============  ========

4 Mutants after the scan links (b03-mutants)
============================================

Run b03-mutants judged the bench of commit be82b72 with the strip's scan
links in the RTL, which moved the strip's draw. New checks answered the
group's survivors: time-clears that meet a record on its way into the
trigger FIFO (``timeclear_halt_edge_*``), nine drops after each sample reset
(``finding4_lost_counted_smp_rst_n*``), small pulses after a sample reset, a
short pause of every sample clock (``watchdog_short_pause_valid``), overrange
flags after the peak (``pileup_overrange_after_search``), a window that
starts on a slow falling edge (``pileup_window_start_on_slope``), a CFD
setting changed while the groups are valid (``registers_setting_while_valid``)
and ``scan_out`` held in ``func`` (``scan_out_holds_in_func``). Each was seen
to fail with its mutant on. The scores are given in the following table.

=====================  ==============  ==============  ========
Draw                   Before          After           Needed
=====================  ==============  ==============  ========
group, all modules     24 of 30        27 of 30        85 %
group, control logic   13 of 20        17 of 20        70 %
strip, all modules     24 of 30        25 of 30        85 %
strip, control logic   19 of 20        19 of 20        70 %
=====================  ==============  ==============  ========

The strip's five survivors remain open. Three are lost resets of registers
that reload from a register the same reset clears, with the clocks running
through reset as section 2.3 of the specification requires (``rd_gray_q``,
``record_valid``, the halt synchronizer's first stage). One is bit 25 of the
``DROPPED[1]`` counter, which needs 2^25 dropped records. The last holds
``reader_down`` low, which the read side's flush hides before any time-clear.
The group's survivors change only when a setting reaches the sample side
within the bound of the specification, or an input that is never used.
