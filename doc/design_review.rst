============================
Brambling-CFD design review
============================

1 Review of the plan
====================

The plan of the strip and its group partition was reviewed before design work
by reviewers who had no part in it and read only the requirements and the
plan. They worked concrete cases through it and reported the faults that they
could show. Each finding is listed in the following table with its failing
case, its severity, the fix now in the specification (or the reason for none)
and the run that covers it. Section numbers refer to the specification.

.. list-table::
   :header-rows: 1
   :widths: 14 36 7 27 10 6

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 1 Window identity on the link
     - Window A (group 0, trigger 1000) has pulses at 1000.5 and 1040.2 and
       window B (group 1, trigger 1020) one at 1020.3. Sorted on fitted time
       alone, A is split around B and the coincidence stage cannot tell which
       window a record belongs to.
     - high
     - The link carries ``link_trigger`` and ``link_last``, and the merger
       stays on one group until ``link_last`` (4.7, 5.2).
     - ``order``
     - passed, b02-bench48 (``finding1_two_windows``)
   * - 2 Count wrap
     - A window at trigger 0xFFFF_FFC0 is still in the fitter when another
       group offers 0x0000_0010, which a plain comparison sends first.
       Coincidences across the wrap are missed, and a window whose close time
       wraps closes at once or never. A signed difference also fails when a
       quiet group's horizon runs 2^31 ahead of a held head in a long stall.
     - high
     - Triggers and horizons are compared as unsigned offsets from a reference
       with horizons clamped at 2^31, every ring check is a modular
       difference, and a time-clear loads ``START`` (4.5, 5.2, 5.5). The
       reference was later moved (second review, case 1).
     - ``wrap``, ``backpressure``
     - passed, b02-bench48 (``finding2_*``)
   * - 3 Time-clear in traffic
     - With a skid buffer holding trigger 4,999,950 and another group cleared
       to about 0, the merger holds the first group for 50 ms, windows opened
       before the clear stop the readout, and each channel's first window after
       it overflows the coincidence table.
     - high
     - The time-clear is a sequence that stops queuing, drains, closes and
       reads every window, loads the counters, resumes and only then
       acknowledges (5.5).
     - ``timeclear``
     - passed, b02-bench48 (``finding3_*``)
   * - 4 One group stalls all
     - ``smp_rst_n0`` held for 1 ms freezes group 0's horizon, so the merger
       holds groups 1 to 3 until their FIFOs lose triggers. After release
       group 0 counts from 0 and the stall lasts until a time-clear.
     - high
     - ``link_horizon_valid`` falls while the sample domain is in reset, its
       clock has stopped or the group is disabled. The merger ignores such a
       group and drops and counts its records until the next time-clear
       (4.8, 5.1, 5.2).
     - ``smp_reset``
     - passed, b02-bench48 (``finding4_*``)
   * - 5 Suppression past the window
     - With a window of 64 and trigger T, a crossing at T + 52 on the same
       channel is suppressed although its peak at T + 56 lies outside the
       window, so the pulse is misfitted or lost. A crossing at T + 58 can be
       both queued and found in the first window.
     - high
     - A crossing is suppressed only when its peak lies inside the open window
       with 2 samples of margin, and the fitter accepts only a local maximum
       inside the window (4.3, 4.6).
     - ``pileup``
     - passed, b02-bench48 (``finding5_sweep_each_pulse_once``)
   * - 6 Windows close only on traffic
     - An isolated event followed by a quiet second stays unread for that
       second, and the last windows of a run are never read.
     - medium
     - The merged time is the merger's release bound over the valid groups, so
       a window closes in bounded time (5.2, 5.3). The bound is given in 10.2.
     - ``order``, ``workload``
     - passed, b02-bench48 (``finding6_*``)
   * - 7 Counts apart after a time-clear
     - The clear reaches four unrelated clocks through synchronizers, so one
       gamma seen in channels 0 and 4 reads 10 ns apart, differently after each
       clear, and escapes a narrow coincidence window.
     - medium
     - Each group has a signed ``TIME_OFFSET``, added to its triggers, fitted
       times and horizon and calibrated with a coincident source (5.5).
     - ``timeclear``
     - passed, b02-bench48 (``finding7_*``)
   * - 8 Request replayed after a one-sided reset
     - After one write every toggle is 1. ``core_rst_n`` alone clears the
       core's toggles, the core reruns the last write (a second time-clear, for
       example) and ``reg_ack`` can rise with ``reg_req`` low. ``cfg_rst_n``
       alone makes the core run a request built from reset values.
     - medium
     - A side in reset follows the other side's synchronized toggle, and the
       front end holds ``reg_ack`` low and takes no request while core logic is
       in reset (2.3, 5.6).
     - ``reg_resets``
     - passed, b02-bench48 (``finding8_*``)
   * - 9 Outline from synthesized area
     - 400,000 um2 of synthesized cells grow to 530,000 to 560,000 um2 with
       scan, tree and repair, so a core of 1.47 mm2 ends at 62 to 64%, and the
       outline can never grow.
     - medium
     - The 53% is measured on the routed layout and the outline is derived from
       the routed budget, 1,920.00 by 914.76 um, with a predicted 48.3% at
       global placement (7.2).
     - utilization script on the routed group, CI floorplan check
     - passed: the routed group reaches 52.81 % on the outline fixed at RTL freeze (utilization script on g19); the CI floorplan check passes at placement
   * - 10 Insertion window against the port-skew bar
     - Link registers at 5.1 ns and bus registers at 4.5 ns, both inside the
       window, put the bus registers 0.4 ns from a mean of 4.9 ns, over the
       sign-off bar of 0.3 ns (0.5 ns with macros).
     - medium
     - The registers on each level's port paths lie within 0.25 ns of their
       clock's mean arrival at every corner (8.1).
     - ``port_skew`` item of sign-off timing, the project's clock skew script
     - passed at both levels in g19-signoff and s15-signoff (clocks); the clock script on s15 puts every level's port registers within 0.096 ns of their clock's mean at every corner and mode
   * - 11 ``cfg_clk`` tree in shift
     - The strip's ``scan_clk`` bar is 1.2 ns from the mean of its port
       registers. Core and readout registers sit near 4.6 ns, while a stock
       ``cfg_clk`` tree reaches the register-port registers about 1 ns after
       its mux, 3.6 ns from the mean.
     - high
     - ``cfg_clk`` sinks are held to the window of 4.5 to 5.1 ns, and each
       group chain starts and ends at head and tail registers of the strip's
       tree with lockup latches (8.1, 8.3).
     - ``port_skew/shift`` at the strip, scan shift simulation
     - passed in s15-signoff (``port_skew/shift`` at every corner); the scan flush on s15 shifts 256 bits through each of the ten chains without error
   * - 12 Trunk delay as skew in shift
     - With ``scan_clk`` balanced only up to the muxes, the strip's core
       registers are reached about 1 ns after group 3's, and link paths into
       the skid buffers miss hold in flat shift timing.
     - medium
     - Delay cells ahead of each mux's scan input and each group's
       ``scan_clk`` pin bring every tree to the same mean arrival, so every
       sink lands between 4.5 and 5.1 ns (8.2).
     - the project's flat timing script, ``shift``, fast corner
     - passed on s15: flat hold in ``shift`` +0.019 ns at the fast corner, and every ``scan_clk`` sink at 4.557 to 5.018 ns at the slow corner
   * - 13 Top logic under the event SRAMs
     - The area under the SRAM pair is about 274,000 um2, and the strip's
       logic without the link receivers needs about 209,000 um2 there, 76%
       before tree and repair.
     - low
     - The merger and coincidence stage extend east and west of the SRAM pair
       over the full height of the band, at a local density near 60% (7.6).
     - global placement density and overflow of the strip, check_placement
     - passed in s15-signoff (placement); global route of s15 left 135 overflowing edges, which the detailed router cleared with no violation
   * - 14 Locked cell ceilings
     - With ``cells`` at 36,000 and 24,000 in the locked limits, the size check
       passes 54,000 and 36,000 cells, three times the plan's estimates.
     - medium
     - No change. The requirements' cell counts are estimates and synthesis
       settings alone move the count widely, so the lock holds a ceiling, and
       ``WINDOW`` brings the group near 18,000 cells (7.1, 7.2).
     - size check and cell count report at every synthesis
     - passed for the group in g10b-signoff (20,368 synthesized cells); counts reported in the specification, section 1

