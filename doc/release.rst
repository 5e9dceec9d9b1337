======================
Brambling-CFD releases
======================

1 Release
=========

Release 1.0 of Brambling-CFD is commit a32f0d4, the last commit that changed
these notes for it, and release 1.1 (section 6) is the last commit that
changes them. Release 1.0 hands the strip (``brambling_strip``) and the group
partition (``brambling_group``) to chip integration with the files of section 4 and the
integration notes. The RTL was frozen before the layout closure, and the
outlines are those of the specification, section 7.

The closing sign-off run of release 1.0 is r03, one ``make signoff`` from a
clean checkout of commit 4875782 with eight threads (2 h 6 min). It rebuilt both levels from
synthesis to GDS with the ECO stage, wrote the hand-off views, ran the
sign-off command on both levels and then the project's checks. The group
passed sign-off and every project check passed. The strip did not pass,
because its mutant score misses its bar (section 3), so the design is not
signed off. The hand-off is built from the databases of run r03.

2 Sign-off results
==================

The results of run r03 are given in the following table.

=========================================  ======================  ======================
Figure                                     Group                   Strip
=========================================  ======================  ======================
sign-off verdict                           SIGNOFF PASS            SIGNOFF OPEN (mutants)
setup slack, slow, ``func`` / ``shift``    +0.743 / +3.209 ns      +0.305 / +10.141 ns
hold slack, worst corner and mode          +0.018 ns               +0.106 ns
static IR drop (1.5 % a level)             0.13 %                  0.63 %
DRC, LVS, router violations                0, clean, 0             0, clean, 0
utilization                                52.81 %                 73.72 %
synthesized cells                          20,037                  13,706
coverage, lines / branches                 98.7 / 97.7 %           98.9 / 98.1 %
mutants, all / control                     27 of 30, 17 of 20      25 of 30, 19 of 20
power in the workload                      31.9 mW                 142.8 mW
=========================================  ======================  ======================

The project's checks of run r03 all passed. The scan flush found no wrong
bit in the group's two chains and the strip's ten, the four-state run no
unknown control output, flat timing passed in both modes at every corner
(setup +0.305 ns at slow, hold +0.041 ns at fast), the clock trees kept
every sink inside 4.5 to 5.1 ns at the slow corner in both modes (``core_clk``
4.580 to 4.999 ns, ``scan_clk`` in ``shift`` 4.593 to 5.058 ns, skew 0.465
ns), the group's utilization is 52.81 %, hold buffers take 1.26 % of the
group's cell area and 1.56 % of the strip's, and the hand-off folder timed
within 1 ps of sign-off in all eight pairs of level, mode and corner.

3 Open items
============

The items that stay open at this release are given in the following table,
with their figures and causes.

==================  ==========================================  ===============================================
Item                Figure                                      Cause
==================  ==========================================  ===============================================
``strip:mutants``   25 of 30 in the all-modules draw, 26        three lost resets whose input their own reset
                    needed (r03-signoff, m01-attempts)          clears while the clock runs, one redundant
                                                                ``reader_down``, one counter bit 25 that needs
                                                                0.29 s of simulated time
pile-up error       up to 0.64 sample for two equal pulses 6    each pulse corrected from a residual that
                    samples apart (p01-bias)                    still holds the later pulses
fitter cases        fourth of four pulses 12 samples apart      found by the pile-up measurement, need an RTL
                    lost, phase of pile-up pulses, midway       change (design review, section 3), made in
                    peaks                                       release 1.1 (section 6)
==================  ==========================================  ===============================================

The first row stands in the sign-off pending list, and the others in the
design review. The clock-tree miss of run r01 (``core_clk`` sinks to
5.149 ns, ``scan_clk`` sinks to 5.435 ns) was closed by matching the strip's
clock delay chains again on the routed layout (run c04-clocks,
specification section 8.6).

4 Hand-off contents
===================

``make handoff`` writes one folder per level with the files given in the
following table, and a manifest (``manifest.tsv``) that lists each file with
its level, corner, mode, source database, commit and checksum.

