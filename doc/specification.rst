=====================================================
Brambling-CFD constant-fraction trigger specification
=====================================================

1 Design
========

Brambling-CFD turns the samples of 16 detector channels, digitized at 100 MSPS,
into timestamped and amplitude-fitted events. It is a strip between the ADC bank
on the south and the readout and slow-control block on the north. Four identical
group partitions (``brambling_group``, instances ``u_group0`` to ``u_group3``,
west to east) each serve four channels. The strip top (``brambling_strip``)
merges the groups' events in trigger order, tags coincidences, buffers the
records and drives the event port and the register port.

The design parameter is the residual window ``WINDOW`` (48 to 96 samples,
default 64). One fitter iteration takes exactly ``WINDOW + 9`` core cycles.

The following table gives the levels and their planned sizes.

========================  ====================  ==========  ============  ======
Level                     Module                Instances   Cells (plan)  SRAMs
========================  ====================  ==========  ============  ======
Group partition           ``brambling_group``   4           18,000 each   3 each
Strip top                 ``brambling_strip``   1           12,000 own    2
Total                                                       84,000        14
========================  ====================  ==========  ============  ======

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks are given in the following table.

=============  ==========  ==================================================
Clock          Period      Source and relation
=============  ==========  ==================================================
``smp_clk<g>`` 10.0 ns     forwarded by the ADC bank with group g's samples,
                           asynchronous to every other clock
``core_clk``   8.6957 ns   chip clock block, main clock
``rdo_clk``    17.3913 ns  ``core_clk`` divided by two, rising edges aligned
                           with every other ``core_clk`` edge
``cfg_clk``    50.0 ns     slow control, asynchronous
``scan_clk``   40.0 ns     test pad, drives every domain in ``shift``
=============  ==========  ==================================================

Every level muxes ``scan_clk`` into each clock that it uses where that clock
enters the level. The mux select is ``test_mode``. The group muxes ``smp_clk``
and ``core_clk``. The strip muxes ``core_clk``, ``rdo_clk`` and ``cfg_clk`` for
its own logic and passes the raw ``core_clk`` to the groups.

2.2 Modes
---------

In ``func`` the ports ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are
1 and ``scan_clk`` drives every register. Clock gates take their test enable
from ``scan_en``.

2.3 Resets
----------

Each domain has its own active-low reset input. It is asserted asynchronously
and released through a two-stage reset synchronizer of its own domain. Every
clock must run while its reset is asserted.

Every reset input must be held low for at least 400 ns. This covers the longest
handshake that a reset must clear, which is the register-port front end seeing a
core reset: two ``cfg_clk`` stages to see the reset and two to see its end
(200 ns), plus the event buffer's block-and-clear sequence (2 ``rdo_clk`` and 2
``core_clk`` cycles, about 52 ns), with margin.

The effect of each reset alone is given in the following table. A reset of one
domain never makes another domain see a transfer that was not sent.

===============  ===================================================================
Reset            Effect on its own domain and on each crossing that it touches
===============  ===================================================================
``smp_rst_n<g>`` Clears group g's sample logic, sample count and trigger FIFO write
                 side. The FIFO read side sees the reset through a synchronizer and
                 flushes. ``link_horizon_valid`` of group g falls, the group flushes
                 its queued triggers and the top drops and counts group g's records
                 until the next time-clear brings it back.
``core_rst_n``   Clears the group core logic, the top merger, coincidence table and
                 registers. The trigger FIFO write side flushes when it sees the
                 reset. The event buffer is emptied by the block-and-clear sequence
                 of section 5.4. The register-port front end holds ``reg_ack`` low
                 and accepts no request while core logic is in reset, and reissues
                 an access that the reset aborted (section 5.6).
``rdo_rst_n``    Clears the readout and the event port (``evt_valid`` low). The event
                 buffer is emptied by the block-and-clear sequence.
``cfg_rst_n``    Clears the front end's master-side state. ``reg_ack`` falls. A
                 request already passed to the core is kept with its payload and
                 completes, but is not acknowledged on the port. No new request is
                 accepted until that access has completed.