2 Review of the revised plan
============================

A second reading of the plan and the requirements found six further cases,
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 36 7 27 10 6

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 1 Merger stops after a quiet spell
     - Offsets are counted from the last merged trigger and horizons are
       clamped at 2^31. After about 21.5 s without events every horizon is
       clamped, no later trigger can be released, and the merger stops for
       good.
     - high
     - Offsets are counted from a reference 1,024 samples behind the merged
       time, which advances without events and is reloaded at each time-clear
       (5.2).
     - ``backpressure`` (a long stall with a quiet group), ``wrap``
     - passed, b02-bench48 (``finding2_long_stall_quiet_group``); the 21.5 s case itself is out of reach in simulation
   * - 2 Pile-up bias of the time correction
     - Each pulse is corrected from the residual of its own subtraction, which
       still holds the later pulses. Two Gaussian pulses of sigma 3 samples,
       10 samples apart, give the first an error of 0.62 sample.
     - medium
     - Open. Re-correcting each pulse from the residual of the next
       subtraction keeps one template read per cycle and the iteration of
       ``WINDOW + 9`` cycles, because the pulse's slope is held for one
       iteration in a store of ``WINDOW`` 16-bit words. In the model it cuts
       the first of two equal pulses 6 samples apart from 0.64 to 0.20 sample,
       but it does not help four pulses, and its 1,000 registers and second
       multiplier (about 70,000 um2) would take the frozen group from 52.8 %
       to about 56.7 %. The measured error is stated (4.6).
     - ``make pileup-bias`` measures the error against the true times, with
       the hardware checked bit for bit against the model
     - open, measured in p01-bias
   * - 3 Pulse reported twice
     - Successive windows of one channel overlap, so a pulse near the end of
       one window is found again at the start of the next and reported twice.
     - high
     - The trigger record carries ``no_report``, and the fitter subtracts but
       does not report a peak in the leading samples that the previous window
       has reported, and peak candidates end at the window's last sample less
       2, the bound of the queuing rule (3.2, 4.3, 4.6).
     - ``pileup``
     - passed, b02-bench48 (``finding5_sweep_each_pulse_once``, ``pileup_sweep_matches_model``)
   * - 4 Stopped sample clock hangs the register port
     - With one sample clock stopped, that group never drains, so the
       time-clear waits indefinitely and the register port never acknowledges.
       With no valid group, no window closes.
     - high
     - A group whose horizon becomes invalid flushes its queued triggers, the
       time-clear skips groups without ``smp_alive``, and every window closes
       when no group is valid (4.8, 5.2, 5.5).
     - ``smp_reset``
     - passed, b02-bench48 (``finding4_*_stopped_clock``)
   * - 5 Register access lost or falsely acknowledged
     - A configuration reset during an access puts the toggles out of step,
       and the next write disappears. A core reset during a write lets the
       front end acknowledge a write that was aborted.
     - medium
     - The request toggle and payload are kept through a ``cfg_rst_n``, with no
       new request until the toggles match, and the front end issues an access
       aborted by a core reset again (5.6).
     - ``reg_resets``
     - passed, b02-bench48 (``finding8_*``)
   * - 6 Core reset against the buffer pointers
     - An asynchronous core reset clears the event buffer's pointers while
       ``rdo_clk`` logic reads them without synchronizers, so the readout can
       take a corrupt pointer.
     - high
     - The block-and-clear sequence clears the pointers synchronously on both
       sides (5.4), and the minimum reset length includes it (2.3).
     - ``resets_alone``, ``resets_min``
     - passed, b02-bench48 (``reset_min_core_rst_n_transfer_cycle*``, ``reset_min_rdo_rst_n_delivery_cycle*``)