=====================  ==========================================  ===================================
Content                Strip                                       Group
=====================  ==========================================  ===================================
layout                 ``brambling_strip.gds``, groups included    ``brambling_group.gds``
abstract               ``brambling_strip.lef``, no layer free      ``brambling_group.lef``, TopMetal2
                                                                   free
timing views           slow, typical and fast, both modes' arcs    slow, typical and fast, both
                                                                   modes' arcs
routed netlist         ``brambling_strip.v``                       ``brambling_group.v``
parasitics             slow, typical and fast                      slow, typical and fast
constraints            ``func`` and ``shift``, standing alone      ``func`` and ``shift``, standing
                                                                   alone
=====================  ==========================================  ===================================

5 Changes after the sign-off run
================================

The commits after 4875782 changed only documents and run records: the
specification's section 8.6, the integration notes, these notes, the README,
the routed strip's picture and the records of runs r03 and c04. No RTL,
constraint, flow script or sign-off configuration changed, so
``make signoff`` at the release commit rebuilds the layouts of run r03. The
runs behind this release are given in the following table.

==================  ==========================================================  =============================
Run                 What ran                                                    Result
==================  ==========================================================  =============================
r03-signoff         ``make signoff`` from a clean checkout of 4875782           group PASS, strip OPEN
c04-clocks          strip clock matching on the layouts of r01                  clock-tree PASS at slow
c04-ci              ``make ci`` from a clean clone of 40e92e5                   7 of 7, 11 min
==================  ==========================================================  =============================

6 Release 1.1
=============

Release 1.1 corrects three faults of the group's discriminator and fitter
that the pile-up measurement found after the RTL freeze (design review,
section 3): the fourth of four pulses 12 samples apart that was neither
queued nor fitted, the phase 0 given to pulses found as pile-up, and a peak
midway between two samples. The rules that 1.1 follows are in the
specification, sections 4.2, 4.3 and 4.6, each with the place where 1.0
differs. The fix is a functional ECO of the routed group of release 1.0
(specification, section 11). The RTL and testbench changes are patches in
``eco/`` that the build applies to a copy, so ``rtl/``, ``tb/`` and the
release flow stay as released and ``make signoff`` still builds release 1.0.
The strip's own database is unchanged, and it takes the new group's GDS and
timing views.

6.1 ECO
-------

``make eco`` builds release 1.1 end to end from a clean checkout. It was run
once so, as run r04-eco, from a clone of commit 9c74a4b with eight threads,
in 2 h 11 min. The release databases it rebuilt equal those of run r03. The
ECO's figures are given in the following table with the bounds that its
sign-off holds as goals.

=======================================  ============  ======
Figure                                   Run r04-eco   Bound
=======================================  ============  ======
changed sinks of the patch               149           -
new registers, on chain 0 / chain 1      8 / 2         -
cells added                              503           600
cells removed                            277           350
cells resized / moved                    0 / 0         - / 20
nets rerouted (sign-off's count)         1,830         2,000
standard-cell area of the group          571,580 um2   -
=======================================  ============  ======

The picture below shows the ECO's group, with its added cells in red and
the released cells that it removed in cyan (``make eco-picture``). The
changes lie in the four channels' discriminators, in a few cells of the
sample-domain logic between them and in the fitter under the template SRAM.

.. image:: group_eco.png
   :width: 900
   :alt: Routed group of release 1.1 with the cells of the ECO marked

The three cases are named tests of the strip testbench, which fail on the
1.0 RTL (run t01-cases) and pass on 1.1. Their figures in run r04-eco are
given in the following table.

=================================  ========  ========  =====
Figure                             1.0       1.1       Bound
=================================  ========  ========  =====
1:1:1:1 train pulses missed        16        0         0
second pulse of a pair, worst      0.379     0.008     0.1
midway peak, worst error           0.441     0.004     0.1
midway peak, spurious records      28        0         0
=================================  ========  ========  =====

6.2 Sign-off results
--------------------

Each level's ECO has its own sign-off configuration (``group_eco`` and
``strip_eco``), with the locked limits of the release, a frozen table and
the goals above. The group's frozen table starts from the release's layout
and excepts the cells that the ECO stage itself removes and adds, listed
from the stage's changes and log (``scripts/eco_intent.py``, run
f02-frozen). The strip's starts from the released strip's routed netlist and
keeps its ports, netlist and clock tree, and make compares the copied strip
database with the release's by checksum before the strip's sign-off. The
results of run r04-eco are given in the following table with those of
release 1.0. Run r05-eco, ``make eco`` from a clean clone of commit 748b252,
rebuilt the same databases (equal ``final.def`` checksums at both levels of
both releases) and gave SIGNOFF PASS at both levels of release 1.1, with the
same figures.