===============  ===================================================================

3 Data formats
==============

3.1 Samples
-----------

``smp_data[47:0]`` holds four unsigned 12-bit ADC codes, channel c in bits
``[12c+11:12c]``. ``smp_ovr[c]`` flags an overrange sample of channel c. Pulses
are positive-going. Channel numbers are local (0 to 3) inside a group and global
(4g + c) at the strip.

3.2 Trigger record
------------------

A trigger record is passed from the sample domain to the core domain through
the trigger FIFO. Its fields are given in the following table.

=============  =====  ========================================================
Field          Bits   Meaning
=============  =====  ========================================================
channel        2      local channel
trigger        32     trigger sample T: the sample before the CFD zero crossing
fraction       8      crossing at T + fraction/256
amplitude      13     first amplitude: largest restored sample after the crossing
peak           4      peak sample minus T (1 to 8)
overrange      1      ``smp_ovr`` of the channel seen from the crossing to the peak
                      search's end
no_report      7      number of leading window samples whose peaks are not
                      reported (section 4.7)
=============  =====  ========================================================

3.3 Event record
----------------

Each fitted pulse gives one 64-bit record, laid out as in the following table.
The group sends local channel numbers with the coincidence bit at 0. The top
writes the global channel and the coincidence bit.

=========  ===========  ===================================================
Bits       Field        Meaning
=========  ===========  ===================================================
[63:60]    channel      global channel 4g + c (group link: 2'b00, c)
[59:58]    index        pulse index in its window, in order of fitted time
[57]       coincidence  the window has a coincident window (section 5.3)
[56]       overrange    the trigger record's overrange flag
[55:16]    time         fitted time in samples, 32 integer and 8 fraction bits
[15:0]     amplitude    fitted amplitude, signed, in ADC codes
=========  ===========  ===================================================

4 Group partition
=================

4.1 Capture and baseline restore
--------------------------------

``smp_data`` and ``smp_ovr`` are registered at the pins on ``smp_clk``. A 32-bit
sample count ``count`` numbers the samples. It increments once per sample,
wraps at 2^32 and loads ``START`` at a time-clear. The captured sample of count
n is called x[n].

Each channel keeps a baseline accumulator ``base`` of 20 bits (12 integer and 8
fraction bits). On the first sample after reset, or after the channel is
enabled, ``base = x << 8``. After that, for each sample:

* ``b = base >> 8`` (the integer baseline)
* ``y[n] = x[n] - b``, a 13-bit signed restored sample
* if ``y[n] < BL_GATE`` and the channel's CFD is idle (section 4.2):
  ``base = base + ((x[n] << 8) - base) >>> BL_SHIFT``, with the difference
  taken as a signed 21-bit value and ``>>>`` an arithmetic shift

``BL_GATE`` (12 bits) and ``BL_SHIFT`` (1 to 12) are group registers. The
restored samples y are written to the ring and feed the CFD.

4.2 Constant-fraction discriminator
-----------------------------------

Each channel forms the CFD signal ``s[n] = K * y[n] - 16 * y[n - D]`` as a
signed 19-bit value, with ``D`` (1 to 15 samples) and ``K`` (1 to 15, the
fraction K/16) from the channel's CFD register. Each channel runs the following
state machine, one step per sample.

=======  ===========================================================================
State    Action
=======  ===========================================================================
IDLE     If ``y[n] >= THRESH`` and ``y[n-1] < THRESH``, go to ARMED and clear the
         arm timer.
ARMED    If ``s[n-1] > 0`` and ``s[n] <= 0``, the crossing lies between n-1 and n:
         record ``a = s[n-1]``, ``b = s[n]``, set T = n - 1, clear the overrange
         flag and go to PEAK. Else if the arm timer has counted 16 samples, go to
         IDLE.
PEAK     For the 8 samples n+0 to n+7 after the crossing, keep the largest y (the
         first, on equal values) and its count, and OR ``smp_ovr`` of the channel
         into the overrange flag. Then emit the record and go to IDLE.
=======  ===========================================================================

The fraction is ``floor(256 * a / (a - b))``, computed by a pipelined restoring
divider. If it is 256 (only when ``b = 0``), T becomes n and the fraction 0.
The first amplitude is the largest y, and peak is its count minus T.

A disabled channel stays in IDLE. Records are emitted a fixed number of samples
after the crossing, so they leave the four channels in order of T. The trigger
arbiter takes records of equal emission sample in channel order.

4.3 Queuing rule
----------------

A record is queued in the trigger FIFO unless one of the following holds:

* its peak sample lies at or before ``L``, the last sample of its own channel's
  last queued window less 2: ``L = T_prev - 8 + WINDOW - 3``. The pulse is then
  found by the fitter as pile-up in that window and is not queued. The
  comparison is made on the 32-bit difference ``(peak_sample - L)`` taken as
  signed.
* the group is halted by a time-clear (``tclr_halt``), or its horizon is not
  valid (section 4.8). The record is dropped and counted in ``LOST``.
* the FIFO is full. The record is dropped and counted in ``LOST``.

A queued record carries ``no_report = clamp(WINDOW - 2 - (T - T_prev), 0,
WINDOW)``, using the 32-bit difference, and 0 for the channel's first record
after reset or a time-clear. The fitter subtracts but does not report a peak
found at a window index below ``no_report``, because the previous window already
reported it. Two successive windows of one channel are therefore at least
``WINDOW - 18`` samples apart (46 at a window of 64), which bounds the
coincidence window (section 5.3).

4.4 Trigger FIFO
----------------

Eight records cross from ``smp_clk`` to ``core_clk`` in a FIFO with Gray-coded
pointers and two-stage synchronizers. Each side flushes its pointer while the
other side is in reset, as seen through a synchronizer.

4.5 Ring writer and ring reader
-------------------------------

Every sample writes one word into each ring at address ``count mod 512``.
``u_ring0`` holds ``{y1, y0}`` and ``u_ring1`` holds ``{y3, y2}``, each y
sign-extended to 16 bits. The ring reader sees the sample count through a
Gray-coded synchronizer as ``wc`` (the number of samples written).

For a record with trigger T the window is ``S = T - 8`` to ``S + WINDOW - 1``.
All differences below are 32-bit modular.

* If ``wc - S > 512 - 16``, the window's first sample is about to be
  overwritten. The record is dropped and counted in ``LOST``.
* The window starts only when ``wc - S >= WINDOW + 4``, so its last sample was
  written at least four samples before.

A ring address is therefore never read in the cycle in which it is written.

4.6 Fitter
----------

The fitter takes one window at a time. The residual r[j], j = 0 to
``WINDOW - 1``, is a 16-bit signed array, loaded from the ring as the
sign-extended y[S + j] of the record's channel. The templates hold eight phases
of 64 taps, each word ``{slope[15:0], value[15:0]}`` in Q1.15 at template
address ``phase * 64 + tap``. Tap 16 is the reference tap: a phase-p template
describes a pulse of unit amplitude whose time is tap 16 plus p/8 sample.

The window is fitted in iterations. Iteration m (m = 0 to 3) subtracts pulse m,
which has window position ``p_m``, amplitude ``a_m`` and phase ``ph_m``:

* pulse 0 comes from the trigger record: ``p_0 = 8 + peak``, ``a_0`` is the
  first amplitude and ``ph_0`` is the top three bits of the fraction
* pulse m > 0 is the peak found in iteration m - 1, with ``ph_m = 0``

Iteration m streams the window once, one sample per core cycle, in order of j.
Iteration 0 reads the residual from the ring, later ones from the residual
registers. For each j, with ``t = j - p_m + 16``:

* if 0 <= t <= 63: ``r'[j] = sat16(r[j] - ((a_m * value[ph_m][t]) >>> 15))``
  and ``C_m += r'[j] * slope[ph_m][t]``
* otherwise ``r'[j] = r[j]``

Products are full signed products, ``>>>`` is an arithmetic shift (floor), sat16
saturates to -32768 and 32767, and ``C_m`` is a 40-bit signed sum. ``r'[j]`` is
written back.

During the same stream the peak search looks at ``r'``. Index j (1 <= j <=
``WINDOW - 2``) is a candidate if ``r'[j] > r'[j-1]`` and ``r'[j] >= r'[j+1]``.
The best candidate is the largest ``r'[j]``, the lowest j on equal values. The
comparison and selection of the running best is one core cycle.

