============================================
f01: the functional ECO of the group, trials
============================================

Trial f01-eco built the release 1.1 ECO of the group (specification, section
11) on the released group of run r03 and judged it with the sign-off command
on the ECO's configuration, on the working tree between commits 0e2bee5 and
2af69b1 with eight threads. Each trial ran ``make eco-abstract-group``, which
takes under two minutes, and the sign-off run took 17 minutes. The trials
found the following faults, each fixed before the next.

1 Faults and fixes
==================

**Structural cone search.** Cones compared gate by gate found 2,344 changed
pins, because synthesis of the patched copy restructures logic that the patch
does not touch and renames every gate. Signatures on random patterns found
the changed pins, but 8,192 uniform patterns missed conditions such as a
7-bit phase counter at one value (``pulse_phase[2]``) and carries of the
baseline adder. The search now uses 16,384 patterns in blocks of different
bias, and the equivalence checker completes it: each round adds the pins it
finds different and the counterexamples as patterns. The search converges in
two rounds (149 changed pins, 10 new registers, 453 new gates, 309 released
nets reused).

**Gates of changed function.** The first placed ECO failed sign-off's
``equiv`` on 26 registers although the search had proved its netlist equal.
The layout's repair of release 1.0 had replaced a buffer by an inverter and
moved the inversion into the gates that follow (``rebuffer2968``), so gate
``_14799_`` computes the complement of its synthesized function under its own
name. A reused gate must now give the same signature in the routed netlist.

**Fences.** New cells without a fence were pushed out of the exclusive fences
they started in, 437 of them more than 12 rows and up to 582 um, and setup
missed by 1.6 ns. Each new cell now joins the fence that most of its
neighbours are in, or the fence its start lies in.

**Clock leaves and names.** New flops on their neighbours' full leaves broke
the fanout limit of 8 on 7 leaves. Sign-off's extraction left the 43 nets of
the new flops unannotated, because the database escapes the brackets of
hierarchical names and the new flops had plain ones. Taken by distance, the
leaves with room brought new flops up to 0.5 ns early at the strip's flat
clock check. New flops now have escaped names and take the leaf, or a new
copy of a leaf with room on its branch, whose arrival is closest to the
neighbour's, at 0.5 ps a micron of distance. The fitter's new ``best_tied``
moved to the ungated clock, since a copy of its full clock gate made the
gate's other flops 0.08 ns later.

**Repair of released nets.** The release's repair stage, rerun on the ECO,
buffered the group's ``core_rst_n`` net for fanout, which raised the pin's
setup constraint from 6.66 to 7.46 ns and failed the strip's slack by 0.353
ns. The ECO's repair stage now holds every released net that the ECO did not
touch (23,882 nets held, 1,238 open to repair).

2 Result
========

The last trial's figures are given in the following table.

=======================================  ===========  ===========
Figure                                   Release      ECO
=======================================  ===========  ===========
cells added / removed / moved            -            503 / 277 / 0
nets rerouted                            -            1,556
new flops (chain 0 / chain 1)            -            8 / 2
standard-cell area                       568,582 um2  571,580 um2
setup slack, slow, stage's extraction    +0.743 ns    +0.329 ns
hold slack, fast, stage's extraction     +0.018 ns    +0.031 ns
flat core_clk sinks, slow, flow files    4.435-4.832  4.436-4.832
=======================================  ===========  ===========

The run before the last leaf change passed every check of sign-off on the
group's ECO configuration but DRC, goals and record, which had not finished
when the layout was rebuilt. That run's ``equiv``, ``frozen``, ``parasitics``,
``slack``, ``lvs``, ``rtl``, ``gatesim``, ``mutants``, ``ir`` and ``power``
passed. The scan flush passed through both chains (2,611 and 2,859 flops), and
the four-state run passed. The closing figures are those of run r04-eco.

3 Not checked
=============

The sign-off command was not run on the last trial's layout, which run r04
builds again from a clean checkout. The strip's sign-off ran only in part
before the group changed again.
