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
[doc/integration.rst](doc/integration.rst). Every release carries the repair
of five faults that were found after release 1.3 (release notes, section 9,
and design review, section 7): records of one group out of trigger order,
a merged time ahead of a group that turns valid, windows fitted from ring
words written before a count load, `STATUS` showing a group alive after a
core reset with its sample clock stopped, and template words that a core
reset landing on a template write could change. Every release also carries
the repair of the join (release notes, section 10, and design review,
section 8), where a window of several records from a group enabled again
below the sent time could stop the merger for good. Each release was built
again from the repaired RTL: release 1.0 laid out afresh, release 1.1 as the
functional ECO of the rebuilt release 1.0 group, and releases 1.2 and 1.3
laid out afresh with release 1.1's frames. The join repair changed only the
strip's RTL, so the groups' databases stayed as they were and every strip
was laid out again. No ECO script or patch became unneeded, since release
1.1 is still built as an ECO. The verdicts after both repairs are given in
the following table.

| Release | Content | Build | Verdict after the repairs, group / strip | Run |
|---|---|---|---|---|
| 1.0 | the design at 115 MHz | `make signoff` | PASS / OPEN (mutants) | r10-signoff |
| 1.1 | functional ECO of the routed group: three fitter cases fixed | `make eco` | PASS / OPEN (mutants) | r10-eco |
| 1.2 | 125 MHz speed grade of 1.1, a drop-in derivative | `make g125` | PASS / OPEN (mutants) | r10-g125 |
| 1.3 | 1.1 at 115 MHz with its power recovered, a drop-in derivative | `make lp` | PASS / PASS | r10-lp |

Release 1.3 gives SIGNOFF PASS at both levels with every project check
passing. In releases 1.0 to 1.2 every project check passes and so does the
group's sign-off, and each strip's sign-off misses only the mutant score:
25 of 30 in the all-modules draw against 26, with the same five survivors in
all three, which stand in `signoff/pending`. The design is therefore not
signed off in releases 1.0 to 1.2.

Release 1.1 fixes three fitter cases found after the RTL freeze (design
review, section 3) as a functional ECO of the routed group of release 1.0.
Its RTL and testbench changes are patches in `eco/`, applied to a copy under
`build/`, so `rtl/`, `tb/` and `make signoff` still give release 1.0.
Release 1.2 lays release 1.1's RTL out afresh at 125 MHz in `build/g125`,
with the constraints read at `GRADE=125`, every port at its place in release
1.1 and one patch of its own in `grade/` (the watchdog counts 70 core cycles
instead of 64). Release 1.3 lays release 1.1's RTL out afresh at 115 MHz in
`build/lp`, with smaller clock leaves and one patch of its own in `lp/` that
gates the clocks of the discriminators' delay lines and loaded registers.

The outlines were fixed at RTL freeze: the group is 1,920.00 by 948.78 um
(1,821,658 um2) and the strip 7,821.12 by 1,398.60 um (10,938,618 um2, 5.59
times as long as it is tall).

### Results after the repairs

The figures of every release come from runs r10-signoff, r10-eco, r10-g125
and r10-lp (`runs/r10_join_repair_releases.rst`), `make signoff`, `make
eco`, `make g125` and `make lp` at commit 567fed2, one clone of the
repository for each release, with the layouts built at `THREADS=8` and the
sign-off command run with `SIGNOFF_FLAGS=--record`. The commits after
567fed2 change run records, record figures, pictures and documents, not the
layouts or the sign-off configurations. The groups' databases are equal to
those of runs r09 and r08-lp, so the groups' figures are unchanged. Run x03
(`runs/x03_shift_clocks_and_split.rst`) gives the two layout changes before
r09: release 1.0's groups delay their `core_clk` tree in `shift` to land
with their `smp_clk` tree and its strip has a `scan_clk` repeater every 800
um, and each strip's last repair stage splits a net still over a limit once
routed.

The sign-off figures of each release's group are given in the following
table.

