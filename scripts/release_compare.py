#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# release_compare.py : two builds side by side for a run record
# -----------------------------------------------------------------------------

import argparse
import json
import math
import pathlib
import re
import sys

LEVELS  = ("group", "strip")
MODES   = ("func", "shift")
CORNERS = (("slow", "slow_"), ("typical", "typ_"), ("fast", "fast_"))
COLUMNS = ("core_clk", "rdo_clk", "smp_clk", "cfg_clk", "scan_clk")

SETUP_TYPES = ("setup", "recovery", "output setup", "latch setup")
HOLD_TYPES  = ("hold", "removal", "output hold", "latch hold")
ARC_TYPES   = ("setup", "hold", "recovery", "removal")

FIGURES = (
    ("placed_cells",    "Cells",           "{:,.0f}"),
    ("cell_area_um2",   "Cell area (um2)", "{:,.0f}"),
    ("utilisation_pct", "Utilization (%)", "{:.2f}"),
    ("power_mw",        "Power (mW)",      "{:.2f}"),
    ("drc_violations",  "DRC",             "{:.0f}"),
    ("ir_drop_pct",     "IR drop (%)",     "{:.3f}"),
)

# Workload power by class, as the sign-off power check splits it
POWER_CLASSES = (
    ("clock_power_mw",         "Clock"),
    ("sequential_power_mw",    "Sequential"),
    ("combinational_power_mw", "Combinational"),
    ("macro_power_mw",         "Macro"),
    ("internal_power_mw",      "Internal"),
    ("switching_power_mw",     "Switching"),
    ("leakage_power_mw",       "Leakage"),
    ("power_mw",               "Total"),
)

HOLD_FIGURE = re.compile(
    r"^hold_buffers: (?P<level>group|strip)\s+(?P<mode>func|shift)\s+(?P<corner>slow|typical|fast)"
    r"\s+(?P<buffers>\d+) buffers\s+(?P<area>\d+) um2\s+(?P<share>\d+\.\d+) % of (?P<cells>\d+) um2"
    r"\s+worst hold (?P<slack>-?\d+\.\d+) ns$")
HOLD_PASS = re.compile(r"^hold_buffers: PASS (group|strip) (func|shift) (slow|typical|fast)$")
HOLD_FAIL = re.compile(r"^hold_buffers: FAIL (group|strip) (slow|typical|fast): .* in (func|shift)$")

TREE_SINKS = re.compile(
    r"^clock_tree: (?P<mode>func|shift)\s+(?P<corner>slow|typical|fast)\s+(?P<clock>\S+)"
    r"\s+(?P<sinks>\d+) sinks\s+(?P<least>-?\d+\.\d+) to (?P<most>-?\d+\.\d+) ns"
    r"\s+mean (?P<mean>-?\d+\.\d+)\s+skew (?P<skew>\d+\.\d+)$")
TREE_CROSSING = re.compile(
    r"^clock_tree: (?P<mode>func|shift)\s+(?P<corner>slow|typical|fast)\s+crossing"
    r"\s+(?P<sinks>\d+) registers\s+(?P<least>-?\d+\.\d+) to (?P<most>-?\d+\.\d+) ns"
    r"\s+skew (?P<skew>\d+\.\d+)$")
TREE_PORTS = re.compile(
    r"^clock_tree: (func|shift)\s+(slow|typical|fast)\s+\S+\s+\S+\s+\d+ port registers"
    r"\s+mean -?\d+\.\d+\s+worst offset [-+]\d+\.\d+$")
TREE_FAULT = re.compile(r"^clock_tree: (func|shift) (slow|typical|fast): .+$")
TREE_VERDICT = re.compile(r"^clock_tree: (PASS|FAIL) (func|shift) (slow|typical|fast)$")
CROSSING = "core_clk to rdo_clk"

NOT_RUN = "not run"
NONE = "none"


class InputError(Exception):
    pass


# =============================================================================
# Arguments
# =============================================================================

