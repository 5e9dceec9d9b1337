# Brambling-CFD

Brambling-CFD is the constant-fraction trigger and pile-up timing block of a
16-channel digitizer. It turns the samples of 16 detector channels, digitized
at 100 MSPS, into timestamped and amplitude-fitted events. Four identical
four-channel group partitions capture the samples, find each pulse with a
constant-fraction discriminator, keep the raw samples in two-port SRAM rings
and fit up to four piled-up pulses per window against stored templates. The
strip top merges the groups' events in trigger order, tags coincidences,
buffers 512 records and drives a valid/ready event port and a register port.
The target is IHP SG13G2 at 115 MHz, with 14 SRAMs and about 84,000 placed
cells, signed off in a functional and a scan shift mode at both levels.

![Routed strip with its four groups](doc/strip_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan with the test that covers each finding is in
[doc/design_review.rst](doc/design_review.rst).

## Status

Four releases are described in [doc/release.rst](doc/release.rst), and the
integration notes for the chip are in
[doc/integration.rst](doc/integration.rst). They are given in the following
table.

| Release | Content | Build | Verdict, group / strip | Run, commit |
|---|---|---|---|---|
| 1.0 | the design at 115 MHz | `make signoff` | PASS / OPEN (strip mutants, 25 of 30) | r03-signoff, 4875782 |
| 1.1 | functional ECO of the routed group: three fitter cases fixed | `make eco` | PASS / PASS | r05-eco, 748b252 |
| 1.2 | 125 MHz speed grade of 1.1, a drop-in derivative | `make g125` | PASS / PASS | r06-g125, 6420302 |
| 1.3 | 1.1 at 115 MHz with its power recovered, a drop-in derivative | `make lp` | PASS / PASS | r07-lp, 21e38a6 |

Release 1.1 is a functional ECO of the routed group of release 1.0 that
fixes three fitter cases found after the RTL freeze (design review, section
3). Its RTL and testbench changes are patches in `eco/`, applied to a copy
under `build/`, so `rtl/`, `tb/` and `make signoff` still give release 1.0.
Release 1.2 lays release 1.1's RTL out afresh at 125 MHz in `build/g125`,
with the release's scripts, the constraints read at `GRADE=125`, every port
at its place in release 1.1 and one patch of its own in `grade/` (the
watchdog counts 70 core cycles instead of 64). Release 1.3 lays release
1.1's RTL out afresh at 115 MHz in `build/lp`, with smaller clock leaves,
one patch of its own in `lp/` that gates the clocks of the discriminators'
delay lines and loaded registers, and release 1.1's frame at both levels.

Release 1.1 is signed off at both levels: run r05-eco, `make eco` from a
clean clone, gave SIGNOFF PASS for the group and the strip. Four of its
project steps failed: the ECO's two own checks, which the make target ran
with the ECO's folders in place of the release's, the group's scan flush,
which that broke, and the hand-off case, whose input no longer matched the
hand-off SDC. All four passed in the same clone after the fix (commit
048b525, `runs/r05_make_eco.rst`). Release 1.2 is signed off at both
levels: run r06-g125, `make g125` from a clean clone, gave SIGNOFF PASS for
the group and the strip, after a run of its own had written the new
configurations' record figures, and every project check passed but the
same hand-off case, which passed in the same clone after the fix
(`runs/r06_make_g125.rst`). Release 1.3 is signed off at both levels: run
r07-lp, `make lp` from a clean clone, gave SIGNOFF PASS for the group and
the strip, with the power goals met (24.40 against 27.29 mW and 112.94
against 122.00 mW) and every project check passing. Release 1.0 stays open
on its strip's mutant score (25 of 30 against 26), the one row of
`signoff/pending`.

The RTL is frozen, and the outlines were fixed at RTL freeze: the group is
1,920.00 by 948.78 um (1,821,658 um2) and routes at 52.98 % in release 1.1
(52.81 % in 1.0, 52.58 % in 1.2), and the strip is 7,821.12 by
1,398.60 um (10,938,618 um2, 5.59 times as long as it is tall).

The runs are listed in `runs/runs.csv`, with a record of each in
`runs/*.rst` and the sign-off figures of the record check in
`runs/signoff.csv`. The figures below name their runs. Run r07-lp, `make
lp` from a clean clone of commit 21e38a6, rebuilt releases 1.0 and 1.1 with
the checksums of their `final.def` unchanged, and `make g125-layout` in the
same clone rebuilt release 1.2's unchanged too. The commits after 21e38a6
change documents and run records, the header line of the power breakdown
and add the pictures' make target. They leave every layout as it was built.

### Release 1.3

The figures below come from run r07-lp, `make lp` from a clean checkout of
commit 21e38a6 (1 h 59 min, `runs/r07_make_lp.rst`), with release 1.1's figures of run r05-eco beside
them. The comparison is `runs/r07_compare.rst`, and the power analysis and
measures are in the specification, section 13. Its routed group is
`doc/group_lp_routed.png` and its routed strip `doc/strip_lp_routed.png`
(`make lp-pictures`).

| Target | Required | Group, 1.3 (1.1) | Strip, 1.3 (1.1) | Run |
|---|---|---|---|---|
| Whole sign-off, release limits | SIGNOFF PASS | PASS | PASS | r07-lp |
| Power in the workload | 27.29 mW, 122.00 mW | 24.40 mW (32.11), -24.0 % | 112.94 mW (143.53), -21.3 % | r07-lp |
| Global route before detailed routing | no edge over capacity | 0 (2) | 0 (221) | r07-lp |
| Same outline, ports, pins and pin order as 1.1 | frozen | PASS | PASS | r07-lp |
| Floorplan against release 1.1's frame (macros, grid, pins) | equal | PASS | PASS | r07-lp |
| Setup slack, slow, `func` | 0 | +1.089 ns (+0.229) | +0.865 ns (+0.305) | r07-lp |
| Hold slack, every corner and mode | 0 | +0.051 ns (+0.020) | +0.105 ns (+0.106) | r07-lp |
| Flat setup and hold across both levels | 0 | | setup +0.807 ns (slow), hold +0.051 ns (fast), both modes | r07-lp |
| `core_clk`, `rdo_clk`, `cfg_clk` sinks, slow | 4.5 to 5.1 ns | | 4.632 to 5.045 ns, strip and groups, skew 0.412 ns | r07-lp |
| `scan_clk` sinks in `shift`, slow | 4.5 to 5.1 ns | | 4.654 to 5.027 ns, skew 0.372 ns | r07-lp |
| Hold buffers, both modes, every corner | under 10 % of cell area | 1.44 % (1.25) | 1.69 % (1.56) | r07-lp |
| Group utilization, routed | 53 % | 52.90 % (52.98) | | r07-lp |
| Static IR drop | 1.5 % a level | 0.03 % (0.13) | 0.61 % (0.63) | r07-lp |
| DRC, LVS | none | 0, clean | 0, clean | r07-lp |
| Fit interval minus window, four piled-up pulses | 9, 228 cycles | 57 - 48 = 9, 228 | | r07-lp |
| The three fixed cases of 1.1 | as 1.1 | | 0 missed, 0.008, 0.004 and 0 spurious | r07-lp |
| Mutants, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | 27 of 30, 19 of 20 | r07-lp |
| Scan flush through every chain | no wrong bit | 2 chains, 0 of 256 wrong | 10 chains, 0 of 256 wrong | r07-lp |
| Four-state run, control outputs after reset | none unknown | PASS | PASS | r07-lp |
| Hand-off timing against sign-off | within 5 ps | PASS, 4 of 4 within 1 ps | PASS, 4 of 4 within 1 ps | r07-lp |

### Release 1.2

The figures below come from run r06-g125, `make g125` from a clean
checkout of commit 6420302, with release 1.1's figures of run r05-eco beside
them. The full comparison is `runs/r06_compare.rst`.

| Target | Required | Group, 1.2 (1.1) | Strip, 1.2 (1.1) | Run |
|---|---|---|---|---|
| Whole sign-off at 125 MHz | SIGNOFF PASS | PASS | PASS | r06-g125 |
| Setup slack, slow, `func` | 0 | +0.431 ns (+0.229) | +0.602 ns (+0.305) | r06-g125 |
| Hold slack, every corner and mode | 0 | +0.052 ns (+0.020) | +0.081 ns (+0.106) | r06-g125 |
| Flat setup and hold across both levels | 0 | | setup +0.431 ns (slow), hold +0.052 ns (fast), both modes | r06-g125 |
| `core_clk`, `rdo_clk`, `cfg_clk` sinks, slow | 4.5 to 5.1 ns | | 4.560 to 4.924 ns, strip and groups | r06-g125 |
| `scan_clk` sinks in `shift`, slow | 4.5 to 5.1 ns | | 4.565 to 4.999 ns, skew 0.434 ns | r06-g125 |
| Skew within a domain and at `core_clk`/`rdo_clk` crossings | 0.6 ns | | 0.304 ns (`core_clk`), crossings 0.321 ns | r06-g125 |
| Hold buffers, both modes, every corner | under 10 % of cell area | 1.27 % (1.25) | 1.60 % (1.56) | r06-g125 |
| Group utilization, routed | 53 % | 52.58 % (52.98) | | r06-g125 |
| Static IR drop | 1.5 % a level | 0.03 % (0.13) | 0.69 % (0.63) | r06-g125 |
| DRC, LVS | none | 0, clean | 0, clean | r06-g125 |
| Same outline, ports, pins and pin order as 1.1 | frozen | PASS | PASS | r06-g125 |
| Fit interval minus window, four piled-up pulses | 9, 228 cycles | 57 - 48 = 9, 228 | | r06-g125 |
| Mutants, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | 26 of 30, 19 of 20 | r06-g125 |
| Scan flush through every chain | no wrong bit | 2 chains, 0 of 256 wrong | 10 chains, 0 of 256 wrong | r06-g125 |
| Four-state run, control outputs after reset | none unknown | PASS | PASS | r06-g125 |
| Hand-off timing against sign-off | within 5 ps | PASS, 4 of 4 within 1 ps | PASS, 4 of 4 within 1 ps | r06-g125 |
| Power in the workload | | 30.4 mW (32.1) | 137.4 mW (143.5) | r06-g125 |

### Release 1.1

The figures below come from run r04-eco, one `make eco` from a clean
checkout of commit 9c74a4b (2 h 11 min, record in `runs/r04_make_eco.rst`),
unless the row names another run. Run r05-eco rebuilt the same databases
from commit 748b252 (equal checksums of `final.def` at both levels) and gave
the same sign-off figures, with SIGNOFF PASS at the strip as well.

| Target | Required | Group | Strip | Run |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | PASS | PASS | r05-eco |
| Setup slack, slow, both modes | 0 | +0.229 ns | +0.305 ns | r04-eco |
| Hold slack, every corner and mode | 0 | +0.020 ns | +0.106 ns | r04-eco |
| Flat setup and hold across both levels | 0 | | setup +0.229 ns (slow), hold +0.036 ns (fast), both modes | r04-eco |
| `core_clk`, `rdo_clk`, `cfg_clk` sinks, slow | 4.5 to 5.1 ns | | 4.580 to 4.999 ns, strip and groups | r04-eco |
| `scan_clk` sinks in `shift`, slow | 4.5 to 5.1 ns | | 4.594 to 5.066 ns, skew 0.473 ns | r04-eco |
| Hold buffers, both modes, every corner | under 10 % of cell area | 1.25 % | 1.56 % | r04-eco |
| Group utilization, routed | 53 % | 52.98 % | | r04-eco |
| Static IR drop | 1.5 % a level | 0.13 % | 0.63 % | r04-eco |
| DRC, LVS, router violations | none | 0, clean, 0 | 0, clean, 0 | r04-eco |
| ECO cells added, removed, moved | at most 600, 350, 20 | 503, 277, 0 | database as released | r04-eco |
| ECO nets rerouted | at most 2,000 | 1,830 | none | r04-eco |
| 1:1:1:1 train pulses missed, 12 samples apart | 0 | | 0 (16 in 1.0) | r04-eco |
| Second pulse of a pair, worst error | 0.1 sample | | 0.008 (0.379 in 1.0) | r04-eco |
| Peak midway between samples, worst error and spurious records | 0.1 sample, none | | 0.004, 0 (0.441, 28 in 1.0) | r04-eco |
| Mutants, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | 26 of 30, 19 of 20 | r04-eco, m02 |
| Scan flush through every chain | no wrong bit | 2 chains, 0 of 256 wrong | 10 chains, 0 of 256 wrong | r04-eco |
| Four-state run, control outputs after reset | none unknown | PASS | PASS | r04-eco |
| Hand-off timing against sign-off | within 5 ps | PASS, 4 of 4 within 1 ps | PASS, 4 of 4 within 1 ps | r04-eco |

### Release 1.0

The figures below come from run r03-signoff, one `make signoff` from a clean
checkout of commit 4875782 (2 h 6 min), unless the row names another run.
Run r04-eco rebuilt the same layouts from commit 9c74a4b (equal checksums of
both levels' `final.def`).

The following table compares the targets of the requirements with the
measured figures.

| Target | Required | Group | Strip | Run |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | PASS | OPEN (mutants) | r03-signoff |
| Setup slack, slow, both modes | 0 | +0.743 ns | +0.305 ns | r03-signoff |
| Hold slack, every corner and mode | 0 | +0.018 ns | +0.106 ns | r03-signoff |
| Flat setup and hold across both levels | 0 | | setup +0.305 ns (slow), hold +0.041 ns (fast), both modes | r03-signoff |
| `core_clk`, `rdo_clk`, `cfg_clk` sinks, slow | 4.5 to 5.1 ns | | 4.580 to 4.999 ns, strip and groups | r03-signoff |
| `scan_clk` sinks in `shift`, slow | 4.5 to 5.1 ns | | 4.593 to 5.058 ns, skew 0.465 ns | r03-signoff |
| `smp_clk` insertion, slow | near 1.5, at most 2.7 ns | | 1.258 to 1.546 ns from the strip's ports | r03-signoff |
| Skew within a domain and at `core_clk`/`rdo_clk` crossings | 0.6 ns | | 0.419 ns (`core_clk`), crossings 0.310 ns | r03-signoff |
| Port registers from their clock's mean | 0.25 ns | | 0.152 ns, both levels, every mode and corner | r03-signoff |
| Hold buffers, both modes, every corner | under 10 % of cell area | 1.26 % | 1.56 % | r03-signoff |
| Group utilization, routed | 53 % | 52.81 % | | r03-signoff |
| Static IR drop | 1.5 % a level | 0.13 % | 0.63 % | r03-signoff |
| DRC, LVS, router violations | none | 0, clean, 0 | 0, clean, 0 | r03-signoff |
| Cells | 18,000 a group, 12,000 own at the strip | 20,037 synthesized | 13,706 synthesized (90,751 logic cells over both levels) | r03-signoff |
| Fit interval minus window | at most 9 cycles | 57 - 48 = 9 | | bench workload, r03-signoff |
| Four piled-up pulses | at most 4 x (window + 9) = 228 | 228 cycles | | bench workload, r03-signoff |
| Coverage, lines and branches | 90 % | 98.7 % and 97.7 % | 98.9 % and 98.1 % | r03-signoff |
| Mutants, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | 25 of 30, 19 of 20 (miss) | r03-signoff |
| Scan flush through every chain | no wrong bit | 2 chains, 0 of 256 wrong | 10 chains, 0 of 256 wrong | r03-signoff |
| Four-state run, control outputs after reset | none unknown | PASS | PASS | r03-signoff |
| Hand-off timing against sign-off | within 5 ps | PASS, 4 of 4 within 1 ps | PASS, 4 of 4 within 1 ps | r03-signoff |

### Closed and open

Closed: specification, interface and review table; RTL of both levels at
full size, frozen; reference model and testbench; constraints by level and
mode; floorplans, power grids, scan chains, clock trees, routing and the ECO
stage of both levels, with the strip's clock delay chains matched again on
the routed layout; GDS, abstracts and Liberty views of both levels with the
arcs of both modes, each corner written in a session of its own; stand-alone
hand-off constraints with a manifest; the project's scan, four-state,
flat-timing, clock, utilization, hold-buffer and hand-off checks, each seen
to fail on a bad input (`make test-checks`, `make test-signoff-checks`,
`make test-handoff-check`), all passing in r03-signoff and r04-eco; the
group's sign-off in both releases; release 1.1's functional ECO of the group
(specification, section 11) with its own sign-off configurations, the three
fitter cases of the design review's section 3 as named tests that fail on
the 1.0 RTL (run t01-cases), the ECO's sign-off and project checks (run
r04-eco) and its hand-off folder (`make eco-handoff`); release 1.1 signed
off at both levels (run r05-eco), with the strip's frozen check on the
released routed netlist and the group's exceptions written from the ECO
stage's intent; release 1.2, the 125 MHz grade
(specification, section 12), with budgets derived again at 8.000 ns (run
b125), ports taken from release 1.1's frame, the watchdog's patch reviewed
before it was built, its own sign-off configurations and a comparison with
release 1.1 (runs g125-l01 to l04 and r06-g125); release 1.3, the power
recovery of release 1.1 (specification, section 13), with the analysis of
release 1.1's power by unit, tree role, register group and SRAM enable
(`make lp-breakdown`), the flow's power estimate at each stage (`make
lp-estimate`), the RTL patch reviewed before it was built (design review,
section 6), both levels under their power targets and routed globally with
no edge over capacity, its own sign-off configurations and the comparison
with release 1.1 (runs lp-l01 to lp-l10, lp-x06 to lp-F3 and r07-lp).

Open:

- Release 1.0, strip: the mutant score, 25 of 30 in the all-modules draw (26
  needed). Three survivors are lost resets of registers whose input their
  own reset clears while the clock runs, one holds `reader_down` low, which
  is redundant logic (listed in the review table), and one is bit 25 of the
  `DROPPED[1]` counter, which needs 0.29 s of simulated time. Three attempts
  with new reset tests caught none (run m01-attempts). Release 1.1's draw
  reaches 26 of 30, and its seven survivors over both levels reach nothing
  that the specification fixes (run m02).
- The 4:1:4:1 trains at 12 samples, whose small pulses form no lobe of the
  CFD signal, and the pile-up error of the time correction (specification,
  section 4.6, runs p01-bias and p02-bias), both listed open in the design
  review, in releases 1.1 and 1.2.
- A core reset while a sample clock is stopped can show that group alive
  for 64 core cycles (70 in release 1.2), which the reset rules exclude
  (design review, section 5).
- The trigger FIFO's `reader_down`, which the design review's section 3
  listed as redundant, decides the FIFO's pointers after a core reset alone
  (design review, section 6), so release 1.3 keeps it and its mutant
  survivor in release 1.0's strip draw keeps its cause. Whether the
  pointers it restores would reach a port without it was not worked
  through.
- The strip's own cells draw 15.34 mW in release 1.3 against 15.10 mW in
  release 1.1: the smaller clock leaves saved nothing there, and no
  measure was taken on the strip's RTL, since the groups bring the strip
  under its target.

## Building and testing

The tools that the build needs are the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator and the sign-off command `signoff`, which is the project's
sign-off and is configured in `signoff/`. The IHP SG13G2 kit is read from
`$PDK_ROOT`.

The test command, which continuous integration runs from a clean clone, is:

    make ci

It runs the lock comparison, the testbench, coverage and mutants of both
levels, the bench of release 1.1, the group's flow through global placement
with its constraint, macro, supply, equivalence and floorplan checks, and the
early sign-off of both levels and of the placed groups of the 125 MHz grade
and of release 1.3, with release 1.3's bench on its patched copy, and ends
with a line `N passed, N failed`.

`make handoff` collects each level's GDS, abstract, Liberty views of every
corner with the arcs of both modes, routed netlist, parasitics of every
corner and constraints of both modes in `build/handoff`, with a manifest of
each file's source and commit. The constraints there stand alone, without
the sign-off command's helper. `make handoff-check` times each level from
that folder alone and holds its worst setup and hold slack in each mode at
the slow and fast corners to the sign-off run's figures.

`make signoff` rebuilds both levels to GDS and the hand-off folder, runs
`signoff run` on each level and then the project's checks: `handoff-check`,
`test-handoff-check`, `scan-final-group`, `scan-final-strip`,
`fourstate-group`, `fourstate-strip`, `flat-timing`, `clock-tree`,
`utilization`, `hold-buffers` and `test-signoff-checks`. Other targets
build each stage of each level, for example `make place-group`,
`make route-strip`, `make abstract-group` and `make pictures`. Each stage is redone only when the content of its inputs
changes. Build results go to `build/`, which is not committed.

`make eco` builds release 1.1 from a clean checkout: the release databases,
the patched copy of the RTL and testbench in `build/eco/src`, the ECO stage on
the routed group, GDS and views of both levels, the hand-off folder in
`build/eco/handoff`, the pile-up measurement, the sign-off command on the
ECO configurations (`signoff/group_eco.toml`, `signoff/strip_eco.toml`) and
the same project checks on the ECO's databases, in `build/eco`.
`make eco-cases` and `make eco-cases-release` run the named tests of the
three cases on the patched and the released RTL.

`make g125` builds release 1.2 from a clean checkout: release 1.1's
databases, whose frames (die, core, macros and pin shapes) the grade takes
its ports from, the patched copy of the RTL with `grade/rtl.patch` in
`build/g125/src`, both levels' layouts at `GRADE=125`, GDS, views, the
hand-off folder in `build/g125/handoff`, the sign-off command on
`signoff/group_125.toml` and `signoff/strip_125.toml`, and the project's
checks with the floorplan check against release 1.1's frames.
`make g125-compare` writes the table of both levels against release 1.1
after `make eco` and `make g125` in one build folder.

`make lp` builds release 1.3 from a clean checkout in the same way in
`build/lp`: release 1.1's databases and frames, the patched copy with
`lp/rtl.patch`, both levels' layouts with the settings of
`flow/lp/settings.tcl`, GDS, views, the hand-off folder in
`build/lp/handoff`, the sign-off command on `signoff/group_lp.toml` and
`signoff/strip_lp.toml`, and the project's checks. `make lp-estimate
LP_ESTIMATE=cts` gives the flow's power estimate of a stage's layout with
release 1.1's workload activity, `make lp-breakdown` the sign-off power of
each level by unit, tree role, register group and SRAM, and `make
lp-compare COMPARE_RUNS="1.1=RUN 1.3=RUN"` the table of both levels against
release 1.1.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Reference model and self-checking strip testbench |
| `constraints/` | SDC by level and mode, with the speed grades' periods and budgets in `grade.tcl` |
| `flow/` | Floorplan, power grid, placement, clock tree, routing and ECO scripts, the grade's settings and port frame in `flow/grade/` and release 1.3's settings in `flow/lp/` |
| `eco/`, `grade/`, `lp/` | Release 1.1's patches and make targets, release 1.2's and release 1.3's patch and make targets |
| `designs/`, `signoff/` | Sign-off configuration, locked limits and the pending list |
| `scripts/` | Project checks and helpers |
| `tools/` | Everything that names a specific synthesis, layout, simulation or equivalence tool |
| `runs/` | Table of runs, sign-off figures and a record of each run that decided something |
| `doc/` | Specification, interface, design review, layout pictures |
| `tests/cases/` | Bad inputs that each project check must reject |