3 Findings after RTL freeze
===========================

The measurement of the pile-up error (run p01-bias) found three further
cases in the fitter, and the strip's surviving mutants one case of redundant
logic (run m01-attempts). They are listed in the following table. Release 1.1
takes the first three as a functional ECO of the group (specification,
section 11), and the table gives each one's status in release 1.1 with the
run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 14 36 7 27 10 6

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 1 Pulse neither queued nor fitted
     - Four equal pulses 12 samples apart: between the third and the fourth
       the level stays above ``THRESH``, so the CFD does not arm again and no
       trigger is queued, and the fourth peak lies past the window's last
       peak candidate. The fourth pulse is reported by no record at any
       phase, against the rule of section 4.3 that every pulse is either
       queued or fitted. The 4:1:4:1 set at 12 samples loses its fourth pulse
       too.
     - medium
     - Release 1.1 arms the CFD again on a positive CFD signal while the
       level stays at or above ``THRESH`` (section 4.2). The 1:1:1:1 trains
       at 12 samples lose no pulse at 64 positions (64 lost in 1.0). The
       4:1:4:1 trains stay open, because the small pulse forms no lobe of the
       CFD signal at D = 2 and K = 4 (64 of 64 positions lost in both).
     - test ``train_rearm``, ``make pileup-bias-eco``
     - fixed for 1:1:1:1, open for 4:1:4:1 (t01-cases, p02-bias, r04-eco)
   * - 2 Phase of a pile-up pulse
     - A pulse found as pile-up takes phase 0, whose template stands 7/16
       sample before its peak sample. A true peak more than 1/16 sample after
       that sample needs a correction beyond the clamp of half a sample, so
       every second pulse 10 to 30 samples behind the first is off by up to
       0.38 sample, and some leave a spurious record.
     - medium
     - Release 1.1 gives pile-up pulses phase 4, or phase 7 where the
       residual after the peak sample is equal to it (section 4.6). The
       second pulse of a pair 10 to 30 samples apart is now within 0.01
       sample (0.10 / 0.38 in 1.0).
     - test ``pileup_phase``, ``make pileup-bias-eco``
     - fixed (t01-cases, p02-bias, r04-eco)
   * - 3 Peak midway between two samples
     - A pulse whose true peak lies exactly midway between two samples gives
       two equal samples, and the CFD's peak search then places the pulse
       0.44 sample early and leaves a spurious record.
     - low
     - Release 1.1 flags a tie of the two largest samples and starts the fit
       on the later one when the fraction is below 128 (sections 4.2 and
       4.3). Isolated pulses at whole eighths are fitted within 0.005 sample
       (0.06 / 0.44 in 1.0), with no spurious record.
     - test ``peak_midway``, ``make pileup-bias-eco PILEUP_ARGS=+eighths``
     - fixed (t01-cases, p02-bias, r04-eco)
   * - 4 Redundant ``reader_down``
     - The trigger FIFO's write side blocks writes while ``reader_down`` is
       high. It and the sample side's horizon valid flag come from two core
       registers that the core reset clears together, so every write that
       ``reader_down`` would block is already blocked. With ``reader_down``
       held low in group 1, every run of the strip's testbench passes.
     - low
     - Open. No case of the specification makes ``reader_down`` decide
       anything, so the logic can go at the next RTL change. Until then its
       mutant survives in the strip's draw (4 of 30 missed with the others
       listed in the sign-off pending list). The review of release 1.3's
       patch found a case after a core reset that it decides (section 6,
       finding 1), so it stays.
     - the strip testbench with the mutant applied, all twelve runs
     - open, seen in m01-attempts