If ``m < 3`` and the best candidate exists and its value is at least
``PILEUP_THRESH``, it becomes pulse m + 1 and the next iteration starts.
Otherwise the window ends after iteration m. A window of k pulses takes exactly
k iterations, and each iteration takes exactly ``WINDOW + 9`` core cycles from
its first residual read to the first read of the next iteration.

The time of pulse m is corrected off the loop from ``C_m``:

* ``P = C_m * NORM[ph_m]`` (``NORM`` is a 16-bit unsigned register per phase)
* ``Q = P / a_m``, a signed division that truncates toward zero (``a_m >= 1``)
* ``delta_m = clamp(-(Q >>> 20), -128, 127)`` in 1/256 sample

Software sets ``NORM[p] = round(2^43 / sum_t slope[p][t]^2)``, saturated to
16 bits. The fitted time of pulse m, in samples with 8 fraction bits, is
``((S + p_m + TIME_OFFSET) << 8) + (ph_m << 5) + delta_m``, taken modulo 2^40.
The reported amplitude is ``a_m``.

Pulse 0 is always reported. Pulse m > 0 is reported only if ``p_m >=
no_report``.

Known limitation: each pulse's time is corrected from the residual left by its
own subtraction, which still holds the pulses not yet subtracted. For two equal
pulses of 3 samples' sigma spaced 10 samples apart the first time is shifted by
about 0.6 sample. The reference model reproduces the hardware bit for bit, so
the bias is a property of the algorithm, and is listed as open in the design
review.

