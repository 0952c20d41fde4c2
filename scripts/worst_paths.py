#!/usr/bin/env python3
"""Worst-path tables from the sessions of scripts/worst_paths.tcl or scripts/trial_paths.tcl."""
import argparse
import collections
import hashlib
import json
import pathlib
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SESSIONS = [("setup", "slow", "max"), ("hold", "fast", "min")]

# Sign-off's slack items and the check roles of the timer behind them
ITEMS = {
    "setup": ("max", {"setup", "latch setup"}, "0"),
    "hold": ("min", {"hold"}, "0"),
    "recovery": ("max", {"recovery"}, "0"),
    "removal": ("min", {"removal"}, "0"),
    "output_setup": ("max", {"output setup"}, "1"),
    "output_hold": ("min", {"output hold"}, "1"),
}

BUFFER_CELL = re.compile(r"^sg13g2_(buf|dlygate|dlyb)|^sg13g2_IOPad")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_slgcp_")
NUMBER = r"-?\d+\.\d+"
PIN_LINE = re.compile(rf"^\s*((?:{NUMBER}|\d+)(?:\s+{NUMBER})*)\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)$")
LABEL_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)*{NUMBER})\s+(?:([\^v])\s+)?(clock \S+ \((?:rise|fall) edge\)"
                        r"|clock network delay \((?:propagated|ideal)\)|clock source latency|input external delay"
                        r"|output external delay|clock uncertainty|inter-clock uncertainty|clock reconvergence pessimism"
                        r"|library (?:setup|hold|recovery|removal) time|data arrival time|data required time"
                        r"|max_delay|min_delay"
                        r"|slack \((?:MET|VIOLATED)\)|time borrowed from endpoint)$")