4 Review of the release 1.1 rules
=================================

The rules of release 1.1 (sections 4.2, 4.3 and 4.6 of the specification)
change how the discriminator and the queuing rule work together, so they
were reviewed like the plan. The changed sections were reviewed against the
requirements alone, and the concrete cases were worked through on a separate
model of the rules, written apart from the project's reference model. The
findings are listed in the following table. Findings 5,
12 and 13 were fixed in the rules before the ECO was built, and finding 1 in
part. Findings 3, 6, 7, 9, 10 and 11 hold for release 1.0 as well. A fix that
needs a new detection path, a second peak search or per-channel state beyond
the patch's few registers does not fit the group's outline at 53 % (the ECO
leaves 275 um2 of the budget), so those findings stay open for a release
that may change the outline.

.. list-table::
   :header-rows: 1
   :widths: 14 36 7 27 10 6

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 1 Arming during the peak search
     - Pulses of 2000 codes at 40.06, 70.06 and 79.06 samples: the third
       pulse's lobe begins and ends while the second record, which the rule
       suppresses, still searches its peak. The third peaks past L and gets
       no record. Trains 8 to 10 samples apart lose such pulses.
     - high
     - Arming on the level ``s > 0`` (not its rising edge) catches a lobe
       that lasts past the search. A lobe wholly inside it needs a second
       peak search per channel, which is not taken.
     - ``make pileup-bias-eco``
     - open in part
   * - 2 Pulses with no lobe
     - Equal pulses 6 samples apart, and a 600-code pulse 12 samples behind a
       2400-code one, form no positive CFD signal at D = 2 and K = 4, so a
       pulse past L gets no record.
     - high
     - Stated as a limit in section 4.2. A record for every local maximum
       past L is a new detection path.
     - test ``train_rearm`` (figure ``train_4141_missed``)
     - open
   * - 3 Pulse 0 from two estimates
     - The peak sample comes from the peak search and the phase from the
       fraction. Where they disagree by a sample (a 600-code isolated pulse
       at a few of 64 positions), the fit is off by up to 0.43 sample and a
       spurious record can follow.
     - high
     - A phase from the three samples around the peak is a new datapath.
       Release 1.0 behaves alike.
     - ``make pileup-bias-eco PILEUP_ARGS=+positions=64``
     - open
   * - 4 Residual of a phase-4 pile-up pulse
     - Pulses of 2000 codes at 40.06 and 60.41: the pile-up template stands
       0.35 sample off, and the residual left is found as a third pulse.
     - medium
     - Phase 7 for equal residuals removes the midway cases. A phase from
       the residual's shape is a new datapath.
     - ``make pileup-bias-eco PILEUP_ARGS=+positions=64``
     - open in part
   * - 5 Tie at the window's end
     - Pulses of 2000, 300 and 2000 codes at 40.81, 70.0 and 77.5: the tie at
       samples 77 and 78 moved the peak past L, so the record was queued 29
       samples after the window before and its pulse reported twice.
     - medium
     - The queuing rule takes the earlier tied sample and the fitter the
       later (section 4.3), so the pulse stays pile-up of the window before.
     - the reference model's rule (no directed test at L)
     - fixed
   * - 6 Gap of 2^31 samples or more
     - A channel quiet for 21.5 s or more: the signed difference of its next
       peak against L wraps, and the record is taken for pile-up and dropped
       without a count.
     - high
     - A per-channel flag that expires the last window once the count has
       passed it. Release 1.0 behaves alike, and a gap of 2^31 samples is
       out of reach in simulation.
     - none
     - open
   * - 7 Time-clear or reset in a train
     - A time-clear in the middle of a 12-pulse train: after a long halt the
       pulses of the open window are counted in LOST although fitted, and
       after a short one a pulse can be reported from two windows.
     - medium
     - Carrying the last window across the clear changes the time-clear
       sequence. Release 1.0 behaves alike.
     - none
     - open
   * - 8 Ripple on a tail at K near 16
     - At K = 15 and D = 1 a ripple of 12 % on a long tail gives a positive
       CFD signal above THRESH, and a pulse that does not exist is queued.
     - medium
     - A least rise for the second arming condition needs a register.
       Settings with K near 16 are outside the measured range.
     - none
     - open
   * - 9 Peak search after the crossing
     - At K = 15 and D = 1 the crossing falls after the peak, so the search
       misses it (1500 codes for a 2000-code pulse).
     - low
     - Release 1.0 behaves alike. Such settings are outside the measured
       range.
     - none
     - open
   * - 10 Clipped pulses
     - A pulse clipped at 4095 leaves residuals that are found as pile-up.
     - low
     - Release 1.0 behaves alike. The record carries the overrange flag.
     - none
     - open
   * - 11 Reset released during a pulse
     - The cleared delay line gives a crossing and a record below THRESH.
     - low
     - Release 1.0 behaves alike.
     - none
     - open
   * - 12 Tables of release 1.0
     - The tables of section 4.6 were those of release 1.0.
     - low
     - Section 4.6 gives both releases' tables.
     - ``make pileup-bias-eco``
     - fixed
   * - 13 Pulse width
     - The text gave sigma squared as 7 / ln 16 while the model uses 7 / ln 4.
     - low
     - Corrected in section 4.6.
     - none
     - fixed