class Build:
    def __init__(self, text):
        match = re.match(r"^([^=,]+)=([^,]+),([^,]+)$", text)
        if not match:
            raise argparse.ArgumentTypeError(f"{text!r} is not NAME=SIGNOFF_DIR,CHECKS_DIR")
        self.name = match[1]
        signoff = pathlib.Path(match[2])
        self.runs = {level: signoff / level for level in LEVELS}
        self.checks = None if match[3] == "-" else pathlib.Path(match[3])
        self.run = NONE


def level_override(text):
    match = re.match(r"^([^:=]+):(group|strip)=(.+)$", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text!r} is not NAME:LEVEL=DIR")
    return match[1], match[2], pathlib.Path(match[3])


def shown(path):
    """A build folder as the checkout names it, from its build/ link on."""
    parts = path.parts
    if "build" in parts:
        last = len(parts) - 1 - parts[::-1].index("build")
        return str(pathlib.PurePosixPath(*parts[last:]))
    return str(path)


def needed_files(build):
    files = []
    for level, run in build.runs.items():
        files.append(run / "report.json")
        for mode in MODES:
            for corner, prefix in CORNERS:
                folders = sorted((run / "timing" / mode).glob(prefix + "*"))
                if len(folders) > 1:
                    raise InputError(f"{run / 'timing' / mode} has {len(folders)} {corner} corners")
                folder = folders[0] if folders else run / "timing" / mode / (prefix + "*")
                files.append(folder / "sta.tsv")
    if build.checks is not None:
        for mode in MODES:
            for corner, _ in CORNERS:
                files.append(build.checks / "flat" / f"clocks_{mode}_{corner}.log")
        files.append(build.checks / "hold")
    return files


# =============================================================================
# Static timing tables of the sign-off runs
# =============================================================================

class Timing:
    def __init__(self, path):
        self.path = path
        self.sinks = {}
        self.outputs = {}
        self.cells = {}
        self.arcs = {}
        self.slacks = []
        self.worst = {}
        self.read()

    def fault(self, number, line):
        return InputError(f"{self.path} line {number} is not understood: {line[:160]!r}")

    def read(self):
        ended = False
        with open(self.path) as stream:
            for number, line in enumerate(stream, 1):
                line = line.rstrip("\n")
                if ended:
                    raise InputError(f"{self.path} line {number} follows its end line")
                fields = line.split("\t")
                kind = fields[0]
                if kind == "slack":
                    self.read_slack(number, line, fields)
                elif kind == "sink":
                    if len(fields) != 4 or "/" not in fields[2]:
                        raise self.fault(number, line)
                    instance, pin = fields[2].rsplit("/", 1)
                    self.sinks.setdefault(instance, {})[pin] = fields[1]
                elif kind == "sdc" and len(fields) > 1 and fields[1] == "set_output_delay":
                    self.read_output_delay(number, line, fields)
                elif kind == "cell":
                    if len(fields) < 3:
                        raise self.fault(number, line)
                    for instance in fields[3:]:
                        self.cells[instance] = fields[1]
                elif kind == "cell_arc":
                    if len(fields) != 6:
                        raise self.fault(number, line)
                    if fields[2] in ARC_TYPES:
                        self.arcs.setdefault((fields[1], fields[4]), set()).add(fields[3])
                elif kind == "worst":
                    if len(fields) != 3 or fields[1] not in ("max", "min"):
                        raise self.fault(number, line)
                    self.worst[fields[1]] = self.number(number, line, fields[2])
                elif kind == "end":
                    ended = True
        if not ended:
            raise InputError(f"{self.path} has no end line, so its run has not finished")
        if not self.slacks:
            raise InputError(f"{self.path} has no slack rows")
        for check in ("max", "min"):
            if check not in self.worst:
                raise InputError(f"{self.path} has no worst {check} row")

    def number(self, number, line, text):
        try:
            value = float(text)
        except ValueError:
            raise self.fault(number, line) from None
        if not math.isfinite(value):
            raise self.fault(number, line)
        return value

    def read_slack(self, number, line, fields):
        if len(fields) != 7:
            raise self.fault(number, line)
        check, kind = fields[1], fields[2]
        if (check, kind in SETUP_TYPES, kind in HOLD_TYPES) not in (("max", True, False),
                                                                    ("min", False, True)):
            raise InputError(f"{self.path} line {number} has a {check} row of type {kind!r}")
        self.slacks.append((check, self.number(number, line, fields[4]), fields[5]))

    def read_output_delay(self, number, line, fields):
        port = fields[-1]
        if not re.match(r"^ports:[^\s{}]+$", port):
            raise self.fault(number, line)
        clocks = self.outputs.setdefault(port[len("ports:"):], set())
        if "-clock" in fields:
            clock = fields[fields.index("-clock") + 1]
            if not clock.startswith("clocks:"):
                raise self.fault(number, line)
            clocks.add(clock[len("clocks:"):])

    def clock_of(self, endpoint):
        """Clock of the register or port budget that captures at the endpoint."""
        if "/" not in endpoint:
            clocks = self.outputs.get(endpoint, set())
        else:
            instance, pin = endpoint.rsplit("/", 1)
            pins = self.sinks.get(instance, {})
            clocks = set(pins.values())
            if len(clocks) > 1:
                related = self.arcs.get((self.cells.get(instance), pin), set())
                clocks = {pins[name] for name in related if name in pins}
        if len(clocks) != 1:
            return None
        return next(iter(clocks))

    def kind_of(self, endpoint):
        if "/" not in endpoint:
            return "output port"
        return self.cells.get(endpoint.rsplit("/", 1)[0], "unknown cell")