SKIPPED_LINE = re.compile(r"^(|-+|Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description)$")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_tsv(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != columns:
            fail(f"{path}:{number}: {len(fields)} fields, expected {columns}")
        rows.append(fields)
    return rows


def unit(name):
    if "/" not in name and not re.match(r"^(u_|scan_lockup|clkbuf|fanout|wire|hold|rebuffer|_)", name):
        return "port"
    instance = name.rsplit("/", 1)[0] if "/" in name else name
    parts = instance.split(".")
    if parts[0] == "u_core" and len(parts) > 1:
        return "u_core." + parts[1]
    if instance.startswith("u_pad_"):
        return "pad ring"
    if instance.startswith("scan_lockup"):
        return "scan lockup"
    return "top"


def family(name):
    name = re.sub(r"\$_[^/]*", "", name)
    name = re.sub(r"\.copy_[abc]\b", ".copy_*", name)
    name = re.sub(r"\b(u_[a-z_]{3,}?)\d+\.", r"\1*.", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def path_class(start, end, role, end_cell):
    start_family = family(start.rsplit("/", 1)[0] if "/" in start else start).replace("u_core.", "")
    end_pin = end.rsplit("/", 1)[-1] if "/" in end else ""
    end_family = family(end.rsplit("/", 1)[0] if "/" in end else end).replace("u_core.", "")
    if end_pin == "GATE" and CLOCK_GATE_CELL.match(end_cell):
        return "clock gate enables"
    if unit(start) == "scan lockup":
        return "scan lockup latch to the next register"
    if end_pin in ("SCD", "SCE"):
        return "scan input port to the first register" if unit(start) == "port" else "scan hop to the next register"
    if role in ("recovery", "removal"):
        return f"{start_family} to {unit(end).replace('u_core.', '')} {end_pin}"
    if ".u_macro" in end_family:
        kind = {"A_ADDR": "address", "A_DIN": "data"}.get(re.sub(r"\[\d+\]", "", end_pin), "control")
        if re.search(r"\.u_sram\.macro_|\.launch_", start_family):
            return f"{unit(start).replace('u_core.', '')} falling-edge registers to macro {kind} pins"
        return f"{start_family} to macro {kind} pins"
    return f"{start_family} to {end_family}"


def parse_block(text, where):
    """One path of report_checks -format full with input pins, nets, fanout, cap and slew."""
    lines = text.splitlines()
    path = {"start_name": None, "end_name": None, "labels": collections.defaultdict(list), "pins": []}
    section = "launch"
    in_header = True
    for number, line in enumerate(lines, 1):
        here = f"{where}, line {number}"
        # Read the header up to the path type
        if in_header:
            match = re.match(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$", line)
            if match:
                path["start_name" if match[1] == "Startpoint" else "end_name"] = match[2]
            elif re.match(r"^Path Group: (\S.*)$", line):
                path["group"] = line.split(": ")[1]
            elif re.match(r"^Path Type: (max|min)$", line):
                path["type"] = line.split(": ")[1]
                in_header = False
            elif line != "" and not re.match(r"^\s+\(.*\)$", line):
                fail(f"{here}: unexpected header line {line!r}")
            continue
        if SKIPPED_LINE.match(line):
            continue

        # Accept the latch's time borrowing summary after the slack
        if section == "done" and line == "Time Borrowing Information":
            section = "borrowing"
            continue
        if section == "borrowing":
            if not re.match(rf"^\S.*\s{NUMBER}$", line):
                fail(f"{here}: cannot parse {line!r} in the time borrowing part")
            continue

        # Read the labelled times, which also end each part of the path
        match = LABEL_LINE.match(line)
        if match:
            numbers = [float(value) for value in match[1].split()]
            label = match[3]
            path["labels"][label].append((section, numbers))
            if label == "data arrival time" and section == "data":
                path["arrival"] = numbers[-1]
                section = "capture"
            elif label == "data required time" and section == "capture":
                path["required"] = numbers[-1]
                section = "summary"
            elif label.startswith("slack"):
                path["slack"] = numbers[-1]
                section = "done"
            continue

        # Read the pins: a driver line has fanout and load, a load line neither
        match = PIN_LINE.match(line)
        if match:
            numbers = [float(value) for value in match[1].split()]
            if section == "launch":
                section = "data"
            if section == "data":
                if len(numbers) == 5:
                    kind = "driver"
                    fanout, cap, slew, delay, time = numbers
                elif len(numbers) == 3:
                    kind = "load"
                    fanout, cap = None, None
                    slew, delay, time = numbers
                else:
                    fail(f"{here}: {len(numbers)} numbers on a data path pin line {line!r}")
                path["pins"].append({"kind": kind, "name": match[3], "cell": match[4], "edge": match[2],
                                     "fanout": fanout, "cap": cap, "slew": slew, "delay": delay, "time": time})
            elif section != "capture":
                fail(f"{here}: pin line after the required time {line!r}")
            continue
        match = NET_LINE.match(line)
        if match and section == "data":
            path["pins"][-1]["net"] = match[1]
            continue
        fail(f"{here}: cannot parse {line!r}")
    for key in ("start_name", "end_name", "group", "type", "arrival", "required", "slack"):
        if path.get(key) is None:
            fail(f"{where}: no {key.replace('_', ' ')} in the path")
    if section not in ("done", "borrowing") or not path["pins"]:
        fail(f"{where}: the path report is incomplete")
    return path


def clock_of(path, section):
    for label, values in path["labels"].items():
        match = re.match(r"^clock (\S+) \((rise|fall) edge\)$", label)
        if not match:
            continue
        for where, numbers in values:
            if where == section:
                name, edge = match[1], match[2]
                if name.endswith("'"):
                    name, edge = name[:-1], {"rise": "fall", "fall": "rise"}[edge]
                return name, edge, numbers[-1]
    return None


def label_value(path, label, section, default=None):
    for where, numbers in path["labels"].get(label, []):
        if where == section:
            return numbers[0] if len(numbers) > 1 else numbers[-1]
    if default is None:
        fail(f"path to {path['end_name']}: no '{label}' in its {section} part")
    return default


def measure(path, lengths, where):
    """Depth, cell and wire delay, skew and the worst net of one parsed path."""
    pins = path["pins"]
    launch = clock_of(path, "launch")
    capture = clock_of(path, "capture")

    # Take a set_max_delay or set_min_delay path's limit as its capture edge
    # Such a path ignores the clock latency, so the report shows neither clock.
    limit = [label for label in ("max_delay", "min_delay") if label in path["labels"]]
    if launch is None and capture is None and limit:
        launch = ("path delay", "-", 0.0)
        capture = ("path delay", "-", label_value(path, limit[0], "capture"))
    if launch is None or capture is None:
        fail(f"{where}: no launch or capture clock edge")
    launch_latency = label_value(path, "clock network delay (propagated)", "launch",
                                 label_value(path, "clock network delay (ideal)", "launch", 0.0))
    capture_latency = label_value(path, "clock network delay (propagated)", "capture",
                                  label_value(path, "clock network delay (ideal)", "capture", 0.0))
    crpr = label_value(path, "clock reconvergence pessimism", "capture", 0.0)

    # Split the data path at the launch pin: the register's clock pin or the input port
    first = pins[0]
    if first["kind"] == "load":
        data = pins[1:]
        begin = first["time"]
    else:
        data = pins
        begin = first["time"] - first["delay"]
    cells = sum(pin["delay"] for pin in data if pin["kind"] == "driver")
    wires = sum(pin["delay"] for pin in data if pin["kind"] == "load")
    total = path["arrival"] - begin
    if abs(cells + wires - total) > 0.0002 * (len(data) + 1):
        fail(f"{where}: cell {cells:.4f} and wire {wires:.4f} ns do not add up to the data path {total:.4f} ns")

    # Count the stages after the launch register's output or the input port
    drivers = [pin for pin in data if pin["kind"] == "driver"]
    launch_cell = drivers[0]["cell"] if drivers else None
    stages = drivers[1:]
    buffers = [pin for pin in stages if BUFFER_CELL.match(pin["cell"])]
    fanouts = [int(pin["fanout"]) for pin in drivers if pin["fanout"] is not None]

    # Find the longest routed net, leaving out the bond pad net of an input port
    worst_net, worst_length = None, 0.0
    for pin in drivers:
        if pin["cell"] == "in":
            continue
        net = pin.get("net")
        if net is None:
            fail(f"{where}: no net named after {pin['name']}")
        if net not in lengths:
            fail(f"{where}: no routed length for net {net}")
        if lengths[net] >= worst_length:
            worst_net, worst_length = net, lengths[net]
    worst_wire = max((pin["delay"] for pin in data if pin["kind"] == "load"), default=0.0)
    return {
        "launch_clock": launch[0], "launch_edge": launch[1], "launch_time": launch[2],
        "capture_clock": capture[0], "capture_edge": capture[1], "capture_time": capture[2],
        "launch_latency": launch_latency, "capture_latency": capture_latency,
        "skew": capture_latency - launch_latency, "crpr": crpr,
        "uncertainty": label_value(path, "clock uncertainty", "capture", 0.0),
        "external": label_value(path, "input external delay", "launch", 0.0)
        + label_value(path, "output external delay", "capture", 0.0),
        "check_time": next((label_value(path, label, "capture") for label in path["labels"]
                            if label.startswith("library ")), 0.0),
        "data_delay": total, "cell_delay": cells, "wire_delay": wires,
        "cell_share": cells / total if total else 0.0, "wire_share": wires / total if total else 0.0,
        "stages": len(stages), "logic": len(stages) - len(buffers), "buffers": len(buffers),
        "launch_cell": launch_cell, "clock_to_output": drivers[0]["delay"] if drivers else 0.0,
        "max_fanout": max(fanouts, default=0), "worst_wire_delay": worst_wire,
        "longest_net": worst_net, "longest_net_um": worst_length,
        "end_slew": data[-1]["slew"] if data else 0.0,
    }


def read_report(rpt):
    if not rpt.is_file():
        fail(f"{rpt} is missing")
    blocks = re.split(r"(?m)^(?=Startpoint: )", rpt.read_text())
    if blocks and blocks[0].strip() == "":
        blocks = blocks[1:]
    if not blocks or not blocks[0].startswith("Startpoint: "):
        fail(f"{rpt}: no path reports")
    return [parse_block(block, f"{rpt} path {index}") for index, block in enumerate(blocks, 1)]


def find_path(parsed, rpt, side, slack, start, end, lengths):
    start_instance = start.rsplit("/", 1)[0] if "/" in start else start
    candidates = [path for path in parsed if path["pins"][-1]["name"] == end and path["start_name"] == start_instance
                  and abs(path["slack"] - slack) < 0.00006 and path["type"] == side]
    if not candidates:
        fail(f"{rpt}: no {side} path report from {start} to {end} with {slack:.4f} ns")
    path = candidates[0]
    figures = measure(path, lengths, f"{rpt} {start} to {end}")
    figures.update({"slack": slack, "start": start, "end": end, "start_unit": unit(start), "end_unit": unit(end),
                    "group": path["group"], "end_cell": path["pins"][-1]["cell"]})
    return figures


def read_trial(folder, mode, corner, database):
    """Check that a trial session read the given database at its mode and corner."""
    fields = dict(read_tsv(folder / "trial.tsv", 2))
    if "database" in fields:
        fields["database"] = str(pathlib.Path(fields["database"]).resolve())
    expected = {"database": str(database.resolve()), "mode": mode, "corner": CORNERS[corner], "parasitics": "placement"}
    for key, value in expected.items():
        if fields.get(key) != value:
            fail(f"{folder / 'trial.tsv'}: {key} {fields.get(key)!r}, expected {value!r}")


def read_session(folder, mode, corner, check, side, report):
    # Read the session's tables and path reports
    where = folder.name
    paths_tsv = read_tsv(folder / "paths.tsv", 5)
    roles = read_tsv(folder / "roles.tsv", 6)
    nets = read_tsv(folder / "nets.tsv", 3)
    lengths = {}
    for name, length, _ in nets:
        try:
            lengths[name] = float(length)
        except ValueError:
            fail(f"{folder / 'nets.tsv'}: length {length!r} of {name} does not parse")
    rpt = folder / "paths.rpt"
    parsed = read_report(rpt)

    # Compare the worst path of each check role with the sign-off items
    worst = {}
    for which, role, port, slack, end, start in roles:
        worst[(which, role, port)] = (float(slack), end, start)
    items = {item["name"]: item for item in report["checks"]["slack"]["items"]} if report else {}
    compared = []
    for kind, (which, role_names, port) in ITEMS.items():
        if report is None:
            found = [worst[(which, role, port)] for role in role_names if (which, role, port) in worst]
            if found:
                compared.append(f"{kind} {min(found)[0]:.4f}")
            elif kind in ("setup", "hold"):
                fail(f"{where}: no {kind} path")
            continue
        name = f"{kind}/{mode}/{CORNERS[corner]}"
        if name not in items:
            if kind in ("setup", "hold"):
                fail(f"report.json has no slack item {name}")
            continue
        match = re.match(r"^(-?[\d.]+) ns .*?, (\S+) to (\S+)$", items[name]["text"])
        if not match:
            fail(f"report.json item {name}: cannot read {items[name]['text']!r}")
        expected, start, end = float(match[1]), match[2], match[3]
        found = [worst[(which, role, port)] for role in role_names if (which, role, port) in worst]
        if not found:
            fail(f"{where}: no {kind} path, sign-off has {name} at {expected} ns")
        slack, my_end, my_start = min(found)
        if abs(slack - expected) >= 0.0005 or my_end != end or my_start != start:
            fail(f"{where}: {kind} {slack:.4f} ns {my_start} to {my_end}, sign-off {expected} ns {start} to {end}")
        compared.append(f"{kind} {slack:.4f}")
    if report is None:
        print(f"worst_paths: {where}: worst by check: {', '.join(compared)}")
    else:
        print(f"worst_paths: {where}: sign-off items agree: {', '.join(compared)}")

    # Match each ranked endpoint with its path report
    paths = []
    for rank, slack, role, start, end in paths_tsv:
        figures = find_path(parsed, rpt, side, float(slack), start, end, lengths)
        figures.update({"rank": int(rank), "role": role, "class": path_class(start, end, role, figures["end_cell"])})
        paths.append(figures)
    if len(paths) == 0:
        fail(f"{where}: no paths")
    print(f"worst_paths: {where}: {len(paths)} {check} paths parsed, worst {paths[0]['slack']:.4f} ns")

    # Match each focus group's worst endpoint with its path report
    focus = []
    focus_rows = read_tsv(folder / "focus.tsv", 7)
    if focus_rows:
        focus_rpt = folder / "focus.rpt"
        focus_parsed = read_report(focus_rpt)
        for name, pattern, count, slack, role, start, end in focus_rows:
            figures = find_path(focus_parsed, focus_rpt, side, float(slack), start, end, lengths)
            figures.update({"name": name, "pattern": pattern, "endpoints": int(count), "role": role})
            focus.append(figures)
    return paths, focus


def read_macros(folder, side):
    rows = []
    for which, slack, role, pin, start in read_tsv(folder / "macro_pins.tsv", 5):
        if which == side:
            rows.append({"slack": float(slack), "role": role, "pin": pin, "start": start})
    if not rows:
        fail(f"{folder / 'macro_pins.tsv'}: no {side} macro pin endpoints")
    return rows


def pin_group(pin):
    name = pin.rsplit("/", 1)[1]
    return re.sub(r"\[\d+\]$", "", name)


def wrapper(name):
    match = re.match(r"^(u_core\.[^/]*?)\.(u_macro|[^.]*\$_)", name)
    return match[1] if match else None


def macro_tables(work, mode, lengths):
    setup = read_macros(work / f"{mode}_slow", "max")
    hold = read_macros(work / f"{mode}_fast", "min")
    drivers = read_tsv(work / f"{mode}_slow" / "macro_drivers.tsv", 7)
    table = collections.OrderedDict()
    for side, rows in (("setup", setup), ("hold", hold)):
        for row in rows:
            macro = row["pin"].rsplit("/", 1)[0]
            key = (macro, pin_group(row["pin"]))
            entry = table.setdefault(key, {"pins": set(), "setup": None, "hold": None, "foreign": set(), "own": set()})
            entry["pins"].add(row["pin"])
            if entry[side] is None or row["slack"] < entry[side][0]:
                entry[side] = (row["slack"], row["start"])
            start_wrapper = wrapper(row["start"])
            (entry["own"] if start_wrapper == wrapper(row["pin"]) else entry["foreign"]).add(row["start"])
    trees = []
    for register, fanout, buffers, loads, macros, nets, macro_loads in drivers:
        length = 0.0
        for net in nets.split():
            if net not in lengths:
                fail(f"macro_drivers.tsv: no routed length for net {net}")
            length += lengths[net]
        first = nets.split()[0]
        trees.append({"register": register, "fanout": int(fanout), "buffers": int(buffers), "loads": int(loads),
                      "macros": int(macros), "tree_um": length, "q_net_um": lengths[first],
                      "macro_pins": macro_loads.split()})
    return table, trees, setup, hold


def format_table(header, rows):
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule]) + "\n"


PATH_COLUMNS = ["Clocks", "Stages (logic)", "Cell / wire (ns)", "Skew / CRPR (ns)", "Fanout", "Longest net (um)"]


def path_cells(path):
    launch = f"{path['launch_clock']} {path['launch_edge']}"
    capture = path["capture_edge"] if path["capture_clock"] == path["launch_clock"] else \
        f"{path['capture_clock']} {path['capture_edge']}"
    return [f"{launch} / {capture}", f"{path['stages']} ({path['logic']})",
            f"{path['cell_delay']:.2f} / {path['wire_delay']:.2f}", f"{path['skew']:+.3f} / {path['crpr']:+.3f}",
            f"{path['max_fanout']}", f"{path['longest_net_um']:.0f}"]


def short(name):
    return name.replace("u_core.", "").replace("$_", "$").split("$")[0] + ("/" + name.rsplit("/", 1)[1]
                                                                         if "/" in name and "$" in name else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-out", default="build/signoff/ptt_chip")
    parser.add_argument("--work", default="build/h_paths")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--tables", help="RST tables for the run record (default WORK/worst_paths_tables.rst)")
    parser.add_argument("--trial", metavar="ODB", help="tabulate scripts/trial_paths.tcl sessions on this database")
    args = parser.parse_args()
    signoff = pathlib.Path(args.signoff_out)
    work = pathlib.Path(args.work)

    # Take a trial database as it is, with its net lengths from placement
    if args.trial:
        trial = pathlib.Path(args.trial)
        if not trial.is_file():
            fail(f"{trial} is missing")
        digest = hashlib.sha256(trial.read_bytes()).hexdigest()
        print(f"worst_paths: {trial}: sha256 {digest}")
        print("worst_paths: trial database, no sign-off figures to compare")
        report = None
        results = {"trial": str(trial), "sha256": digest, "parasitics": "placement", "modes": {}}
        text = [f"Trial database {trial} (sha256 {digest}), parasitics estimated from placement; "
                "net lengths are the half perimeter of the placed pins.\n"]
        tabulate(args, work, report, results, text, trial)
        return

    # Check that the database is the one sign-off recorded
    report_path = signoff / "report.json"
    database = signoff / "layout" / "final.odb"
    for path in (report_path, database):
        if not path.is_file():
            fail(f"{path} is missing")
    report = json.loads(report_path.read_text())
    digest = hashlib.sha256(database.read_bytes()).hexdigest()
    recorded = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".odb")}
    if digest not in recorded.values():
        fail(f"{database} (sha256 {digest[:12]}) is none of the databases in report.json inputs")
    source = next(name for name, value in recorded.items() if value == digest)
    print(f"worst_paths: {signoff}: {source}, sha256 {digest}, verdict {report.get('verdict')}")

    results = {"signoff_out": str(signoff), "database": source, "sha256": digest, "modes": {}}
    text = [f"Sign-off folder {signoff}, database {source} (sha256 {digest}).\n"]
    tabulate(args, work, report, results, text, None)