5 Review of the 125 MHz grade's change
======================================

The grade changes one figure of the RTL, the watchdog's limit (specification,
sections 4.8 and 12.1), so the change was reviewed before it was built. The
changed sections and the patch were reviewed against the requirements
alone, and pauses of 500 to 600 ns, a stopped clock, the counter's
saturation, a core reset during a pause and the same RTL at 115 MHz were
worked through cycle by cycle on a separate model of the watchdog. The
limit itself was found correct: at 125 MHz every pause up to 560 ns rides
through and every pause from 568 ns trips, and at every pause the grade
rides through at least as often as release 1.1. The findings are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 36 7 27 10 6

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 1 Time to see a stopped clock
     - Section 12.1 gave 560 ns from the last sample edge, leaving out the
       synchronizer and the change detection. ``running`` falls 72 to 73
       core cycles after the last edge (576 to 584 ns).
     - medium
     - Section 12.1 gives the cycles and the times.
     - none
     - fixed
   * - 2 Pause not defined
     - Read as the time the clock is held, a 556 ns pause is a gap of
       566 ns, which trips in three phases of four.
     - low
     - Section 12.1 defines a pause as the time between rising edges and
       gives both bounds.
     - test ``smp_reset`` (``watchdog_short_pause_valid``, 520 ns)
     - fixed
   * - 3 Core reset with the sample clock stopped
     - With ``wc[0]`` at 1 and the sample clock stopped, a core reset
       clears the previous bit, the synchronized bit reads as a change,
       and ``smp_alive`` rises for 70 core cycles with no sample clock.
     - medium
     - The case is legal, since a sample clock may stop while its reset is
       released. After a core reset the first count bit taken from the
       count becomes the previous bit (specification, section 4.8), in
       every release.
     - test ``watchdog_reset``
     - fixed
   * - 4 Patch and grade
     - Section 12.1 said that the grade keeps release 1.1's RTL, and did
       not say that the patch is applied for the grade alone. The patched
       RTL at 115 MHz would ride through pauses up to 609 ns.
     - low
     - Section 12.1 names the exception and the make target that applies
       the patch.
     - none
     - fixed