def column_of(clock, path):
    if re.match(r"^smp_clk[0-3]?$", clock):
        return "smp_clk"
    if clock in COLUMNS:
        return clock
    raise InputError(f"{path} times clock {clock}, which has no column")


def summarize(path):
    timing = Timing(path)
    result = {"max": {}, "min": {}, "other": {"max": set(), "min": set()}, "kinds": {}}
    # Worst row of each endpoint
    per_endpoint = {}
    for check, slack, endpoint in timing.slacks:
        key = (check, endpoint)
        per_endpoint[key] = min(slack, per_endpoint.get(key, slack))

    # Worst endpoint of each column
    for (check, endpoint), slack in per_endpoint.items():
        clock = timing.clock_of(endpoint)
        if clock is None:
            column = "other"
            result["other"][check].add(endpoint)
            kind = timing.kind_of(endpoint)
            result["kinds"].setdefault(kind, set()).add(endpoint)
        else:
            column = column_of(clock, path)
        result[check][column] = min(slack, result[check].get(column, slack))

    # Every row must land in a column, so the worst of the columns is the run's own worst
    for check in ("max", "min"):
        if not result[check]:
            raise InputError(f"{path} has no {check} slack rows")
        worst = min(result[check].values())
        if abs(worst - timing.worst[check]) > 5e-6:
            raise InputError(f"{path} gives worst {check} {timing.worst[check]:.6f} ns "
                             f"but its rows give {worst:.6f} ns")

    result["tns"] = sum(min(slack, 0.0) for (check, _), slack in per_endpoint.items()
                        if check == "max")
    return result


def corner_folder(run, mode, prefix):
    return sorted((run / "timing" / mode).glob(prefix + "*"))[0]


# =============================================================================
# Sign-off reports
# =============================================================================

def read_report(path):
    try:
        data = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON: {error}") from None
    figures = data.get("figures")
    checks = data.get("checks")
    if not isinstance(figures, dict) or not isinstance(checks, dict):
        raise InputError(f"{path} has no figures or checks section")

    # Figures
    values = {}
    for key in [key for key, _, _ in FIGURES] + [key for key, _ in POWER_CLASSES]:
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise InputError(f"{path} has no figure {key}")
        values[key] = value

    # LVS verdict and its failing items
    lvs = checks.get("lvs")
    if not isinstance(lvs, dict) or not isinstance(lvs.get("status"), str) \
            or not isinstance(lvs.get("items"), list):
        raise InputError(f"{path} has no lvs check with a status and items")
    if lvs["status"] == "pass":
        values["lvs"] = "pass"
    else:
        failed = [item.get("name", "unnamed") for item in lvs["items"]
                  if item.get("status") != "pass"]
        values["lvs"] = lvs["status"] + (f" ({', '.join(failed)})" if failed else "")

    verdict = data.get("verdict")
    if not isinstance(verdict, str):
        raise InputError(f"{path} has no verdict")
    values["verdict"] = verdict
    return values