def tabulate(args, work, report, results, text, trial):
    lengths = {}
    for mode in args.modes:
        results["modes"][mode] = {}
        for check, corner, side in SESSIONS:
            folder = work / f"{mode}_{corner}"
            if trial:
                read_trial(folder, mode, corner, trial)
            paths, focus = read_session(folder, mode, corner, check, side, report)
            for name, length, _ in read_tsv(folder / "nets.tsv", 3):
                lengths[name] = float(length)
            results["modes"][mode][check] = paths
            results["modes"][mode][check + "_focus"] = focus

            # Tabulate the paths, their classes and the focus groups
            text.append(f"\n{mode}, {check} at {CORNERS[corner]}\n\n")
            text.append(format_table(["#", "Slack (ns)", "Check", "Start", "End"] + PATH_COLUMNS,
                                     [[path["rank"], f"{path['slack']:.3f}", path["role"], short(path["start"]),
                                       short(path["end"])] + path_cells(path) for path in paths]))
            classes = collections.OrderedDict()
            for path in paths:
                classes.setdefault(path["class"], []).append(path)
            class_rows = []
            for name, members in classes.items():
                worst = members[0]
                units = f"{worst['start_unit']} to {worst['end_unit']}".replace("u_core.", "")
                class_rows.append([name, units, len(members), f"{worst['slack']:.3f}",
                                   f"{min(p['stages'] for p in members)}-{max(p['stages'] for p in members)}"
                                   f" ({min(p['logic'] for p in members)}-{max(p['logic'] for p in members)})",
                                   f"{worst['data_delay']:.2f}", f"{100 * worst['wire_share']:.0f}%",
                                   f"{worst['clock_to_output']:.2f}", f"{worst['skew']:+.3f}", f"{worst['crpr']:.3f}",
                                   f"{worst['check_time']:.3f}", f"{worst['longest_net_um']:.0f}"])
            text.append(f"\nClasses, {mode} {check}\n\n")
            text.append(format_table(["Class", "Units of the worst", "Paths", "Worst (ns)", "Stages (logic)", "Data path (ns)",
                                      "Wire share", "Clock to Q (ns)", "Skew (ns)", "CRPR (ns)", "Check time (ns)",
                                      "Longest net (um)"], class_rows))
            if focus:
                text.append(f"\nFocus groups, {mode} {check}\n\n")
                text.append(format_table(["Group", "Endpoints", "Slack (ns)", "Start", "End"] + PATH_COLUMNS,
                                         [[path["name"], path["endpoints"], f"{path['slack']:.3f}", short(path["start"]),
                                           short(path["end"])] + path_cells(path) for path in focus]))

        # Macro input slack and the launch registers' trees
        table, trees, setup_rows, hold_rows = macro_tables(work, mode, lengths)
        macro_rows = []
        for (macro, group), entry in table.items():
            setup = entry["setup"]
            hold = entry["hold"]
            macro_rows.append([macro.replace("u_core.", "").replace(".u_macro", ""), group, len(entry["pins"]),
                               f"{setup[0]:.3f}" if setup else "-", f"{hold[0]:.3f}" if hold else "-",
                               f"{len(entry['own'])} / {len(entry['foreign'])}"])
        results["modes"][mode]["macro_pins"] = [
            {"macro": macro, "group": group, "pins": len(entry["pins"]), "setup": entry["setup"],
             "hold": entry["hold"], "own": sorted(entry["own"]), "foreign": sorted(entry["foreign"])}
            for (macro, group), entry in table.items()]
        results["modes"][mode]["macro_drivers"] = trees
        text.append(f"\nMacro inputs, {mode}: worst setup at the slow and hold at the fast corner\n\n")
        text.append(format_table(["Macro", "Pins", "Count", "Setup (ns)", "Hold (ns)",
                                  "Launch registers own / other wrapper"], macro_rows))
        shared = [tree for tree in trees if tree["macros"] > 1]
        single = [tree for tree in trees if tree["macros"] == 1]
        tree_rows = []
        for label, members in (("shared", shared), ("single", single)):
            for prefix in sorted({wrapper(tree["register"]) or "other" for tree in members}):
                group = [tree for tree in members if (wrapper(tree["register"]) or "other") == prefix]
                tree_rows.append([label, prefix.replace("u_core.", ""), len(group),
                                  f"{min(t['macros'] for t in group)}-{max(t['macros'] for t in group)}",
                                  f"{min(t['fanout'] for t in group)}-{max(t['fanout'] for t in group)}",
                                  f"{min(t['buffers'] for t in group)}-{max(t['buffers'] for t in group)}",
                                  f"{min(t['q_net_um'] for t in group):.0f}-{max(t['q_net_um'] for t in group):.0f}",
                                  f"{min(t['tree_um'] for t in group):.0f}-{max(t['tree_um'] for t in group):.0f}"])
        text.append(f"\nMacro launch registers, {mode}\n\n")
        text.append(format_table(["Drives", "Wrapper", "Registers", "Macros", "Q fanout", "Buffers",
                                  "Q net (um)", "Tree wire (um)"], tree_rows))

        # List each register that drives more than one macro, with the slack of its macro pins
        shared_rows = []
        for tree in shared:
            prefix = tree["register"] + "/"
            setups = [row["slack"] for row in setup_rows if row["start"].startswith(prefix)]
            holds = [row["slack"] for row in hold_rows if row["start"].startswith(prefix)]
            if not setups or not holds:
                fail(f"{tree['register']} drives macro pins with no setup or no hold path")
            tree["setup"], tree["hold"] = min(setups), min(holds)
            shared_rows.append([short(tree["register"]), tree["macros"], tree["fanout"], tree["buffers"],
                                f"{tree['q_net_um']:.0f}", f"{tree['tree_um']:.0f}", f"{min(setups):.3f}",
                                f"{min(holds):.3f}"])
        shared_rows.sort(key=lambda row: float(row[6]))
        text.append(f"\nRegisters shared by macros, {mode}\n\n")
        text.append(format_table(["Register", "Macros", "Q fanout", "Buffers", "Q net (um)", "Tree wire (um)",
                                  "Worst setup (ns)", "Worst hold (ns)"], shared_rows))

    tables = pathlib.Path(args.tables) if args.tables else work / "worst_paths_tables.rst"
    tables.write_text("".join(text))
    (work / "worst_paths.json").write_text(json.dumps(results, indent=1, default=list))
    print(f"worst_paths: tables written to {tables}")
    print("worst_paths: PASS")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"FAIL worst_paths: {error}")
        sys.exit(1)