| Group | 1.0 | 1.1 | 1.2 | 1.3 |
|---|---|---|---|---|
| Sign-off verdict | PASS | PASS | PASS | PASS |
| Setup slack, slow, `func` | +0.655 ns | +0.050 ns | +0.427 ns | +0.790 ns |
| Hold slack, every corner and mode | +0.021 ns | +0.036 ns | +0.053 ns | +0.058 ns |
| Power in the workload | 32.60 mW | 32.76 mW | 30.78 mW | 24.56 mW |
| Utilization, routed (53 %) | 53.17 % | 53.35 % | 52.82 % | 53.09 % |
| Static IR drop (1.5 % a level) | 0.17 % | 0.17 % | 0.03 % | 0.02 % |
| DRC violations | 0 | 0 | 0 | 0 |
| Mutants, all modules and control (26 of 30, 14 of 20) | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 17 of 20 |
| Synthesized cells | 20,130 | 20,385 | 20,329 | 19,899 |

The sign-off figures of each release's strip are given in the following
table.

| Strip | 1.0 | 1.1 | 1.2 | 1.3 |
|---|---|---|---|---|
| Sign-off verdict | OPEN (mutants, pending) | OPEN (mutants, pending) | OPEN (mutants, pending) | PASS |
| Setup slack, slow, `func` | +0.565 ns | +0.565 ns | +0.244 ns | +0.601 ns |
| Hold slack, every corner and mode | +0.082 ns | +0.082 ns | +0.111 ns | +0.109 ns |
| Power in the workload | 146.32 mW | 146.95 mW | 140.97 mW | 113.83 mW |
| Static IR drop (1.5 % a level) | 0.69 % | 0.69 % | 0.69 % | 0.65 % |
| DRC violations | 0 | 0 | 0 | 0 |
| Mutants, all modules and control (26 of 30, 14 of 20) | 25 of 30, 18 of 20 | 25 of 30, 19 of 20 | 25 of 30, 19 of 20 | 26 of 30, 18 of 20 |
| Synthesized cells | 15,010 | 15,010 | 15,147 | 15,010 |