4.7 Result order and link
-------------------------

The reported pulses of a window are sorted by fitted time (ties in pulse order)
and given index 0 upward in that order. They leave on the link, one record per
beat, while ``link_valid`` and ``link_ready`` are both high. ``link_trigger``
carries ``T + TIME_OFFSET`` of the window and ``link_last`` marks its last
record. A window's records are sent together and windows leave in the order of
their triggers.

4.8 Horizon
-----------

``link_horizon`` is the earliest trigger sample (with ``TIME_OFFSET``) that the
group can still send. It is the least of the triggers of the window on the
link, the window in the fitter, the FIFO's head and ``wc - 64``. It never
decreases while valid.

``link_horizon_valid`` is high only while all of the following hold: the group
is enabled (``G_CTRL[31]``), the sample domain is out of reset, the sample
clock runs (a core-side watchdog sees ``wc`` advance within 64 core cycles),
and a time-clear has loaded the count since the sample domain last left reset.
When it falls, the group flushes its FIFO and drops the window in progress.
``smp_alive`` is high while the sample clock runs and the sample domain is out
of reset.

4.9 Group registers
-------------------

Registers are word addressed on the configuration bus (``cbus_addr[9:0]``).
Settings used in the sample domain cross as held values qualified by a
synchronized update toggle. The register table is in the interface document.
A template write waits until the fitter ends its current window, and the fitter
starts no window until the write has completed.

5 Top level
===========

5.1 Link receivers
------------------

Each link ends in a two-entry skid buffer. The top replaces the record's
channel field with ``4g + c``. A window arriving from a group whose horizon is
not valid is dropped and counted in ``DROPPED[g]``.

5.2 Merger
----------

The merger compares the skid buffers' heads and sends on the window with the
smallest trigger (ties in group order), but only while that trigger is not
later than the horizon of every valid group whose link is empty. Once it has
started a window it stays on that group until ``link_last``.

