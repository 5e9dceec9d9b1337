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

![Routed group partition](doc/group_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan with the test that covers each finding is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL, the reference model and the
testbench are complete, the window is set from the first cell count, and both
levels have been placed, given clock trees and routed on their designed
floorplans. The group has had whole sign-off runs (g10-signoff to g13-signoff);
the strip has not yet. Every miss stands in `signoff/pending`
with its figure.

The following table compares the targets of the requirements with the
measured figures. Each figure names its run. The commit of each layout run is
in `runs/runs.csv`, with a record in `runs/*.rst`. The bench, coverage and
mutant figures come from commit 6917e00 at a window of 48.

| Target | Required | Measured | Run |
|---|---|---|---|
| Group cells at first synthesis | nearest 18,000 by `WINDOW` | 19,960 at 48 (20,229 at 64, 20,747 at 96), so `WINDOW` = 48 | synthesis sweep, specification section 1 |
| Strip top's own cells | about 12,000 | 13,617 | strip synthesis, commit 6917e00 |
| Fit interval minus window | at most 9 cycles | 57 - 48 = 9 | bench workload, run b02-bench48 |
| Four piled-up pulses | at most 4 x (window + 9) = 228 | 228 cycles | bench workload, run b02-bench48 |
| Bench runs | all pass | 12 of 12 | run b02-bench48 |
| Coverage | 90 % lines and branches | passed at both levels | c01-ci |
| Mutants, all modules | 85 % | 25 of 30 (strip), 24 of 30 (group); control draw 13 of 20 at the group | c01-ci |
| Placed setup slack, slow corner | no worse than -0.43 ns | group +1.07 ns, strip +0.69 ns | g11 and s05 placement reports |
| Routed setup slack, slow | 0 | group +0.97 ns, strip +0.79 ns (flow's own timing) | g11-route, s05-route |
| Routed hold slack, fast | 0 | group +0.055 ns, strip +0.073 ns (flow's own timing) | g11-route, s05-route |
| Sign-off setup, slow, `func` | 0 | group -0.094 ns at 3 endpoints, fixed in the flow since | g10-signoff |
| Group utilization, routed | 53 % | 50.1 % on the provisional outline | g11-route |
| Insertion delay `smp_clk` | near 1.5 ns, at most 2.7 ns | 1.45 ns (group tree) | g10-signoff |
| Clock slew at typical | 150 ps | 102.8 ps | g10-signoff |
| Static IR drop, group | 1.5 % | 0.19 % on VDD | g10-signoff |
| DRC, LVS, router violations (group) | none | 0 markers, clean, 0 | g10-signoff |
| Whole sign-off of the group at a window of 48 | SIGNOFF PASS | 24 checks pass; open: mutants, a crossing entry for the sample inputs in shift, the buffer at `scan_in[0]`, the run record | g13-signoff |
| Strip global route overflow | none | 247 edges, cleared by the detailed router | s05-route |

Closed: specification, interface and review table; RTL of both levels at
full size; reference model and testbench with a named check for each review
finding; constraints by level and mode; floorplans, power grids, scan chains,
clock trees and routing of both levels; the group's GDS and views.

Open: the mutant scores of both levels; the group's sample inputs in the
crossing check and the buffer at one scan input (g13-signoff); a whole sign-off
run of the strip; the outline at RTL freeze, which is derived from the routed
group area; the project's scripts for flat timing, insertion delay and skew
across the hierarchy, and the hold-buffer report per crossing. The
time correction of piled-up pulses keeps a known bias, which the design
review lists as open.

## Building and testing

The tools that the build needs are the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
KLayout, Verilator and the sign-off command `signoff`, which is the project's
sign-off and is configured in `signoff/`. The IHP SG13G2 kit is read from
`$PDK_ROOT`.

The test command, which continuous integration runs from a clean clone, is:

    make ci

It runs the lock comparison, the testbench and the mutants of both levels,
the group's flow through global placement with its constraint, macro, supply,
equivalence and floorplan checks, and the early sign-off of both levels, and
ends with a line `N passed, N failed`.

Other targets build each stage of each level, for example `make place-group`,
`make route-group`, `make gds-group`, `make abstract-group`, `make route-strip`,
`make scan-final-group` (the scan flush simulation) and `make pictures`. The
whole sign-off of a level is `signoff run signoff/group.toml` (or
`strip.toml`) once its GDS is built; a `make signoff` target that rebuilds
every level and runs it is not written yet. Each stage is redone only when
the content of its inputs changes. Build results go to `build/`, which is not
committed.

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
| `runs/` | Table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, design review, layout pictures |
| `tests/cases/` | Bad inputs that each project check must reject |
