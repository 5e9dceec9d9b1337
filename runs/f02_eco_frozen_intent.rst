==================================================
f02: frozen exceptions from the ECO stage's intent
==================================================

Run f02-frozen judged the ECO's group of run r04-eco (``final.def``
checksum b5fde0623877debe5f00d627fff8068b) against release 1.0 (``final.def``
12f67343be522f1600aa5ae78fae08e6) with a new exception list for the frozen
check of ``signoff/group_eco.toml``. Only the ``frozen`` and ``goals`` checks
were run.

1 Cause
=======

The ``except`` list of the frozen check was written by
``scripts/eco_changes.py`` from the DEF difference of the two layouts. Every
released cell that was missing or stood elsewhere in the ECO's layout was
excepted, whatever had removed or moved it. A released cell moved by the
repair, or a gate removed beyond the replaced cones, would have been
excepted as well, so the check could not catch a change that the ECO did
not intend.

2 Fix
=====

``scripts/eco_intent.py`` writes the list from what the ECO stage was handed
and what it reported, in three groups:

1. The released gates that the stage removes. The script applies the cone
   search's ``changes.tcl`` to the released netlist, read from its DEF, and
   sweeps the gates left without loads by the stage's rules (registers,
   macros and tie cells stay, and antenna diodes go with their net).
2. The registers that the patch adds, from the ``eco_register`` lines of
   ``changes.tcl``, and the clock leaf copies that the stage makes for them.
   A copy is found from the stage's ``clocked from`` lines, by its net, and
   is named after the leaf that it copies.
3. Released cells moved by legalization. The stage locks every released
   cell while it legalizes the new ones, so this group is empty, and the
   file says so in its comment. A released cell that moved all the same is
   not excepted and fails the frozen placement check.

The script stops when the stage's own counts disagree with the changes it
was handed. Its log line ``eco: 463 cells added, 277 released cells
removed`` must match the 463 new cells of ``changes.tcl`` and the 277 gates
of the sweep, and the new registers must be those that the stage put on
the scan chains. The case ``eco_intent_connection_dropped`` drops the first
reconnection of ``changes.tcl``, and the script failed on it as it must:

.. code-block:: text

   eco_intent: the stage removed 277 released cells, the changes free 267
   case eco_intent_connection_dropped: caught
   cases: 1 of 1 caught

``make eco-changes-group`` now writes ``frozen.toml`` with this script and
still stops when it differs from ``signoff/group_eco_frozen.toml``.
``scripts/eco_changes.py`` keeps its report of changed cells and rerouted
nets for the release notes and the picture, and no longer writes exceptions.

3 Result
========

The list written from the intent holds the same 294 names as the list
written from the layout difference. Only its comments and the order of the
second group changed, so the old list hid no unintended change in the r04
layout. The sign-off command printed the following lines, shown with three
of its seven goal errors and with the long lines cut:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 52 s
           note: placement: frozen.except allows 277 changes
           note: clock_tree: frozen.except allows 17 changes
   ERROR goals        4 of 11 items passed, 0 s
           error fit_interval_over_window: this run measured no figure bench_fit_interval_cycles; ...
           error die_area_um2: this run measured no figure die_area_um2; ...
           error bench_train_missed: this run measured no figure bench_train_missed; ...
   SIGNOFF FAIL group_eco (not signed off): 1 passed; failed: goals; not run: lock, design, bench, ...

The frozen check's item ``listed`` reported no exception that matches no
change. The four goals of the layout change passed with the figures of run
r04 (503 cells added, 277 removed, 0 resized, 0 moved, 1,830 nets
rerouted). The seven goals that errored take their figures from the bench
and size checks, which ``--only`` left out.

The group sizes of the ``except`` list before and after the fix are given
in the following table.

=======================================  ===================  ===========
Group                                    Layout difference    Intent
=======================================  ===================  ===========
Released gates of the replaced cones     277                  277
Registers added by the patch             10                   10
Clock leaf copies for the new registers  7                    7
Released cells moved by legalization     0                    0
Total                                    294                  294
=======================================  ===================  ===========

4 Not run
=========

``make eco-changes-group`` was not run. Its dry run showed that the stamps
under ``build/`` no longer match the working tree, so it would have rerun
the release's placement, clock tree and repair stages and the ECO's
function and repair stages. The script was run by hand with the arguments
that make gives it, and wrote the committed list directly. For the same
reason the case was run through ``scripts/run_cases`` with its logs outside
``build/``, not through ``make test-eco-intent``. No whole sign-off was
run here, and the goals of the bench and size checks rest on run r04.