6 Review of the release 1.3 patch
=================================

Release 1.3 gates the clocks of the discriminators' delay lines and of
their crossing, peak-search and record registers (specification, section
13.3), so the patch was reviewed before the release was built, against the
requirements, the patch, the two changed modules and the specification's
sections 2.3 and 4.2 to 4.4 alone, by a review with no part in the patch.
The released and patched channels were run side by side on a separate
model with a latch model of the clock gate, 400,000 cycles on each of five
seeds, and the cases below were worked through cycle by cycle. The first
patch also removed the trigger FIFO's ``reader_down``, as case 4 of section
3 proposed. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 36 7 27 10 6

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 1 ``reader_down`` decides after a core reset
     - 13 records written and popped, both pointers at 13, core reset
       alone for 400 ns. Without ``reader_down`` the write pointer stays
       at 13, the read side leaves reset at 0 and, since ``writer_down``
       falls before the write pointer arrives through three registers,
       takes 13 entries for new ones (``written`` reads 13). With 5
       written and 3 popped the read side offers all 5.
     - high
     - ``reader_down`` stays (specification, section 13.3), and case 4 of
       section 3 is open again. Whether such entries pass the group's flush
       and counters to a port was not worked through.
     - none
     - fixed in the patch
   * - 2 Gated registers in a reset held from the start
     - Reset low from time zero with no edge on ``rst_n``: a register
       behind a closed gate gets neither a clock nor a reset event in
       simulation. In four states ``record_tied`` stays unknown until the
       first record, and from a random start at D = 12 a pulse right after
       reset gives a false crossing and a record with T = 5 (14 in release
       1.1). Silicon is not affected, since the reset pins are levels.
     - medium
     - Every new gate stands open while the sample reset is asserted
       (``|| !rst_n`` in each enable).
     - the testbench's reset tests, the four-state run
     - fixed
   * - 3 Cases that passed
     - Ring index for D = 0 to 15 at all 13 write positions, the first 14
       samples after a reset, the delay register changed between samples
       and in every cycle, a crossing in the cycle that enters PEAK, in the
       last PEAK cycle and after a record, back-to-back pulses,
       ``divide_request`` timing, b = 0 crossings, reset in mid-pulse,
       ``active`` toggled in PEAK, every gated clock shifting with
       ``scan_en`` high, enables free of gated registers and of glitches
       that the latch passes, and the FIFO's sample reset alone.
     - none
     - none
     - lockstep runs of the review
     - passed

