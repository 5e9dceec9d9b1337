=====================================
e01: first run of the ECO stage
=====================================

Run e01 is the first run of the ECO stage (``make eco-group``,
``make eco-strip``) on commit 5a095b5, with eight threads, from a rebuild of
both levels to their routed databases. The stage reads the routed database
and its extraction, scales the capacitance to the sign-off corners (1.12 at
slow, 0.88 at fast), times both modes at both corners, repairs what misses,
places and routes only the changed cells, and writes the final database. The
repair that the route stage of the strip ran before (runs s11 to s15) is now
this stage's. A second rebuild from a clean checkout at the same commit gave
the same routed and final databases (equal checksums of ``final.def``).

The group repairs with no margin. A first trial with the design repair always
on added 19 buffers on long wires that broke no limit and took 0.15 ns of
setup (+0.656 to +0.509 ns), so the design repair now runs only where a slew,
capacitance or fanout limit is broken or a margin is set. The group then
changed 5 cells: one new hold buffer and four hold or slew buffers resized.
The strip repairs to its margins (20 % on slew and load, 0.15 ns setup,
0.1 ns hold): 89 new cells (53 hold buffers and 36 repair buffers) and 47
resized, after which the router ended with no violation and no antenna
fault.

The stage printed these lines (slack in ns, extraction scaled as above):

.. code-block:: text

   group  eco: before  func  fast   hold   slack   -0.005 ns
   group  eco: before  shift shift_fast hold slack -0.028 ns
   group  eco: changed 5 cells on 10 nets, 2 misses before
   group  eco: 0 misses after
   strip  eco: before  func  all    capacitance violations 1
   strip  eco: before  shift shift_fast hold slack -0.015 ns
   strip  eco: changed 136 cells on 260 nets, 3 misses before
   strip  eco: 0 misses after

The figures before and after the stage are given in the following table.

=======================  ==============  ==============  ==============  ==============
Figure                   Group before    Group after     Strip before    Strip after
=======================  ==============  ==============  ==============  ==============
Setup, func, slow        +0.656          +0.656          +0.161          +0.247
Hold, func, fast         -0.005          +0.031          +0.059          +0.107
Setup, shift, slow       +3.134          +3.134          +10.227         +10.227
Hold, shift, fast        -0.028          +0.021          -0.015          +0.107
Slew, load, fanout       0               0               1               0
Cells (no fill)          25,930          25,931          20,762          20,851
=======================  ==============  ==============  ==============  ==============

The stage's figures are the layout tool's, on its own extraction. Sign-off
extracts again and judges the same databases in its whole run (r01).
