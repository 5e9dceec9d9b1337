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

The RTL is frozen. The group's outline was fixed at RTL freeze from the
routed cell area of the first full pass (571,391 um2 of standard cells in
g14-route, with 381,020 um2 of macros at 53 %). It is 1,920.00 by 948.78 um
(1,821,658 um2) with a core of 1,910.40 by 941.22 um (249 rows), and the
group now routes at 52.81 %. The strip's outline, from the four groups,
the channels and the north band, is 7,821.12 by 1,398.60 um (10,938,618 um2,
5.59 times as long as it is tall). Later RTL changes need a reason from a
report, a review or a failing test.

The group is signed off: run g19-signoff gave SIGNOFF PASS with every check.
The strip is not signed off. Its whole run, s15-signoff, passed every check
but one (SIGNOFF OPEN): the mutant score is 25 of 30 against the 26
needed (details under Open). The project's own checks (scan flush,
four-state reset run, flat timing, clock trees, utilization, hold buffers)
pass on the same layouts.

The figures below come from commit a9866e9. Run s15-signoff and the
project's checks ran on the layouts that it rebuilds, whose flow is that of
commit 6d2375c. Run g19-signoff ran on commit 9f4f4e8, whose group files
a9866e9 rebuilds with the same checksums. The runs are listed in
`runs/runs.csv`, with a record of each in `runs/*.rst` (excerpts of both
sign-off reports are in `runs/g18_g19_group_signoff.rst` and
`runs/s11_s15_strip_closure.rst`) and the sign-off figures in
`runs/signoff.csv`.

The following table compares the targets of the requirements with the
measured figures.

| Target | Required | Group | Strip | Run |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | PASS | OPEN (mutants) | g19-signoff, s15-signoff |
| Setup slack, slow, both modes | 0 | +0.743 ns | +0.486 ns | g19-signoff, s15-signoff |
| Hold slack, every corner and mode | 0 | +0.018 ns | +0.042 ns | g19-signoff, s15-signoff |
| Flat setup and hold across both levels | 0 | | setup +0.762 ns (slow), hold +0.019 ns (fast), both modes | flat timing on s15 |
| `core_clk`, `rdo_clk`, `cfg_clk` sinks, slow | 4.5 to 5.1 ns | | 4.534 to 4.983 ns, strip and groups | clock trees on s15 |
| `scan_clk` sinks in `shift`, slow | 4.5 to 5.1 ns | | 4.557 to 5.018 ns, skew 0.461 ns, strip and groups | clock trees on s15 |
| `smp_clk` insertion, slow | near 1.5, at most 2.7 ns | | 1.186 to 1.431 ns from the strip's ports | clock trees on s15 |
| Skew within a domain and at `core_clk`/`rdo_clk` crossings | 0.6 ns | | 0.393 ns (`core_clk`), crossings 0.324 ns | clock trees on s15 |
| Hold buffers | under 10 % of cell area | 1.26 % | 1.42 % | hold buffers on g19 and s15 |
| Group utilization, routed | 53 % | 52.81 % | | utilization on g19 |
| Static IR drop | 1.5 % a level | 0.13 % | 0.72 % | g19-signoff, s15-signoff |
| DRC, LVS, router violations | none | 0, clean, 0 | 0, clean, 0 | g19-signoff, s15-signoff |
| Cells | 18,000 a group, 12,000 own at the strip | 20,037 synthesized | 13,706 synthesized (90,751 placed over both levels) | g19-signoff, s15-signoff |
| Fit interval minus window | at most 9 cycles | 57 - 48 = 9 | | bench workload, g19-signoff |
| Four piled-up pulses | at most 4 x (window + 9) = 228 | 228 cycles | | bench workload, g19-signoff |
| Coverage, lines and branches | 90 % | 98.7 % and 97.7 % | 98.9 % and 98.1 % | g19-signoff, s15-signoff |
| Mutants, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | 25 of 30, 19 of 20 | g19-signoff, s15-signoff |
| Scan flush through every chain | no wrong bit | 2 chains, 0 of 256 wrong | 10 chains, 0 of 256 wrong | scan flush on g19 and s15 |
| Four-state run, control outputs after reset | none unknown | PASS | PASS | four-state run on g19 and s15 |

Closed: specification, interface and review table; RTL of both levels at
full size, frozen; reference model and testbench; constraints by level and
mode; floorplans, power grids, scan chains, clock trees and routing of both
levels; GDS of both levels, the group's abstract and its Liberty views of
each corner, each written in a session of its own; the project's scan,
four-state, flat-timing, clock, utilization and hold-buffer checks, each seen
to fail on a bad input (`make test-checks`, `make test-signoff-checks`).

Open:

- The strip's mutant score, 25 of 30 in the all-modules draw. Three
  survivors are lost resets of registers whose input the reset synchronizer
  of their own domain holds at the reset value for two cycles of a running
  clock (`rd_gray_q`, `record_valid`, the halt synchronizer's first stage).
  One holds `reader_down` low, which changes nothing that leaves the group,
  because the FIFO's write side is already blocked by the horizon valid flag,
  which falls in the same sample cycle, and after the core reset the read
  side takes over the write pointer while it waits for the sample side, so
  the entries kept across the reset are neither read nor counted. One is bit 25 of the `DROPPED[1]` counter,
  which needs 2^25 dropped records, far beyond the bench's 40 s. The row
  stands in `signoff/pending`.
- The time correction of piled-up pulses keeps a known bias, which the design
  review lists as open.
- `make signoff` has not yet run as one command from a clean checkout. Its
  steps ran one at a time on the layouts named above: the layout build, both
  sign-off runs and each project check.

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
