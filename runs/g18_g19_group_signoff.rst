=========================
Group whole sign-off runs
=========================

Runs g18-signoff and g19-signoff judged the group on its frozen outline with
every check, after the bench gained the checks of run b03-mutants. Both ran
on the same layout: the GDS, DEF, netlist and views were rebuilt from the
committed flow between them and came out with the same checksums.

1 Findings
==========

Run g18-signoff passed 29 checks and failed one, the record check, because
``signoff/pending`` still held the group's row for a missing record::

  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row group:record: remove the row

The row was removed, and g19-signoff ran with ``--record``, which wrote the
group's figures to ``runs/signoff.csv``.

2 Report of g19-signoff
=======================

The lines of the report, in the order in which the checks ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  structure    7 of 7 items passed, 22 s
  PASS  placement    3 of 3 items passed, 59 s
  PASS  grid         7 of 7 items passed, 71 s
  PASS  equiv        6 of 6 items passed, 143 s
  PASS  antenna      1 of 1 items passed, 425 s
  PASS  parasitics   3 of 3 items passed, 440 s
  PASS  electrical   19 of 19 items passed, 440 s
  PASS  corners      12 of 12 items passed, 441 s
  PASS  slack        39 of 39 items passed, 441 s
  PASS  routing      6 of 6 items passed, 563 s
  PASS  crossings    10 of 10 items passed, 585 s
  PASS  lvs          11 of 11 items passed, 590 s
  PASS  power        5 of 5 items passed, 794 s
  PASS  clocks       13 of 13 items passed, 810 s
  PASS  constrained  19 of 19 items passed, 810 s
  PASS  sdc          22 of 22 items passed, 811 s
  PASS  exceptions   3 of 3 items passed, 811 s
  PASS  rtl          7 of 7 items passed, 1037 s
  PASS  bench        17 of 17 items passed, 1170 s
  PASS  coverage     3 of 3 items passed, 1736 s
  PASS  macros       11 of 11 items passed, 1775 s
  PASS  ir           2 of 2 items passed, 1851 s
  PASS  gatesim      24 of 24 items passed, 2122 s
  PASS  drc          3 of 3 items passed, 2342 s
  PASS  mutants      2 of 2 items passed, 2481 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

3 Figures
=========

The main figures of g19-signoff are given in the following table.

===============================  ==============
Figure                           g19-signoff
===============================  ==============
Setup slack, slow (ns)           +0.743
Hold slack, worst corner (ns)    +0.018
Synthesized cells                20,037
Standard cell area (um2)         568,564
Utilization of the core          52.81 %
Clock skew (ns)                  0.421
Power (mW)                       31.9
Static IR drop                   0.13 %
Lines and branches covered       98.7 %, 97.7 %
Mutants, all and control         27 of 30, 17 of 20
===============================  ==============