=========================================  ======================  ======================
Figure                                     Group, 1.0 / 1.1        Strip, 1.0 / 1.1
=========================================  ======================  ======================
sign-off verdict, 1.1 (r05-eco)            SIGNOFF PASS            SIGNOFF PASS
setup slack, slow, ``func``                +0.743 / +0.229 ns      +0.305 / +0.305 ns
hold slack, worst corner and mode          +0.018 / +0.020 ns      +0.106 / +0.106 ns
static IR drop (1.5 % a level)             0.13 / 0.13 %           0.63 / 0.63 %
DRC, LVS, router violations                0, clean, 0             0, clean, 0
utilization                                52.81 / 52.98 %         73.72 / 73.72 %
hold buffers, share of cell area           1.26 / 1.25 %           1.56 / 1.56 %
mutants, all modules                       27 / 27 of 30           25 / 26 of 30
power in the workload                      31.9 / 32.1 mW          142.8 / 143.5 mW
=========================================  ======================  ======================

The group's setup slack fell to +0.229 ns, on the sample-domain path from
the trigger arbiter to the trigger FIFO's write pointer, through the queuing
rule that the patch extends. Every project check passed on the ECO's
databases: the scan flush through the group's two chains and the strip's
ten, the four-state run, flat timing in both modes at every corner (setup
+0.229 ns at slow, hold +0.036 ns at fast), the clock trees (``core_clk``
4.580 to 4.999 ns and ``scan_clk`` in ``shift`` 4.594 to 5.066 ns at slow),
the group's utilization of 52.98 %, the hold buffers by crossing and
corner, and the hand-off check. Run r04-eco's record
(``runs/r04_make_eco.rst``) gives the before-and-after figures in full.

Both levels' mutant scores meet their bars. The seven survivors of the two
ECO configurations were each read against the specification (run m02), and
no test within it can tell any of them from the design, since each changes
only a timing that the specification leaves open, redundant logic or power.

6.3 Open items
--------------

The items that stay open at release 1.1 are given in the following table.
The first stands in the sign-off pending list, for release 1.0, and the
others in the design review. Release 1.1 itself is signed off at both
levels (run r05-eco).

====================  ==========================================  ===============================================
Item                  Figure                                      Cause
====================  ==========================================  ===============================================
``strip:mutants``     25 of 30 in release 1.0's draw, 26 needed   as in section 3, unchanged by release 1.1
4:1:4:1 trains        8 of 32 pulses missed at 12 samples, over   the small pulse forms no lobe of the CFD
                      eight positions (p02-bias, r04-eco)         signal at D = 2 and K = 4 (specification 4.2)
pile-up error         0.64 mean and 1.37 worst sample for the     each pulse corrected from a residual that
                      first of two equal pulses 6 samples apart   still holds the later pulses
                      (p02-bias), as in 1.0
====================  ==========================================  ===============================================

6.4 Hand-off contents
---------------------

``make eco-handoff`` writes the hand-off folder of release 1.1 in
``build/eco/handoff``, with the same files as release 1.0 (section 4): the
group's new GDS, abstract, timing views of three corners with both modes'
arcs, routed netlist, parasitics and constraints, and the strip's, whose
GDS holds the new group. Its manifest names run r04-eco's databases and
commit 9c74a4b. ``make handoff-check`` on that folder timed both levels in
both modes at the slow and fast corners, and all eight pairs equal the ECO's
sign-off within 1 ps. The group's pins, abstract outline and port budgets are
those of release 1.0, so the integration notes hold for release 1.1 as well.

