=============================================
r05: make eco with the strip's netlist start
=============================================

Run r05-eco is ``make eco`` from a fresh clone of commit 748b252, with
``build/`` linked to an empty folder and ``THREADS=6``, from 15:51. The clone
stood beside the locked limits, so the lock check ran at both levels. The
commit holds the constraints that read their periods and budgets from
``constraints/grade.tcl``, the strip's ``[frozen]`` start on the released
routed netlist, the comparison of the copied strip database with the
release's, and the group's exceptions written from the ECO stage's intent.

1 Databases
===========

Both releases were rebuilt with the constraints of ``constraints/grade.tcl``
and came out equal to runs r03 and r04, as the checksums of ``final.def`` in
the following table show.

=============================  ===========  ===========  ==========
Database                       r03, r04     r05-eco      Equal
=============================  ===========  ===========  ==========
release 1.0, group             12f67343     12f67343     yes
release 1.0, strip             76a6b576     76a6b576     yes
release 1.1, group (ECO)       b5fde062     b5fde062     yes
release 1.1, strip (copy)      76a6b576     76a6b576     yes
=============================  ===========  ===========  ==========

2 Sign-off
==========

Both levels of release 1.1 passed:

.. code-block:: text

   SIGNOFF PASS group_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       3 of 3 items passed, 23 s
           note: nothing fails under the pending row strip_eco:frozen in signoff 1.6d: remove the row if its fault is mended
   PASS  drc          3 of 3 items passed, 6206 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS strip_eco: 32 passed; not applicable: rebuilt, faults

The strip's frozen check compared its layout with the released strip's
routed netlist (``ports``, ``netlist`` and ``clock_tree``), which it accepts,
where a start equal to the final layout had been refused. The pending row
``strip_eco:frozen`` was removed after this run (commit 007d357). The
figures equal those of r04-eco: group setup +0.229 ns, hold +0.020 ns, IR
drop 0.13 %, 32.1 mW, mutants 27 of 30 and 17 of 20; strip setup +0.305 ns,
hold +0.106 ns, IR drop 0.63 %, 143.5 mW, mutants 26 of 30 and 19 of 20.

3 Project checks
================

The scan flush, four-state runs, flat timing and clock trees in both modes at
every corner, the utilization (52.98 %), the hold buffers (567 and 477,
1.25 % and 1.56 %) and the hand-off check (8 of 8 within 1 ps) passed, all
on the sign-off runs' files. Three checks failed:

.. code-block:: text

   === test-eco-strip-same
   eco: 0 cells added, 0 released cells removed
   cp: 'build/eco/strip/final.def' and 'build/eco/strip/final.def' are the same file
   === test-eco-intent
   case eco_intent_connection_dropped: MISSED, the check passed
   === test-handoff-check
   case handoff_budget_removed: MISSED, the check passed

The strip copy comparison and the intent check ran in the loop of project
checks, which sets ``GROUP`` and ``STRIP`` to the ECO's folders. The copy
comparison's prerequisites then took the ECO's group for the release's, so
the ECO stage ran again against itself (no cell changed, 463 nets routed
again) and rewrote the ECO's group database after both sign-offs had run
(``final.def`` 609aa100). The intent case then read that stage's empty log
and passed. Both checks now run beside the sign-off steps, with the
release's folders (commit 048b525). The hand-off case removes the group's
output budget from the hand-off SDC with a ``sed`` line that still named the
literal 5.5 ns, which the SDC now writes as ``group_output_delay``. With the
line mended the case is caught on r05's hand-off folder.

4 Second invocation at 048b525
==============================

The clone was brought to commit 048b525, which carries the mended make
target and case, and the ECO's layout and the four failed steps were run
again in it from 18:48 to 18:59 (run r05-fix). The changed settings files of
the grade made make rebuild both levels of release 1.0 first, and both came
out equal again (12f67343 and 76a6b576). The ECO stage, run against the
release's group, gave back the ECO's database of r04 (``final.def``
b5fde062), and the strip's copy compared equal file by file:

.. code-block:: text

   same_files: PASS 5 files equal
   case strip_copy_changed: caught
   case eco_intent_connection_dropped: caught
   case handoff_budget_removed: caught
   scan_flush: chain scan_in[0] to scan_out[0], 2611 flops, 0 of 256 bits wrong
   scan_flush: chain scan_in[1] to scan_out[1], 2859 flops, 0 of 256 bits wrong

The sign-off runs of section 2 were not repeated, since their layouts are
the ones rebuilt here. Release 1.1 is therefore signed off at both levels,
and every project check of ``make eco`` has passed on its databases.