All triggers and horizons are compared as unsigned 32-bit offsets from a
reference ``R = M - 1024``, where M is the merged time, and horizon offsets are
clamped at 2^31. The merged time M is the least, over the valid groups, of the
head's trigger or, for an empty link, the horizon. M never decreases. With no
valid group, M does not move and every open window closes (section 5.3). A
time-clear sets M to ``START``.

5.3 Coincidence
---------------

The coincidence stage keeps one entry per global channel for its open window:
trigger, event buffer address of its first record, record count and
coincidence flag. When a window arrives, every open window of another channel
whose trigger lies within ``COINC_WINDOW`` samples of its trigger (32-bit
difference) is coincident with it. The new window's records are written with
the bit set, and each older window not yet flagged has the bit set in each of
its records by a bit-masked write into the event buffer. A window closes when
``M - T > COINC_WINDOW``, or when no group is valid. ``COINC_WINDOW`` is 0 to
31 samples and is held below ``WINDOW - 18``, so a channel never has two open
windows.

5.4 Event buffer and readout
----------------------------

The buffer holds 512 records in ``u_event_lo`` (bits 31:0) and ``u_event_hi``
(bits 63:32), written on ``core_clk`` through port A and read on ``rdo_clk``
through port B. The write pointer, the commit pointer (first record of the
oldest open window) and the read pointer are 10 bits. The readout reads only
below the commit pointer. The pointers cross between the synchronous
``core_clk`` and ``rdo_clk`` without synchronizers. When the buffer is full the
merger stalls.

A core or readout reset empties the buffer by a block-and-clear sequence, so
that no pointer is cleared asynchronously while the other clock reads it. The
side in reset blocks at once. The other side sees the reset through a
two-stage synchronizer, blocks (the readout forces ``evt_valid`` low, the core
stops writing), and acknowledges through a synchronizer. Only then are the
pointers cleared, synchronously, on both sides. The sequence takes at most 2
``rdo_clk`` and 4 ``core_clk`` cycles.

The event port is a valid and ready stream with registered outputs.

5.5 Time-clear
--------------

A write of 1 to ``TCLR`` runs the following sequence and is acknowledged only
when it ends. Software writes the start value to every group's ``START``
register (broadcast) beforehand.

1. ``tclr_halt`` rises at every group, which stops queuing.
2. Wait until every group with ``smp_alive`` high shows ``tclr_idle`` and every
   skid buffer and the merger are empty.
3. Close every window and wait until the readout has read every record.
4. Toggle ``tclr_req``. Each group loads ``START`` into its sample count through
   its own synchronizers and answers on ``tclr_ack``. Groups without
   ``smp_alive`` are skipped and stay invalid.
5. Set M to ``START``, release ``tclr_halt``, acknowledge the access.

The counts of the groups can differ by one after a time-clear. Each group's
signed ``TIME_OFFSET`` (-128 to 127 samples) is added to its triggers, fitted
times and horizon, and is calibrated by software with a coincident source.

5.6 Register port
-----------------

The register port is a four-phase handshake on ``cfg_clk``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the front
end raises ``reg_ack`` (with ``reg_rdata`` valid for a read) when the access
has completed, the master lowers ``reg_req`` and the front end lowers
``reg_ack``.

The front end captures the request and passes it to ``core_clk`` by a request
toggle through a two-stage synchronizer. The core runs the access on the
configuration bus or its own registers and answers with an acknowledge toggle.
The rules for one-sided resets are these:

* While ``cfg_rst_n`` is asserted, the request toggle and payload keep their
  values if an access is outstanding (request and synchronized acknowledge
  toggles differ), and follow the synchronized acknowledge toggle otherwise.
  After the reset, no request is accepted until the toggles match, and the
  outstanding access is not acknowledged on the port.
* While core logic is in reset, the core's acknowledge toggle follows the
  synchronized request toggle. The front end holds ``reg_ack`` low and accepts
  no request. If an access was outstanding when the core reset was seen, the
  front end issues it again once the core has left reset.