7 Release 1.2
=============

Release 1.2 is a 125 MHz speed grade of release 1.1 for a faster part
(specification, section 12). It runs ``core_clk`` at 8.000 ns and
``rdo_clk`` at 16.000 ns, and drops into release 1.1's place on the chip:
both levels keep the outline, ports, pin shapes and pin order, and the
group keeps its macro places and orientations and its power grid. Releases
1.0 and 1.1 stay as they are and are still built by ``make signoff`` and
``make eco``.

7.1 Changes
-----------

The grade is laid out afresh from synthesis with the release's scripts, in
``build/g125``, with the constraints read at ``GRADE=125``. The changes
against release 1.1 and their reasons are these (runs g125-l01 to l04 and
b125):

* The constraints take the periods, setup uncertainties and the group's
  link budgets from ``constraints/grade.tcl``. Releases 1.0 and 1.1 read
  exactly the constraints that they read before, line for line.
* The group's budgets toward the strip were derived again at 8.000 ns from
  release 1.1's layouts: an input delay of 4.9 ns and an output delay of
  5.7 ns (specification, section 12.2).
* Every port of both levels is placed at its shape in release 1.1's layout,
  taken from that layout's frame. The pin placer alone moved 202 of the
  group's pins, which the frozen check caught.
* The group lets its fences go once placed, as the strip already did. With
  them kept, repair buffers of the nets into the sample band were legalized
  outside it, and ``smp_rst_n`` reached its synchronizer through 70 buffers,
  which broke the strip's bound of one sample period on that port.
* The watchdog that takes a group with a stopped sample clock out of the
  merge counts 70 core cycles instead of 64, so that it rides through the
  pauses that release 1.1 rides through (a patch of its own,
  ``grade/rtl.patch``, reviewed before it was built, design review
  section 5). At 64 cycles the testbench's 520 ns pause took every group
  out of the merge.

No timing path needed a change of the RTL. The fitter's compare and select
stays at one cycle.

7.2 Sign-off results
--------------------

``make g125`` builds release 1.2 end to end from a clean checkout: the
release databases, the patched copies, the grade's layouts, GDS and views,
the hand-off folder, both levels' sign-off and the project's checks. Its run
r06-g125 is recorded in ``runs/r06_make_g125.rst``. The results are given in
the following table with those of release 1.1 (run r05-eco).

=========================================  ======================  ======================
Figure                                     Group, 1.1 / 1.2        Strip, 1.1 / 1.2
=========================================  ======================  ======================
sign-off verdict                           PASS / PASS             PASS / PASS
setup slack, slow, ``func``                +0.229 / +0.431 ns      +0.305 / +0.602 ns
setup slack, slow, ``shift``               +3.156 / +2.990 ns      +10.144 / +10.178 ns
hold slack, worst corner and mode          +0.020 / +0.052 ns      +0.106 / +0.081 ns
TNS, every mode and corner                 0 / 0                   0 / 0
placed cells                               26,157 / 25,866         20,836 / 20,786
cell area                                  571,580 / 564,413 um2   422,512 / 421,975 um2
utilization                                52.98 / 52.58 %         73.72 / 73.71 %
hold buffers, largest share                1.25 / 1.27 %           1.56 / 1.60 %
``core_clk`` sinks, slow                   both levels             4.580 to 4.999 / 4.621 to 4.924 ns
``scan_clk`` sinks in ``shift``, slow      both levels             4.594 to 5.066 / 4.565 to 4.999 ns
static IR drop (1.5 % a level)             0.13 / 0.03 %           0.63 / 0.69 %
power in the workload                      32.1 / 30.4 mW          143.5 / 137.4 mW
DRC, LVS                                   0, clean / 0, clean     0, clean / 0, clean
mutants, all modules and control           27 of 30, 17 of 20      26 of 30, 19 of 20
                                           in both                 in both
