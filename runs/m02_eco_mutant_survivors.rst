===========================================
m02: mutant survivors of release 1.1
===========================================

Runs m02-group and m02-strip judged the release 1.1 benches on the patched
copy of commit 9c74a4b (``signoff run signoff/group_eco.toml --only
design,bench,mutants`` and the same for ``strip_eco``). They repeat the draws
of run r04-eco, whose survivors were read against the specification one by
one. Where the note left the change in doubt, it was read from the draw's
netlist. A copy of the patched RTL was simulated with a check added for
survivor 29, and with bit 1 of the sent time held at 0 in group 0, which
``pileup`` caught for each of the four entries (1 to 7 failed checks).

1 Survivors
===========

No test within the specification reaches any of the seven survivors, so the
bench was left as it is. The survivors and the reason for each are given in
the following table. The strip's survivors 8, 16, 29 and 33 of the
all-modules draw are those of run m01-attempts and were not taken up again.

======  =======  ======================================  ==================================================
Number  Level    Change                                  Reason
======  =======  ======================================  ==================================================
7       group    ``update_taken`` inverted in the        The sample-side copy of the settings is taken in
                 capture enable of the settings copy     every sample instead of on the update toggle. The
                                                         held values change only at a write or a core
                                                         reset, and no new request is issued before the
                                                         acknowledge, so the copy ends equal. A write then
                                                         takes effect about two samples earlier, still
                                                         after it reached the group and before its
                                                         acknowledge. Section 3.2 of the interface document
                                                         bounds the change only from above (within 8
                                                         samples of the acknowledge).
9       group    ``first`` of channel 2 loads the        After a reset or an enable the channel behaves as
                 enable instead of its inverse           if the enable had taken effect one sample earlier.
                                                         The baseline loads from the last disabled sample
                                                         and the first enabled one is restored against it.
                                                         The CFD sees only zeros in the extra sample and
                                                         stays in IDLE. The enable sample is not fixed by
                                                         the specification (section 4.1), so both
                                                         outcomes are allowed.
29      group    bit 1 of the running ``send_time``      The masked operand is the time gathered from the
                 cleared where a later entry matches     entries before, which is 0 unless two entries of
                                                         a bank hold the same rank. The ranks of a bank are
                                                         a permutation of its reported pulses. A check that
                                                         exactly one entry matches held in 4,401 sending
                                                         cycles over the twelve runs.
96      group    first stage of the sample reset         The sample domain leaves reset one sample earlier.
                 synchronizer held at 1                  Its records are dropped until the next time-clear,
                                                         and the latency from ``smp_rst_n`` to the first
                                                         sample is not specified.
102     group    bit 3 of the read pointer cleared       The write pointer follows the read pointer only
                 where the write side follows it         while ``reader_down`` is high, and pushes are
                                                         blocked then. After a core reset the write side
                                                         sees the cleared read pointer one sample after
                                                         ``reader_down`` rises, 40 samples or more before
                                                         it falls. After a sample reset the read pointer
                                                         is already 0. This is the redundant
                                                         ``reader_down`` logic of run m01.
110     group    template macro enabled in every         Extra reads whose data is masked by the tap range
                 cycle without an access                 or overwritten before a register read takes it.
                                                         Only power changes.
106     strip    ``send_index`` of group 2 never reset   ``flush`` follows the horizon valid flag, which the
                                                         same core reset clears, and clears ``send_index``
                                                         at the first clock edge. Every clock runs through
                                                         its reset (section 2.3).
======  =======  ======================================  ==================================================

2 Result
========

The scores are given in the following table.

=====================  ==============  ==============  ========
Draw                   r04-eco         m02             Needed
=====================  ==============  ==============  ========
group, all modules     27 of 30        27 of 30        26
group, control logic   17 of 20        17 of 20        14
strip, all modules     26 of 30        26 of 30        26
strip, control logic   19 of 20        19 of 20        14
=====================  ==============  ==============  ========

The survivors are the same numbers as in run r04-eco. The strip's run took
16 min 11 s of wall time with four threads, and its bench passed 22 of 22
items in 161 s::

  PASS  mutants      2 of 2 items passed, 970 s
  all 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 2 set aside)
  control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The group's run took 7 min 35 s with four threads, and its bench passed 17
of 17 items in 122 s::

  PASS  mutants      2 of 2 items passed, 454 s
  all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
  control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

3 Not checked
=============

Survivors 7, 9 and 96 change what is seen at the ports, but only as a
setting, enable or reset release that lands one or two samples earlier,
which the specification leaves open. No directed stimulus was simulated
for them, nor for 102, 106 and 110. In the
four-state simulator ``reg_resets``, ``resets_alone`` and ``resets_min`` fail
on the patched and on the released RTL alike (``register_port_protocol``,
``reg_ack`` high during ``cfg_rst_n``), while they pass under the sign-off
command. Those runs go on after a failed check, so the rank check of
survivor 29 still covered them.