A second review of the same material, also with no part in the patch, proved
on a separate model, with ``scan_en`` low, that the delayed copy and every
output of the channel equal release 1.1's in every reachable state after a
reset, compared the two channels over 2.0 million random cycles with no
difference, and found finding 1 in the case of 5 records written and 3
taken. It found that the write side's follow decides only where
``writer_down`` stays high for fewer than 4 core cycles after the core
reset ends, which a two-stage synchronizer gives.

The review did not check hold from ``previous`` into the gated ring entries,
the setup of the ring's read path, the power saved, a gate-level run or a
proof of the channel. Sign-off's timing, equivalence and bench checks cover
the first two and the last but one on the built release.

7 Review of the repair of five faults
=====================================

Five faults were found at the strip's ports after release 1.3: records of one
group out of trigger order where a crossing has ``b = 0``, a merged time ahead
of a group that turns valid, windows fitted from ring words written before a
count load, ``STATUS`` showing a group alive after a core reset with its
sample clock stopped, and template words that a core reset landing on a
template write could change. The rules of the repair (specification,
sections 2.3, 4.2, 4.3, 4.8, 5.1, 5.2, 5.5 and 6.5) change the architecture,
so they were reviewed before the RTL was merged, against the requirements,
the plan, the specification and the RTL, by a review with no part in the
repair. Every way a group turns valid or invalid, offsets of -128 to 127,
the count and ``START`` near the wrap, and a core reset at each edge of a
template write were worked through cycle by cycle on the RTL. No simulation
was run for the review. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 36 7 27 10 6

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 1 Template write path behind registers without reset
     - Pin registers without reset still take their next state from logic
       that the reset clears. A reset landing on the issue edge lets the
       write enable take 1 while address bits already take the read
       address, so a write of word 0x1C5 goes to 0x015.
     - high
     - The address select is ``window_idle``, a register without reset, and
       the write's address, flag and data sit in registers without reset
       that load with the request (section 6.5).
     - ``make check-macro-ports`` for the pins, section 6.5 for the
       argument
     - fixed
   * - 2 Drop bound at the merged time
     - M lags a window just started by up to four cycles. A group joining
       then with its horizon at 865 against M = 900 sends a window at 950
       after window 1000 of another group.
     - medium
     - The merger keeps the sent time F, the later of M and the last
       started trigger, and drops a joining group's records before F
       (section 5.2).
     - test ``join``
     - fixed
   * - 3 A group joining alone after a long gap
     - With every group disabled for 30 s, a group enabled again reads
       1.29 x 10^9 samples behind M, and every window of it is dropped for
       12.9 s.
     - medium
     - A group that joins while no other group is valid sets M and F to
       its horizon (section 5.2).
     - none
     - fixed
   * - 4 Hold after a time-clear
     - The last group that answered the load is first in the merger's
       snapshot 5 cycles after the load, so skipping one update (4 cycles)
       lets M jump to the horizon of the groups that answered first.
     - medium
     - The first two updates after the load are skipped (section 5.2).
     - test ``join`` (time-clear case)
     - fixed
   * - 5 Moment of the watchdog's first bit
     - After a core reset ``wc`` reads 0 for two edges before it shows the
       count. Taking the first bit at the first edge leaves the fault.
     - medium
     - The first bit is taken once both synchronizer stages are filled and
       the count is not held (section 4.8).
     - test ``watchdog_reset``
     - fixed
   * - 6 Records emitted before the load
     - A record emitted just before the load carries the old count and is
       kept out only by the time-clear halt, with one or two sample cycles
       to spare.
     - medium
     - The trigger arbiter drops every record emitted in or before the
       load sample itself (section 4.3).
     - a directed run with the halt forced low at the load, outside the
       bench
     - fixed
   * - 7 Order at the wrap and equal triggers
     - A 32-bit trigger compare orders T = 0x0000_0000 (``b = 0``) before
       T = 0xFFFF_FFFF at the wrap. Equal triggers of different emission
       samples do not leave in channel order.
     - low
     - The arbiter decides from the low two bits of the difference, and
       section 4.2 states the order of equal triggers.
     - test ``order_ties``
     - fixed
   * - 8 Cases that passed
     - ``START - 192`` as a lower bound of every trigger and horizon after a
       time-clear, a group disabled at the clear, a clock stopping during
       the load, a flushed group's horizon, the hold's length (at most 270
       samples) against the FIFOs and the coincidence table, the window
       start test's 24 samples, and the rings' and event buffer's ports
       under a reset, where no damaged word reaches the event port.
     - none
     - none
     - none
     - passed