=========================================  ======================  ======================

The group's worst setup path at 125 MHz is the ring's read data into the
registers at the macro pins (+0.431 ns), and the strip's, with the groups
read through their views, lies in its own logic (+0.602 ns). Every project
check passed on the grade's databases: the scan flush through the group's
two chains and the strip's ten, the four-state runs, flat timing in both
modes at every corner (setup +0.431 ns at slow, hold +0.052 ns at fast), the
clock trees, the group's utilization of 52.58 %, the hold buffers by level,
crossing and corner, the floorplan check of both levels against release
1.1's frames, and the hand-off check (8 of 8 pairs within 1 ps). The power
of the workload is lower than in release 1.1 although the clock is faster,
mostly in the clock trees (7.9 against 10.1 mW at the group), which came out
smaller in the grade's layout. The full comparison, setup and hold by
clock and corner included, is ``runs/r06_compare.rst``, written by ``make
g125-compare`` (``scripts/release_compare.py``).

7.3 Open items
--------------

Release 1.2 is signed off at both levels and has no pending row. The open
items of release 1.1 in section 6.3 hold for it as well, as does the case
of a core reset with a stopped sample clock (design review, section 5),
whose time is 70 core cycles here. The first invocation of the run needed
its record figures written by a run of its own (r06-record), as a new
configuration does.

7.4 Hand-off contents
---------------------

``make g125-handoff`` writes the hand-off folder of release 1.2 in
``build/g125/handoff``, with the same files as releases 1.0 and 1.1
(section 4). Its constraints carry the grade's periods and budgets as plain
settings, and its manifest names the databases of run r06-g125 and commit
6420302. The integration notes, section 11, give what the chip must
provide for the grade.


8 Release 1.3
=============

Release 1.3 is release 1.1's function at the release clocks with the power
that the function does not need recovered (specification, section 13). It
drops into release 1.1's place on the chip: both levels keep the outline,
ports, pin shapes, pin order, macro places and orientations and the power
grid. Releases 1.0 to 1.2 stay as they are and are still built by ``make
signoff``, ``make eco`` and ``make g125``.

8.1 Changes
-----------

Release 1.3 is laid out afresh from synthesis with the release's scripts in
``build/lp``, at 115 MHz, with release 1.1's frame and the settings of
``flow/lp/settings.tcl``. Its changes against release 1.1, each with its
saving, are these (runs lp-l01 to lp-l10, ``runs/lp_power_measures.rst``):

* The clock trees take leaves of 2, 4 and 8 times buffers instead of 4, 8
  and 16 times, and the group lets its fences go once placed. The group's
  clock class fell from 10.05 to 6.50 mW.
* A patch of release 1.1's RTL (``lp/rtl.patch``) turns each
  discriminator's delay line into a ring of 13 entries, one written per
  sample behind its own clock gate, and puts the crossing, peak-search and
  record registers behind clock gates opened by their load conditions. The
  discriminators fell from 5.84 to 2.00 mW. The patch was reviewed before
  the release was built (design review, section 6). Its first form also
  removed the trigger FIFO's ``reader_down``, which the review showed to
  decide a core reset alone, so it stays.
* The group's repair keeps 0.1 ns of setup in hand instead of 0.2 ns, which
  kept it at 52.90 % where the smaller gate buffers had not.
* The strip's global routes keep every layer's whole capacity, its
  coincidence stage and merger are fenced at 45 % with the link receivers at
  60 %, and no cell stands under the band strap at the west corner of the
  SRAM pair. Both levels reach detailed routing with no gcell edge over its
  capacity, where the release's strip had 152 to 306
  (``runs/lp_global_route.rst``).

The fitter, the strip's RTL, the constraints and every port budget are
those of release 1.1.

8.2 Sign-off results
--------------------

