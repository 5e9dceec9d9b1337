=================================
Strip mutant survivors, new tests
=================================

Runs m01-base and m01-attempts judged the strip's mutants alone
(``signoff run signoff/strip.toml --only mutants -j 3``) on the RTL of commit a674af4,
m01-attempts with the bench changes of this record. Neither the RTL nor the
draw changed, so both runs drew the same 30 and 20 mutants.

1 Reproduced draw
=================

Run m01-base took 16 min 2 s of wall time and gave the figure of run
s15-signoff::

  OPEN  mutants      1 of 2 items passed, 961 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)

The survivors are given in the following table.

======  =======  =====================================================================
Number  Draw     Change
======  =======  =====================================================================
7       all      ``u_group3.u_fifo.rd_gray_q`` is never reset
8       all      ``u_group1.g_cfd[3].u_channel.record_valid`` is never reset
16      all      ``u_group1.u_control.u_halt_sync.stage1`` is never reset
29      all      bit 25 of ``count + 32'd1`` stuck at 0 in the ``DROPPED[1]`` counter
33      all      ``core_up`` stuck at 1 in ``!core_up``, the ``reader_down`` of group 1
103     control  ``u_group2.u_fit.u_result_order.send_index`` is never reset
======  =======  =====================================================================

2 Attempts
==========

Each attempt was run against its mutants with the bench built on the draw's
mutated netlist (``+signoff_mutant=N``), and all of them together in run
m01-attempts.

**Sample reset in each cycle of emission and pop (7, 8).** The
``resets_min`` loop that asserts ``smp_rst_n<g>`` in each sample cycle after
a trigger's emission now gives every channel a turn, so that group 1 resets
in the cycles of a channel 3 record. Two further rounds assert the reset
in the cycles around the FIFO pop that returns the read pointer to the
sample side. By the reset rules of the specification the reset group's
windows must be delivered whole or not at all, and the group must recover
at the next time-clear. Both mutants passed every check. The registers
reload an input that the same reset clears (``emit_delay`` and the pointer
synchronizer), so a clock edge during the reset erases the difference. Every
clock must run while its reset is asserted, and the reset synchronizer
holds the reset for two further edges after the port is released, so no
stimulus allowed by the specification leaves such a register away from
its reset value.

**Sample reset released inside a time-clear halt (16).** The halt
synchronizer's first stage is the only one of the three registers whose
input (``tclr_halt``) the sample reset does not clear. A new part of
``resets_min`` holds ``smp_rst_n1`` and releases it 60, 150, 300 and 600 ns
into a time-clear, while windows of the other groups keep the drain busy.
Group 1 read as loaded after every one of the four time-clears, so each
release fell before the load. The other groups' windows, their validity and
group 1's ``LOST`` were checked after each. With the mutant the group sees
the halt one sample earlier after the release, and the run passed. That
sample can hold no record, because the channels are cleared, and the
sample side's horizon valid flag stays low until the group is loaded. The
halt's return to the core side is ignored until the group turns alive, which
is later than the return in both cases.

**Cases that need ``reader_down`` (33).** No case in the specification was
found in which ``reader_down`` decides anything. It and the sample side's
horizon valid flag are synchronized from two core registers that the core
reset clears together, so every write that ``reader_down`` would block is
already blocked by the horizon. The pointer that it would make the write
side follow is overwritten when the read side takes over the write pointer
after the reset. All twelve runs of the bench passed with the mutant
applied, by the draw's command for it, for example::

  CHECK core_rst_n_reads_a_prefix PASS (5 of 18 records read before the reset)
  TEST resets_alone: 34 checks passed, 0 failed, 603 register accesses, 211.0 us

This leaves the ``reader_down`` input of the trigger FIFO as redundant
logic in the group.

**Upper bits of ``DROPPED[1]`` (29).** No test was written. The counter
starts at 0 after the core reset and counts only records that reach the
top from a group whose horizon has just fallen, a few for each fall, and
every fall costs a reset of at least 400 ns and a time-clear. Even at one
count in every core cycle, bit 25 would need 0.29 s of simulated time,
about 80 min of wall time at the bench's 60 us a second. The counter is
read-only at the register port, and the scan chains are not present in
the RTL.

3 Result
========

The draws are compared in the following table.

=============  ==============  ==============  ========
Draw           m01-base        m01-attempts    Needed
=============  ==============  ==============  ========
All modules    25 of 30        25 of 30        26
Control logic  19 of 20        19 of 20        14
=============  ==============  ==============  ========

Run m01-attempts took 17 min 30 s and kept the same six survivors::

  OPEN  mutants      1 of 2 items passed, 1050 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)

The all-modules draw therefore still misses its bar by one mutant. Of its
five survivors, three are lost resets that the reset rules make
unobservable, one is redundant logic and one is a long counter.

The bench passed with no mutant (``--only design,bench``), 22 of 22 items,
with 26.2 s of RTL simulation for the twelve runs. The group's bench passed
its 17 items with 27.0 s. On the mutated netlist ``resets_min`` grew from
about 3.6 s to about 4.4 s.

Not checked: the new checks were not seen to fail on a design fault, since
none of the drawn mutants reaches them. Gate-level simulation of the new
runs was not repeated, and the survivor in the control draw (103) was left
alone because that draw passes.