The project's checks ran on each release's sign-off files, and every one
passed in every release. In releases 1.0, 1.1 and 1.2 the scan flush
through all 12 chains found no wrong bit, and the four-state runs, the SRAM
input check, flat timing in both modes at every corner (setup +0.565,
+0.050 and +0.244 ns at slow, hold +0.021, +0.036 and +0.040 ns at fast),
the clock trees, the utilization, the hold-buffer figures (1.81 %, 1.80 %
and 1.41 % of the group's cell area, 1.66 %, 1.66 % and 1.40 % of the
strip's), the hand-off check (8 of 8 pairs within 5 ps) and the bad-input
cases passed, with release 1.2's floorplan check against release 1.1's
frames. The clock trees are given in the following table, at the slow
corner on sign-off's extraction, as the earliest to latest sink and the
skew.

| Clock | 1.0 | 1.1 | 1.2 | 1.3 |
|---|---|---|---|---|
| `core_clk` in `func` (4.5 to 5.1 ns, 0.6 ns) | 4.577 to 4.998 ns, 0.421 ns | 4.577 to 4.999 ns, 0.422 ns | 4.571 to 4.824 ns, 0.253 ns | 4.708 to 5.015 ns, 0.307 ns |
| `scan_clk` in `shift` (4.5 to 5.1 ns, 0.6 ns) | 4.563 to 5.029 ns, 0.466 ns | 4.565 to 5.036 ns, 0.471 ns | 4.564 to 4.902 ns, 0.338 ns | 4.717 to 4.970 ns, 0.254 ns |

In release 1.3 every check passed in run r10-lp: flat timing (setup +0.463
ns at slow, hold +0.058 ns at fast), hold buffers of 1.61 % of the group's
cell area and 1.39 % of the strip's, both levels matching release 1.1's
frames in the floorplan check, and `make lp` ended with `lp: PASS`.

The picture above is release 1.0's routed strip (`make pictures`, run
r10-signoff's databases), and release 1.3's routed group and strip are
`doc/group_lp_routed.png` and `doc/strip_lp_routed.png` (`make
lp-pictures`, run r10-lp's databases).

The figures of the releases as first built, before the repair (runs r03 to
r07), are in the release notes, sections 1 to 8. They do not describe the
repaired RTL.

### Closed and open

Closed: specification, interface and review table; RTL of both levels at
full size; reference model and testbench; constraints by level and mode;
floorplans, power grids, scan chains, clock trees, routing and the ECO
stage of both levels, with the strip's clock delay chains matched again on
the routed layout and each net still over a limit once routed split by a
buffer; GDS, abstracts and Liberty views of both levels with the arcs of
both modes, each corner written in a session of its own; stand-alone
hand-off constraints with a manifest; the project's scan, four-state,
flat-timing, clock, utilization, hold-buffer, hand-off and SRAM input checks,
each seen to fail on a bad input, passing in every release; release 1.1's
functional ECO of the group (specification, section 11), release 1.2's 125
MHz grade (section 12) and release 1.3's power recovery (section 13), each
with its own sign-off configurations; the repair of five faults in every
release (release notes, section 9), with its rules reviewed before the RTL
was merged (design review, section 7), a bench test of each fault that
failed on the RTL before the repair (run t01-faults), the SRAM input check
(`make check-macro-ports`), the repair of the join in every release
(release notes, section 10), with its rules reviewed before the releases
were built (design review, section 8) and a bench test that failed on the
RTL before it (`join_discard`, run t02-join-discard), the strip's layout at the SRAM pair's west
corner (runs x01 and x02), and the scan clock's landing in `shift` and the
last repair stage's capacitance misses of the rebuilt layouts (run x03); the
twelve outcomes that the specification and interface had left open, and the
strip's reset-crossing reason, which now states the register port's toggle
reset as the RTL builds it.

Open:

- Releases 1.0, 1.1 and 1.2, strip: the mutant score, 25 of 30 in the
  all-modules draw (26 needed), with the same five survivors in all three:
  three lost resets of registers whose input their own reset clears while
  the clock runs, `reader_down` held low, and bit 25 of the `DROPPED[1]`
  counter, which needs 0.29 s of simulated time (rows `strip:mutants`,
  `strip_eco:mutants` and `strip_125:mutants`). Releases 1.1 and 1.2 drew 26
  of 30 before the repair moved the draw.
- The repair of fault 2 drops the late window of a group that is enabled
  again, where the fault's report asked for it to leave first: the window
  of the other group that it should precede had already been sent before
  the enable, so dropping it (counted in `DROPPED`) is the only outcome that
  keeps trigger order.
- A joining group's window whose trigger equals the sent time is kept, and
  leaves after a window of a higher group with the same trigger that was
  sent before the group joined, so such equal triggers leave out of group
  order (design review, section 8, finding 2; specification, section 5.2).
  The merger behaved so before the join repair. Discarding the tie would
  lose a window that can be coincident with the one sent, so it was left.
- The review of the join repair did not cover a reset or a stopped sample
  clock during a join, or the reload after a gap, and `join_discard` places
  its windows 11 to 156 samples after the enable's acknowledge, where they
  lie before the sent time.
- The review's finding 6 (records emitted before a count load) is covered by
  a directed run outside the bench, and finding 3 (a group joining alone
  after a long gap) by a directed run of the merger and receivers alone; the
  bench has no test of either.
- Fault 5's repair rests on the SRAM input check and the argument of the
  specification, section 6.5. No timed gate-level run of a reset at each
  phase of a template write was made, the settling of an enable register
  that a reset catches at its clock edge was not quantified, and the event
  buffer's patch address is still cleared by the core reset one register
  ahead of the port register, where the review's worked case found that no
  damaged record reaches the event port.
- The 4:1:4:1 trains at 12 samples, whose small pulses form no lobe of the
  CFD signal, and the pile-up error of the time correction (specification,
  section 4.6, runs p01-bias and p02-bias), both listed open in the design
  review, in releases 1.1 to 1.3.
- The trigger FIFO's `reader_down` decides the FIFO's pointers after a core
  reset alone (design review, section 6), so every release keeps it, and
  whether the pointers it restores would reach a port without it was not
  worked through.
- No power measure was taken on the strip's own RTL; the groups bring
  release 1.3's strip under its target.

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
`fourstate-group`, `fourstate-strip`, `check-macro-ports`, `flat-timing`,
`clock-tree`, `utilization`, `hold-buffers` and `test-signoff-checks`.
`SIGNOFF_FLAGS=--record` renews the record figures in `runs/signoff.csv`
after a change that moves them. Other targets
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
