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
logic (run m01-attempts). They are listed in the following table. Each needs
an RTL change, which after the freeze reruns the whole flow and sign-off, so
they are open for the next release and stated here with the run that shows
them.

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
     - Open. A likely fix queues a crossing whose peak lies past the last
       candidate even while the CFD has not re-armed, and needs a review of
       the queuing rule with the fitter.
     - ``make pileup-bias``
     - open, seen in p01-bias
   * - 2 Phase of a pile-up pulse
     - A pulse found as pile-up takes phase 0, whose template stands 7/16
       sample before its peak sample. A true peak more than 1/16 sample after
       that sample needs a correction beyond the clamp of half a sample, so
       every second pulse 10 to 30 samples behind the first is off by up to
       0.38 sample, and some leave a spurious record.
     - medium
     - Open. Phase 4 for pile-up pulses centres the template on the peak
       sample. A trial in a copy of the model, not kept, brought those cells
       to 0.00 / 0.01 sample. The change is one constant in the RTL, the
       model and section 4.6.
     - ``make pileup-bias``
     - open, seen in p01-bias
   * - 3 Peak midway between two samples
     - A pulse whose true peak lies exactly midway between two samples gives
       two equal samples, and the CFD's peak search then places the pulse
       0.44 sample early and leaves a spurious record.
     - low
     - Open. The bench places its peaks between the template phases, so the
       table of section 4.6 leaves this case out.
     - a trial of ``make pileup-bias`` with peaks at k/8 sample
     - open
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
       listed in the sign-off pending list).
     - the strip testbench with the mutant applied, all twelve runs
     - open, seen in m01-attempts
