=====================================
Equivalence of the group netlist
=====================================

Run g04-proof, group partition, synthesized netlist against the RTL.

1 Cause
=======

The first proof of the synthesized group failed on ``link_horizon[0]``, with
17 points apart, all at the enables of the configuration clock gates in
``group_regs``. The log excerpt is kept with the tool files.

The enable of each configuration clock gate in ``group_regs`` also opens the
gate while the core reset is asserted. Synthesis dropped that term, which is
only correct because every register behind the gate is reset as well. The
checker found a trace in which ``test_mode`` changes while the design runs
and the two netlists part at the gates. With ``test_mode`` held at 0 and both
designs reset first, it still found one at the edge on which the reset ends.
With glitch races held it ran out of its 600 s budget without an answer.

2 Fix
=====

Synthesis now holds the enable net of every instantiated clock gate as
written. The job holds ``scan_en`` and ``test_mode`` at 0 and starts both
designs from their resets. The figures are given in the following table.

==================================  ====================  ==================
Setting                             Result                Wall time
==================================  ====================  ==================
Enables free, no reset              not equal        59 s
Enables free, reset, modes held     not equal        not recorded
Enables free, ``race: hold``        undecided             600 s (budget)
Enables held, reset, modes held     equal                 not recorded
Same job on the placed netlist      equal                 8 s
==================================  ====================  ==================

3 Not checked
=============

Shift mode and glitches at the clock muxes are outside this proof, since
``scan_en`` and ``test_mode`` are held. The scan outputs are left out on
both sides until the chains are stitched.