``make lp`` builds release 1.3 end to end from a clean checkout: the release
databases, the patched copies, release 1.1's frames, both levels' layouts,
GDS and views, the hand-off folder, both levels' sign-off and the project's
checks. Its run r07-lp is recorded in ``runs/r07_make_lp.rst``. The results
are given in the following table with those of release 1.1 (run r05-eco).

=========================================  ======================  ======================
Figure                                     Group, 1.1 / 1.3        Strip, 1.1 / 1.3
=========================================  ======================  ======================
sign-off verdict                           PASS / PASS             PASS / PASS
power in the workload                      32.11 / 24.40 mW        143.53 / 112.94 mW
power goal                                 27.29 mW                122.00 mW
setup slack, slow, ``func``                +0.229 / +1.089 ns      +0.305 / +0.865 ns
hold slack, worst corner and mode          +0.020 / +0.051 ns      +0.106 / +0.105 ns
gcell edges over capacity, global route    2 / 0                   221 / 0
placed cells                               26,157 / 25,925         20,836 / 21,216
utilization                                52.98 / 52.90 %         73.72 / 73.74 %
static IR drop (1.5 % a level)             0.13 / 0.03 %           0.63 / 0.61 %
DRC, LVS                                   0, clean / 0, clean     0, clean / 0, clean
mutants, all modules                       27 / 27 of 30           26 / 27 of 30
mutants, control                           17 / 16 of 20           19 / 19 of 20
=========================================  ======================  ======================

The power of each level by class, against release 1.1, is given below
(``runs/r07_compare.rst``).

==========================  =====================  =====================
Class                       Group, 1.1 / 1.3 (mW)  Strip, 1.1 / 1.3 (mW)
==========================  =====================  =====================
Clock tree and clock gates  10.05 / 6.50           6.24 / 6.47
Registers                   13.33 / 9.06           8.16 / 8.17
Logic                       0.25 / 0.37            0.70 / 0.70
Macros                      8.47 / 8.47            128.43 / 97.61
Total                       32.11 / 24.40          143.53 / 112.94
==========================  =====================  =====================

Every project check passed on release 1.3's databases (run r07-lp): the
scan flush through the group's two chains and the strip's ten with no wrong
bit, the four-state runs, flat timing in both modes at every corner (setup
+0.807 ns at slow, hold +0.051 ns at fast), the clock trees (``core_clk``
sinks 4.632 to 5.045 ns at slow with a skew of 0.412 ns, ``scan_clk`` in
``shift`` 4.654 to 5.027 ns, the crossing registers within 0.494 ns), the
group's utilization of 52.90 %, the hold buffers by level, crossing and
corner (1.44 % of the group's cell area and 1.69 % of the strip's), the
floorplan check of both levels against release 1.1's frames, the hand-off
check (8 of 8 pairs within 1 ps) and the bad-input cases of the checks, the
power breakdown's among them.

8.3 Open items
--------------

Release 1.3 has no pending row. The open items of release 1.1 in section 6.3
hold for it as well, with ``reader_down``, which stays (design review,
section 6), and the core reset with a stopped sample clock (design review,
section 5, 64 core cycles here).

8.4 Hand-off contents
---------------------

``make lp-handoff`` writes the hand-off folder of release 1.3 in
``build/lp/handoff``, with the same files as the earlier releases (section
4): GDS, LEF, Liberty at three corners with the arcs of both modes, routed
netlists, parasitics of every corner and the constraints of both modes of
both levels. Its manifest names commit 21e38a6, whose run is r07-lp. The
integration notes, section 12, give the chip's power plan with the new
figures.

9 Repair of five faults
=======================

Five faults that show at the strip's ports were found after release 1.3.
Their RTL is common to every release, so each release carries the repair,
and each was laid out once more: release 1.0 afresh from ``rtl/``, release
1.1 as the functional ECO of the rebuilt release 1.0 group with release
1.0's strip, and releases 1.2 and 1.3 afresh with release 1.1's frames. The
patches of ``eco/``, ``grade/`` and ``lp/`` apply to the repaired RTL with
their effect unchanged. The rules were reviewed before the RTL was merged
(design review, section 7). Sections 1 to 8 give the releases as first
built, before the repair.