The review did not check the rules by simulation, a timed gate-level run of a
reset at each phase of a template write, or the metastability of the enables
that can take either value at the edge where a reset lands.

8 Review of the join repair
===========================

A window of several records from a group enabled again below the sent time
could stop the merger for good, because a decision taken before a discard
could start a window on a head already gone, and because the join ended
while heads before the sent time still waited in the receiver. The repair
(specification, sections 5.1 and 5.2) changes the merger's rules, so it was
reviewed against the requirements, the plan, the specification and the RTL
by a review with no part in it. Cases were worked through cycle by cycle on
the RTL and run on a random testbench of the merger and four link receivers
with a behavioural group (24 runs of 400,000 cycles, about 65,000 discards),
and the strip bench's ``join`` test was run on the RTL before and after the
repair. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 36 7 27 10 6

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - 1 No test of the repair
     - The strip bench's ``join`` test passes on the merger before the
       repair as well, so a return of the fault goes unseen.
     - medium
     - The bench gains ``join_discard``: windows of two to four records at
       six distances after an enable, each discarded whole and counted, the
       other groups' windows in order and a time-clear acknowledged after
       them (section 10.2).
     - test ``join_discard``
     - fixed
   * - 2 Equal trigger at the sent time
     - Group 2's window with trigger F has been sent when joining group 0's
       head with the same trigger arrives. T - F = 0 is not discarded, so
       group 0's window leaves after group 2's, against group order for
       equal triggers. The merger behaved so before the repair.
     - low
     - None. Discarding the tie would lose a window that can be coincident
       with the one sent. Section 5.2 states the exception.
     - none
     - open
   * - 3 Start rule without cycles
     - Section 5.1 read "from that snapshot up to the start", which can be
       taken to exclude the snapshot's own cycle, where a discard removes
       the head just after it is captured.
     - low
     - Section 5.1 gives the cycles: a start in cycle m needs no discard in
       cycles m - 4 to m.
     - none
     - fixed
   * - 4 Cases that passed
     - The report's case with windows of one to four records, gaps between
       beats and output stalls, a discard meeting a start on another group,
       two and three groups joining at once, a group turning invalid while
       joining with a head, a time-clear meeting a join, the count near the
       wrap, the horizon covering every record not yet accepted, and the
       lock ending in every run. Each half of the repair was also found
       enough on its own at the present latencies.
     - none
     - none
     - none
     - passed

The review did not run the real group RTL inside its random testbench, a
reset or a stopped sample clock during a join, the reload after a gap with no
valid group, or any netlist.
