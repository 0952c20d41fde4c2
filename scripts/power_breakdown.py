# Power by unit and group

import argparse
import collections
import csv
import json
import math
import os
import pathlib
import re
import subprocess
import sys

GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]
COLUMNS = {"clock": "clock", "sequential": "register", "combinational": "logic", "macro": "macro", "pad": "pad"}
KINDS = ("CORE", "BLOCK", "PAD", "COVER", "ENDCAP")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ROWS = {r"u_lnk_rx\d": "ptt_lnk_rx (x4)", r"u_lnk_fifo\d": "ptt_lnk_fifo (x4)", r"u_forming_\w+": "ptt_forming (x2)"}
CLOCKS = ["core_clk rise", "core_clk fall", "bc_clk", "lnk_clk"]
HERE = pathlib.Path(__file__).resolve().parent


def fail(text):
    print(f"FAIL power_breakdown: {text}")
    sys.exit(1)


def say(text):
    print(f"power_breakdown: {text}", flush=True)


def existing(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def read_report(path):
    figures = json.loads(existing(path).read_text()).get("figures", {})
    wanted = ["power_mw"] + [f"{group}_power_mw" for group in GROUPS]
    if missing := [name for name in wanted if not isinstance(figures.get(name), (int, float))]:
        fail(f"{path} has no {', '.join(missing)}")
    return {name: figures[name] for name in wanted}


def read_instances(path):
    lines = existing(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path} does not begin with the header {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            watts = []
        if len(fields) != 6 or len(watts) != 4 or not all(map(math.isfinite, watts)) or abs(sum(watts[:3]) - watts[3]) > 1e-6 * abs(watts[3]) + 1e-18:
            fail(f"{path} line {number} does not parse: {line[:120]}")
        if fields[0] in rows:
            fail(f"{path} line {number} repeats {fields[0]}")
        rows[fields[0]] = (fields[1], watts[3])
    say(f"{len(rows)} instances in {path}")
    return rows


def liberty_of(signoff):
    # Take the Liberty of sign-off's clock session, not of its power session. The power session reads the SRAMs with
    # their clocked arcs made combinational, and the clocks would then run on through the macros' outputs.
    text = existing(signoff / "power" / "clocks.tcl").read_text()
    found = re.search(r'^set ::so::libs \[list (.*)\]$', text, re.M)
    if not found:
        fail(f"{signoff / 'power' / 'clocks.tcl'} names no Liberty")
    return re.findall(r'"([^"]+)"', found[1])


def run_helper(args):
    for path in [args.database, args.sdc, *args.liberty]:
        existing(pathlib.Path(path))
    args.work.mkdir(parents=True, exist_ok=True)
    dump, log = args.work / "units.txt", args.work / "units.log"
    environment = {"POWER_DB": str(args.database), "POWER_SDC": str(args.sdc), "POWER_DUMP": str(dump),
                   "POWER_LIBS": " ".join(str(path) for path in args.liberty)}
    say(f"tracing {args.database} with openroad, log {log}")
    command = [args.openroad, "-no_splash", "-no_init", "-threads", "4", "-exit", str(HERE / "power_units.tcl")]
    with open(log, "w") as output:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=output, stderr=subprocess.STDOUT).returncode
    for line in log.read_text().splitlines():
        if line.startswith(("FAIL", "Error")):
            print(line)
    if status or "power_units: done" not in log.read_text():
        fail(f"the openroad helper stopped (status {status}); see {log}")
    return dump


def read_dump(path):
    design = {"GROUP": [], "CLOCK": [], "CELL": {}, "PIN": []}
    for number, line in enumerate(existing(path).read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["GROUP"] and len(fields) == 3:
            design["GROUP"].append((fields[1], fields[2]))
        elif fields[:1] == ["CLOCK"] and len(fields) == 4:
            design["CLOCK"].append(tuple(fields[1:]))
        elif fields[:1] == ["CELL"] and len(fields) == 4:
            design["CELL"][fields[1]] = (fields[2], fields[3])
        elif fields[:1] == ["PIN"] and len(fields) == 5:
            design["PIN"].append(tuple(fields[1:]))
        else:
            fail(f"{path} line {number} does not parse: {line[:120]}")
    return design


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    if not name.startswith("u_core."):
        return "others"
    unit = re.sub(r"\[.*", "", name.split(".")[1])
    return next((row for pattern, row in ROWS.items() if re.fullmatch(pattern, unit)), unit)


def group_instances(design, power, clocks_log):
    group = {name: kind for kind, name in design["GROUP"]}
    for name, (master, kind) in design["CELL"].items():
        if not kind.startswith(KINDS):
            fail(f"{name} is a {master} of the unknown kind {kind}")
        if kind == "BLOCK" or kind.startswith("PAD"):
            group[name] = "macro" if kind == "BLOCK" else "pad"
    if clocks_log:
        theirs = dict((name, kind) for kind, name in re.findall(r"^GROUP (\w+) (\S+)$", existing(clocks_log).read_text(), re.M))
        ours = {name: kind for kind, name in design["GROUP"]}
        say(f"{sum(ours.get(name) != kind for name, kind in theirs.items()) + len(ours.keys() - theirs.keys())} "
            f"instances are grouped otherwise than in {clocks_log}")
    if unknown := sorted(name for name in power if name not in design["CELL"]):
        fail(f"{len(unknown)} instances of the power table are not in the database, e.g. {unknown[0]}")
    if unknown := sorted(name for name in design["CELL"] if name not in power):
        fail(f"{len(unknown)} instances of the database have no power, e.g. {unknown[0]}")
    if wrong := [name for name, (cell, _) in power.items() if design["CELL"][name][0] != cell]:
        fail(f"{wrong[0]} is a {power[wrong[0]][0]} in the power table and a {design['CELL'][wrong[0]][0]} in the database")
    return {name: group.get(name, "combinational") for name in power}


def attribute(design, group):
    # Build the net graph
    drivers, loads, inputs = collections.defaultdict(list), collections.defaultdict(list), collections.defaultdict(list)
    for name, _, direction, net in design["PIN"]:
        if direction == "OUTPUT":
            drivers[net].append(name)
        else:
            loads[net].append(name)
            inputs[name].append(net)
    fanout = collections.defaultdict(set)
    for net, names in drivers.items():
        for name in names:
            fanout[name].update(loads[net])
    registers = {name for kind, name in design["GROUP"] if kind == "sequential" and group[name] != "macro"}
    endpoints = registers | {name for name, kind in group.items() if kind == "macro"}
    pinned = {name for name, _, _, _ in design["PIN"]} - registers
    through = {name for name, kind in group.items() if kind in ("clock", "combinational") and name in pinned}

    # Reach forward to the first registers and macros
    reach = {}
    def forward(name):
        if name not in reach:
            reach[name] = frozenset()
            found = set()
            for load in fanout[name]:
                if load in endpoints:
                    found.add(load)
                elif load in through:
                    found |= forward(load)
            reach[name] = frozenset(found)
        return reach[name]

    # Fall back to the driver's reach for cells that feed no register
    def backward(name, seen):
        found = set()
        for net in inputs[name]:
            for driver in drivers[net]:
                if driver in endpoints:
                    found.add(driver)
                elif driver in through and driver not in seen:
                    seen.add(driver)
                    found |= forward(driver) or backward(driver, seen)
        return found

    # Split each cell by the units of its registers
    sys.setrecursionlimit(100000)
    shares, fallback = {}, 0
    for name in sorted(through):
        sinks = forward(name)
        if not sinks:
            sinks, fallback = backward(name, {name}), fallback + 1
        counts = collections.Counter(unit_of(sink) for sink in sinks)
        shares[name] = {unit: count / len(sinks) for unit, count in counts.items()} or {"others": 1.0}
    say(f"{len(through)} clock and logic cells traced, {fallback} of them by their driver")
    return shares, registers


def breakdown(power, group, shares, registers, design):
    # Add up the power of each unit
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (_, watts) in power.items():
        kind = group[name]
        if kind == "pad":
            split = {"pads": 1.0}
        elif kind == "macro":
            split = {unit_of(name): 1.0}
        else:
            split = shares.get(name) or {unit_of(name): 1.0}
        for unit, share in split.items():
            table[unit][COLUMNS[kind]] += watts * share * 1e3

    # Count the registers by clock and edge
    for name in registers:
        table[unit_of(name)]["registers"] += 1
    for name, clock, edge in design["CLOCK"]:
        if name in registers:
            column = f"{clock} {edge}" if clock == "core_clk" else re.sub(r"\d+$", "", clock)
            if column not in CLOCKS:
                fail(f"{name} runs on the unexpected clock {clock}")
            table[unit_of(name)][column] += 1
    for row in table.values():
        row["power"] = sum(row[column] for column in COLUMNS.values())
    return sorted(table.items(), key=lambda item: -item[1]["power"])


def check_groups(power, group, report):
    totals = {kind: sum(watts for name, (_, watts) in power.items() if group[name] == kind) * 1e3 for kind in GROUPS}
    lines, failures = [], []
    for kind in GROUPS:
        theirs = report[f"{kind}_power_mw"]
        difference = 100 * (totals[kind] - theirs) / theirs if theirs else (0.0 if not totals[kind] else math.inf)
        lines.append((kind, theirs, totals[kind], difference))
        if abs(difference) > 1:
            failures.append(f"{kind} is {totals[kind]:.4f} mW, sign-off says {theirs:.4f} mW")
    total = sum(totals.values())
    lines.append(("total", report["power_mw"], total, 100 * (total - report["power_mw"]) / report["power_mw"]))
    if abs(lines[-1][3]) > 0.1:
        failures.append(f"the groups add up to {total:.4f} mW, sign-off says {report['power_mw']:.4f} mW")
    return lines, failures


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *map(line, rows), rule]) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power of a signed-off chip by unit and by group")
    parser.add_argument("--signoff", type=pathlib.Path, default=pathlib.Path("build/signoff/ptt_chip"))
    parser.add_argument("--instances", type=pathlib.Path)
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--database", type=pathlib.Path)
    parser.add_argument("--sdc", type=pathlib.Path)
    parser.add_argument("--liberty", type=pathlib.Path, nargs="+")
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/checks/power"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--csv", type=pathlib.Path)
    parser.add_argument("--rst", type=pathlib.Path)
    args = parser.parse_args()
    args.instances = args.instances or args.signoff / "power" / "instances.tsv"
    args.report = args.report or args.signoff / "report.json"
    args.database = args.database or args.signoff / "layout" / "final.odb"
    args.sdc = args.sdc or args.signoff / "power" / "mode.sdc"
    args.liberty = args.liberty or liberty_of(args.signoff)
    for path in (args.csv, args.rst):
        if path:
            path.unlink(missing_ok=True)

    # Read the figures and the power table
    say(f"reading {args.report}")
    report = read_report(args.report)
    power = read_instances(args.instances)

    # Trace the database
    design = read_dump(run_helper(args))
    signed = args.database.resolve() == (args.signoff / "layout" / "final.odb").resolve()
    group = group_instances(design, power, args.signoff / "power" / "clocks.log" if signed else None)
    lines, failures = check_groups(power, group, report)
    shares, registers = attribute(design, group)
    units = breakdown(power, group, shares, registers, design)

    # Report the shared cells
    for kind in ("clock", "combinational"):
        shared = sum(power[name][1] for name, split in shares.items() if group[name] == kind and len(split) > 1) * 1e3
        say(f"{shared:.3f} mW of the {kind} group sits in cells that feed several units, split by their registers")

    # Print and write the tables
    group_rows = [(kind, f"{theirs:.3f}", f"{ours:.3f}", f"{difference:+.3f}") for kind, theirs, ours, difference in lines]
    group_text = rst_table(["Group", "Reported mW", "Script mW", "Difference %"], group_rows)
    header = ["Unit", "Power mW", "Share %", "Clock mW", "Register mW", "Logic mW", "Macro mW", "Pad mW", "Registers", *CLOCKS]
    total = sum(row["power"] for _, row in units)
    unit_rows = [[unit, f"{row['power']:.3f}", f"{100 * row['power'] / total:.1f}",
                  *(f"{row[column]:.3f}" for column in ["clock", "register", "logic", "macro", "pad"]),
                  *(int(row[column]) for column in ["registers", *CLOCKS])] for unit, row in units]
    unit_text = rst_table(header, unit_rows)
    print(group_text + "\n" + unit_text, end="")
    for failure in failures:
        print(f"FAIL power_breakdown: {failure}")
    if failures:
        sys.exit(1)
    if args.csv:
        with open(args.csv, "w", newline="") as output:
            csv.writer(output).writerows([header, *unit_rows])
        say(f"wrote {args.csv}")
    if args.rst:
        args.rst.write_text(group_text + "\n" + unit_text)
        say(f"wrote {args.rst}")
    say(f"PASS {total:.3f} mW in {len(units)} units, groups within 1% of sign-off")


if __name__ == "__main__":
    main()