9.1 Changes
-----------

The faults, the rules that now hold and the tests that fail on the RTL
before the repair are given in the following table.

================================  =================================================  ===========================
Fault                             Rule now (specification)                           Test
================================  =================================================  ===========================
Records of one emission sample    queued by trigger, then channel (4.2)              ``order_ties``, ``pileup``
out of trigger order (b = 0)
Merged time ahead of a group      M and the sent time set to ``START - 192`` and     ``join``
that turns valid                  held two rounds after a load, a joining group's
                                  stale heads discarded and counted in
                                  ``DROPPED``, M reloaded after a gap (5.1, 5.2,
                                  5.5)
Windows fitted from ring words    records emitted before a load, or whose window     ``preload``
before a count load               starts before it, dropped and counted in
                                  ``LOST`` (4.3)
``STATUS`` alive after a core     the first count bit after a core reset is not a    ``watchdog_reset``
reset with a stopped clock        change (4.8)
A core reset on a template write  no SRAM input driven from a register with a        ``make check-macro-ports``
changes another word              reset (6.5)
================================  =================================================  ===========================

The bench's new tests failed on the RTL before the repair and pass on the
repaired RTL (run t01-faults and the bench of every sign-off run below), and
the SRAM input check found 120 input pins of the group and 39 of the strip
fed from an asynchronous reset before the repair and none after it.

The merger's repair grew the strip, and its layout at the west corner of the
SRAM pair, where group 1's link receiver stands, needed release 1.3's
placement and global-route settings there in every release, a cell-free
column of 16 um around the band strap, the scan outputs' buffers beside their
pins, a tie cell for each constant input, and the nets of any violations
left by the detailed router routed again (runs x01 and x02).

9.2 Sign-off results
--------------------

Each release was signed off again from its rebuilt databases, first in runs
r08-signoff, r08-eco, r08-g125 and r08-lp (``runs/r08_repair_releases.rst``).
Those runs left release 1.0's and 1.1's ``scan_clk`` sinks at 4.536 to
5.239 ns in ``shift`` at the slow corner (skew 0.703 ns), release 1.1's
group at 53.54 %, and three capacitance misses in release 1.2's strip. Run
x03 removed all three (``runs/x03_shift_clocks_and_split.rst``): release
1.0's group delays its ``core_clk`` tree's scan input until that tree lands
with its ``smp_clk`` tree, the strip's ``scan_clk`` trunk has a repeater
every 800 um rather than 400 um, and the last repair stage splits a net
still over a limit once routed with a buffer at its wire's farthest point.
Releases 1.2 and 1.3 keep their scan clock structure, whose two trees
already land together. Releases 1.0 to 1.2 were then signed off again in
runs r09-signoff, r09-eco, r09-g125 and r09-g125b
(``runs/r09_releases_after_clock_matching.rst``), and release 1.3's
databases, built again, are equal to those of r08-lp. The results are given
in the following table.

=========================================  =================  =================  =================  =================
Figure, group / strip                      1.0                1.1                1.2                1.3
=========================================  =================  =================  =================  =================
sign-off verdict                           PASS / OPEN        PASS / OPEN        PASS / OPEN        PASS / PASS
setup slack, slow, ``func`` (ns)           +0.655 / +0.209    +0.050 / +0.209    +0.427 / +0.170    +0.790 / +0.928
hold slack, worst (ns)                     +0.021 / +0.109    +0.036 / +0.109    +0.053 / +0.108    +0.058 / +0.112
power in the workload (mW)                 32.60 / 146.27     32.76 / 146.91     30.78 / 140.39     24.56 / 113.46
static IR drop (%)                         0.17 / 0.68        0.17 / 0.68        0.03 / 0.70        0.02 / 0.65
mutants, all modules, of 30                27 / 25            27 / 25            27 / 25            27 / 26
group utilization, routed (%)              53.17              53.35              52.82              53.09
``scan_clk`` in ``shift``, slow (ns)       4.640 to 5.067     4.642 to 5.074     4.545 to 5.005     4.606 to 5.006
=========================================  =================  =================  =================  =================