# =============================================================================
# Project checks
# =============================================================================

def read_hold_logs(folder):
    logs = sorted(folder.glob("*.log"))
    if not logs:
        raise InputError(f"{folder} holds no hold-buffer log")
    figures = {}
    verdicts = {}
    for log in logs:
        for number, line in enumerate(log.read_text().splitlines(), 1):
            if not line.startswith("hold_buffers:"):
                continue
            figure = HOLD_FIGURE.match(line)
            passed = HOLD_PASS.match(line)
            failed = HOLD_FAIL.match(line)
            if figure:
                key = (figure["level"], figure["mode"], figure["corner"])
                if key in figures:
                    raise InputError(f"{log} line {number} repeats the {' '.join(key)} figures")
                figures[key] = figure.groupdict()
            elif passed:
                verdicts[passed.groups()] = "PASS"
            elif failed:
                verdicts[(failed[1], failed[3], failed[2])] = "FAIL"
            else:
                raise InputError(f"{log} line {number} is not understood: {line!r}")

    # One figure line and one verdict for each level, mode and corner
    for level in LEVELS:
        for mode in MODES:
            for corner, _ in CORNERS:
                key = (level, mode, corner)
                if key not in figures:
                    raise InputError(f"{folder} has no hold_buffers figures for {' '.join(key)}")
                if key not in verdicts:
                    raise InputError(f"{folder} has no hold_buffers verdict for {' '.join(key)}")
                figures[key]["verdict"] = verdicts[key]
    return figures


def read_clock_logs(folder):
    trees = {}
    for mode in MODES:
        for corner, _ in CORNERS:
            log = folder / f"clocks_{mode}_{corner}.log"
            verdict = None
            found = 0
            for number, line in enumerate(log.read_text().splitlines(), 1):
                if not line.startswith("clock_tree:"):
                    continue
                sinks = TREE_SINKS.match(line)
                crossing = TREE_CROSSING.match(line)
                decided = TREE_VERDICT.match(line)
                if sinks or crossing:
                    tree = (sinks or crossing).groupdict()
                    if (tree["mode"], tree["corner"]) != (mode, corner):
                        raise InputError(f"{log} line {number} belongs to "
                                         f"{tree['mode']} at {tree['corner']}")
                    clock = tree.get("clock", CROSSING)
                    trees[(mode, clock, corner)] = tree
                    found += 1
                elif decided:
                    verdict = decided[1]
                elif not (TREE_PORTS.match(line) or TREE_FAULT.match(line)):
                    raise InputError(f"{log} line {number} is not understood: {line!r}")
            if not found:
                raise InputError(f"{log} has no clock_tree sink lines")
            if verdict is None:
                raise InputError(f"{log} has no clock_tree verdict")
            trees[(mode, "verdict", corner)] = verdict
    return trees


# =============================================================================
# Tables
# =============================================================================

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def slack_text(value):
    return NONE if value is None else f"{value:.3f}"


def slack_table(builds, timing, check):
    rows = []
    for level in LEVELS:
        for mode in MODES:
            for corner, _ in CORNERS:
                for build in builds:
                    result = timing[(build.name, level, mode, corner)]
                    cells = [slack_text(result[check].get(column)) for column in COLUMNS]
                    other = result[check].get("other")
                    cells += [slack_text(other), str(len(result["other"][check]))]
                    rows.append([level, mode, corner, build.name] + cells)
    header = ["Level", "Mode", "Corner", "Build"] + list(COLUMNS) + ["other", "Other endpoints"]
    return table(header, rows)


def other_table(builds, timing):
    rows = []
    for level in LEVELS:
        for mode in MODES:
            counts = {}
            for column, build in enumerate(builds):
                kinds = {}
                for corner, _ in CORNERS:
                    for kind, endpoints in timing[(build.name, level, mode, corner)]["kinds"].items():
                        kinds.setdefault(kind, set()).update(endpoints)
                for kind, endpoints in kinds.items():
                    counts.setdefault(kind, ["0"] * len(builds))[column] = str(len(endpoints))
            for kind in sorted(counts):
                rows.append([level, mode, kind] + counts[kind])
    return table(["Level", "Mode", "Cell or port"] + [build.name for build in builds], rows)


