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

Releases 1.0 and 1.1 are described in [doc/release.rst](doc/release.rst),
and the integration notes for the chip are in
[doc/integration.rst](doc/integration.rst). Release 1.1 is a functional ECO
of the routed group of release 1.0 that fixes three fitter cases found after
the RTL freeze (design review, section 3). Its RTL and testbench changes are
patches in `eco/`, applied to a copy under `build/`, so `rtl/`, `tb/` and
`make signoff` still give release 1.0.

The design is not signed off. In release 1.1 the group passes sign-off, every
project check passes, and the strip passes every check of the sign-off
command but `frozen`, which the command refuses to run because the ECO leaves
the strip's database exactly as released (a `tool:` row in
`signoff/pending`). In release 1.0 the group passes and the strip misses its
mutant bar (25 of 30 against 26).

The RTL is frozen, and the outlines were fixed at RTL freeze: the group is
1,920.00 by 948.78 um (1,821,658 um2) and routes at 52.98 % in release 1.1
(52.81 % in 1.0), and the strip is 7,821.12 by 1,398.60 um (10,938,618 um2,
5.59 times as long as it is tall).

The runs are listed in `runs/runs.csv`, with a record of each in
`runs/*.rst` and the sign-off figures of the record check in
`runs/signoff.csv`.

### Release 1.1

The figures below come from run r04-eco, one `make eco` from a clean
checkout of commit 9c74a4b (2 h 11 min, record in `runs/r04_make_eco.rst`),
unless the row names another run. The commits after 9c74a4b change documents,
run records, the recorded sign-off figures and the pending list, the order
of the `eco` target's steps, and add the ECO's picture (`make eco-picture`).

| Target | Required | Group | Strip | Run |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | PASS | OPEN (`frozen`, tool) | r04-eco, r04-record |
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
r04-eco) and its hand-off folder (`make eco-handoff`).

Open:

- Release 1.1, strip: the `frozen` check, which the sign-off command refuses
  because its start equals the final layout. Release 1.1 leaves the strip's
  database as released, which its `final.def` checksum, `equiv` and
  `placement` show. The row stands in `signoff/pending` with a reason that
  starts with `tool:`.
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
  review.

## Building and testing

The tools that the build needs are the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator and the sign-off command `signoff`, which is the project's
sign-off and is configured in `signoff/`. The IHP SG13G2 kit is read from
`$PDK_ROOT`.

The test command, which continuous integration runs from a clean clone, is:

    make ci

It runs the lock comparison, the testbench, coverage and mutants of both
levels, the group's flow through global placement with its constraint, macro,
supply, equivalence and floorplan checks, and the early sign-off of both
levels, and ends with a line `N passed, N failed`.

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

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Reference model and self-checking strip testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, power grid, placement, clock tree, routing and ECO scripts |
| `designs/`, `signoff/` | Sign-off configuration, locked limits and the pending list |
| `scripts/` | Project checks and helpers |
| `tools/` | Everything that names a specific synthesis, layout, simulation or equivalence tool |
| `runs/` | Table of runs, sign-off figures and a record of each run that decided something |
| `doc/` | Specification, interface, design review, layout pictures |
| `tests/cases/` | Bad inputs that each project check must reject |