The strips of releases 1.0 to 1.2 miss the mutant score by one, each with
the five survivors of release 1.0's pending row, and stand OPEN on their
pending rows. Every project check passed in every release.

9.3 Hand-off contents
---------------------

Each release's hand-off folder (``make handoff``, ``make eco-handoff``,
``make g125-handoff``, ``make lp-handoff``) was written again from its
rebuilt databases: release 1.0's in run r09-signoff (manifest commit
b35de3e, dirty because the run's sign-off had already written its record
figures into ``runs/signoff.csv``), release 1.1's in run r09-eco (62ebe35,
dirty for the same reason), release 1.2's in run r09-g125 (62ebe35), and
release 1.3's in run r08-lp (f175238, dirty), whose databases are unchanged.

10 Repair of the join
=====================

A window of several records from a group enabled again below the sent time
could stop the merger for good, so that no further event left and a
time-clear was never acknowledged. The strip's RTL is common to every
release, so each release carries the repair and its strip was laid out once
more: release 1.0's afresh from ``rtl/``, release 1.1's as the copy of
release 1.0's, and releases 1.2's and 1.3's afresh with release 1.1's
frames. The groups' RTL did not change, and their databases are equal to
those of section 9. The rules were reviewed before the releases were built
(design review, section 8). Sections 1 to 9 give the releases before this
repair.

10.1 Changes
------------

The fault, the rules that now hold and the test that fails on the RTL before
the repair are given in the following table.

================================  =================================================  ===========================
Fault                             Rule now (specification)                           Test
================================  =================================================  ===========================
Merger stopped by a joining       a window starts in cycle m only if no discard is   ``join_discard``
group's window of several         issued in cycles m - 4 to m, and a group stays
records before the sent time      joining while its receiver's head lies before the
                                  sent time (5.1, 5.2)
================================  =================================================  ===========================

``join_discard`` enables group 0 again below the sent time in six rounds,
with windows of two to four records 30 to 175 samples after the enable. It
failed on the RTL before the repair (run t02-join-discard) and passes in
every release's sign-off. Every sign-off configuration runs it in the
twelfth bench run.

10.2 Sign-off results
---------------------

Each release was signed off again in runs r10-signoff, r10-eco, r10-g125
and r10-lp at commit 567fed2 (``runs/r10_join_repair_releases.rst``). The
results are given in the following table.

=========================================  =================  =================  =================  =================
Figure, group / strip                      1.0                1.1                1.2                1.3
=========================================  =================  =================  =================  =================
sign-off verdict                           PASS / OPEN        PASS / OPEN        PASS / OPEN        PASS / PASS
setup slack, slow, ``func`` (ns)           +0.655 / +0.565    +0.050 / +0.565    +0.427 / +0.244    +0.790 / +0.601
hold slack, worst (ns)                     +0.021 / +0.082    +0.036 / +0.082    +0.053 / +0.111    +0.058 / +0.109
power in the workload (mW)                 32.60 / 146.32     32.76 / 146.95     30.78 / 140.97     24.56 / 113.83
static IR drop (%)                         0.17 / 0.69        0.17 / 0.69        0.03 / 0.69        0.02 / 0.65
mutants, all modules, of 30                27 / 25            27 / 25            27 / 25            27 / 26
group utilization, routed (%)              53.17              53.35              52.82              53.09
``scan_clk`` in ``shift``, slow (ns)       4.563 to 5.029     4.565 to 5.036     4.564 to 4.902     4.717 to 4.970
=========================================  =================  =================  =================  =================

The strips of releases 1.0 to 1.2 miss the mutant score by one with the
five survivors of release 1.0's pending row, as before the repair, and
stand OPEN on their pending rows. Every project check passed in every
release, and ``make lp`` ended with ``lp: PASS``.

10.3 Hand-off contents
----------------------

Each release's hand-off folder was written again from its databases in the
runs of section 10.2, with manifest commit 567fed2 in all four.