def figure_table(builds, reports, timing, holds):
    rows = []
    for level in LEVELS:
        for build in builds:
            report = reports[(build.name, level)]
            cells = [level, build.name, report["verdict"]]
            cells += [text.format(report[key]) for key, _, text in FIGURES[:5]]
            cells.append(report["lvs"])
            cells.append(FIGURES[5][2].format(report["ir_drop_pct"]))
            for mode in MODES:
                cells.append(f"{timing[(build.name, level, mode, 'slow')]['tns']:.3f}")
            if holds[build.name] is None:
                cells.append(NOT_RUN)
            else:
                keys = [(level, mode, corner) for mode in MODES for corner, _ in CORNERS]
                worst = max(keys, key=lambda key: float(holds[build.name][key]["share"]))
                share = holds[build.name][worst]["share"]
                if any(holds[build.name][key]["verdict"] == "FAIL" for key in keys):
                    share += " (FAIL)"
                cells.append(share)
            rows.append(cells)
    header = ["Level", "Build", "Verdict"] + [title for _, title, _ in FIGURES[:5]]
    header += ["LVS", FIGURES[5][1], "TNS func (ns)", "TNS shift (ns)", "Hold buffers (%)"]
    return table(header, rows)


def power_table(builds, reports):
    rows = []
    for level in LEVELS:
        for key, title in POWER_CLASSES:
            cells = [level, title]
            for build in builds:
                cells.append(f"{reports[(build.name, level)][key]:.3f}")
            before = reports[(builds[0].name, level)][key]
            after = reports[(builds[1].name, level)][key]
            cells.append(f"{100.0 * (after - before) / before:+.1f}" if before > 0 else NONE)
            rows.append(cells)
    return table(["Level", "Class"] + [f"{build.name} (mW)" for build in builds] + ["Change (%)"], rows)


def clock_table(builds, trees):
    names = []
    for build in builds:
        if trees[build.name] is not None:
            for mode, clock, _ in trees[build.name]:
                if clock != "verdict" and (mode, clock) not in names:
                    names.append((mode, clock))
    names.sort(key=lambda name: (MODES.index(name[0]), name[1] == CROSSING, name[1]))

    rows = []
    for mode, clock in names:
        for build in builds:
            found = trees[build.name]
            if found is None:
                rows.append([mode, clock, build.name] + [NOT_RUN] * 4)
                continue
            slow = found.get((mode, clock, "slow"))
            insertion = f"{slow['least']} to {slow['most']}" if slow else NONE
            skews = [found[(mode, clock, corner)]["skew"] if (mode, clock, corner) in found else NONE
                     for corner, _ in CORNERS]
            rows.append([mode, clock, build.name, insertion] + skews)
    header = ["Mode", "Clock", "Build", "Insertion, slow (ns)", "Skew, slow (ns)",
              "Skew, typical (ns)", "Skew, fast (ns)"]
    return table(header, rows)


def render(builds, reports, timing, holds, trees):
    names = " and ".join(build.name for build in builds)
    lines = [f".. Generated by scripts/release_compare.py from builds {names}.",
             "   Rerun the script rather than editing these tables.", ""]

    lines += ["The sign-off runs and project checks compared are listed below.", ""]
    rows = []
    for build in builds:
        for level in LEVELS:
            checks = NOT_RUN if build.checks is None else shown(build.checks)
            rows.append([build.name, build.run, level, shown(build.runs[level]), checks])
    lines += table(["Build", "Run", "Level", "Sign-off folder", "Project checks"], rows)

    lines += ["", "The worst setup slack of each capturing clock is given below in ns.", ""]
    lines += slack_table(builds, timing, "max")
    lines += ["", "The worst hold slack of each capturing clock is given below in ns.", ""]
    lines += slack_table(builds, timing, "min")

    lines += ["",
              "Setup columns count the setup, recovery, output setup and latch setup checks, "
              "and hold columns count the hold, removal, output hold and latch hold checks.",
              "An endpoint takes the clock of the register clock pin on its own instance, "
              "or for an output port the clock of its set_output_delay.",
              "The smp_clk column holds smp_clk at the group and the worst of smp_clk0 to smp_clk3 "
              "at the strip, and none means that no endpoint is captured by that clock.",
              "Endpoints whose clock is not found in the timing tables are counted in the other "
              "column, and the cells they belong to are listed below with the number of endpoints "
              "in each build.", ""]
    lines += other_table(builds, timing)

    lines += ["", "Sign-off figures, total negative setup slack at the slow corner and the largest "
              "hold-buffer share over modes and corners are given below for each level.",
              "The total counts every setup endpoint, those in the other column included.", ""]
    lines += figure_table(builds, reports, timing, holds)

    lines += ["", "The workload power of each level is given below by class, as the sign-off power "
              "check reports it. The macro class of the strip holds its four groups.", ""]
    lines += power_table(builds, reports)

    if all(trees[build.name] is None for build in builds):
        lines += ["", "No clock-tree figures are given, because neither build ran the project checks."]
    else:
        lines += ["", "Clock insertion and skew across both levels are given below for each clock, "
                  "with the core_clk to rdo_clk crossing registers as their own row.", ""]
        lines += clock_table(builds, trees)

    failing = []
    for build in builds:
        if trees[build.name] is not None:
            failing += [f"{build.name} {mode} {corner}" for (mode, clock, corner), verdict
                        in trees[build.name].items() if clock == "verdict" and verdict != "PASS"]
    if failing:
        lines += ["", f"The clock-tree check failed in {', '.join(failing)}."]

    skipped = [build.name for build in builds if build.checks is None]
    if skipped:
        lines += ["", f"The project checks were not run for build {' and '.join(skipped)}, "
                  "so its hold-buffer and clock-tree figures are marked not run."]
    return lines


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare two builds of the group and strip")
    parser.add_argument("--before", type=Build, required=True, metavar="NAME=SIGNOFF_DIR,CHECKS_DIR",
                        help="earlier build, with - as CHECKS_DIR where no project checks ran")
    parser.add_argument("--after", type=Build, required=True, metavar="NAME=SIGNOFF_DIR,CHECKS_DIR",
                        help="later build")
    parser.add_argument("--level-run", type=level_override, action="append", default=[],
                        metavar="NAME:LEVEL=DIR", help="sign-off run of one level taken from elsewhere")
    parser.add_argument("--run", action="append", default=[], metavar="NAME=RUN",
                        help="run that made a build's folders, named in the tables")
    parser.add_argument("--output", help="file written instead of standard output")
    options = parser.parse_args()

    builds = [options.before, options.after]
    if builds[0].name == builds[1].name:
        parser.error("the two builds need different names")
    for text in options.run:
        name, _, run = text.partition("=")
        matches = [build for build in builds if build.name == name]
        if not matches or not run:
            parser.error(f"--run {text!r} names no compared build and run")
        matches[0].run = run
    for name, level, run in options.level_run:
        matches = [build for build in builds if build.name == name]
        if not matches:
            parser.error(f"--level-run names build {name}, which is not compared")
        matches[0].runs[level] = run

    # Every missing input is named before any is read
    try:
        missing = [path for build in builds for path in needed_files(build) if not path.exists()]
        if missing:
            raise InputError("missing inputs:\n  " + "\n  ".join(str(path) for path in missing))

        reports = {}
        timing = {}
        holds = {}
        trees = {}
        for build in builds:
            for level, run in build.runs.items():
                reports[(build.name, level)] = read_report(run / "report.json")
                for mode in MODES:
                    for corner, prefix in CORNERS:
                        path = corner_folder(run, mode, prefix) / "sta.tsv"
                        timing[(build.name, level, mode, corner)] = summarize(path)
            if build.checks is None:
                holds[build.name] = None
                trees[build.name] = None
            else:
                holds[build.name] = read_hold_logs(build.checks / "hold")
                trees[build.name] = read_clock_logs(build.checks / "flat")
        lines = render(builds, reports, timing, holds, trees)
    except (InputError, OSError) as error:
        print(f"release_compare: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    if options.output:
        pathlib.Path(options.output).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
