#!/usr/bin/env python3
# Read-back of the hand-off views

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
# Sign-off's slack is matched to within this, in ns
TOLERANCE = 0.01
TIME_LIMIT = {"lef": 600, "timing": 1800, "model": 300}

failures = []
lines = []


def log(message):
    print(f"views_check: {message}", flush=True)


def result(ok, view, message):
    text = f"{'PASS' if ok else 'FAIL'} {view}: {message}"
    print(text, flush=True)
    lines.append(text)
    if not ok:
        failures.append(text)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Run one tool session into its log and return the log, or None when the session failed
def run(name, command, environment, work, limit):
    log_path = work / f"{name}.log"
    start = time.time()
    try:
        with open(log_path, "w") as output:
            process = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                     env={**os.environ, **environment}, timeout=limit)
    except FileNotFoundError:
        result(False, name, f"{command[0]} is not installed")
        return None
    except subprocess.TimeoutExpired:
        result(False, name, f"no result after {limit} s, see {log_path}")
        return None
    text = log_path.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"(\[ERROR|Error)", line)]
    if process.returncode != 0 or errors or not re.search(r": done$", text, re.M):
        detail = errors[0] if errors else f"exit status {process.returncode}"
        result(False, name, f"the session failed ({detail}), see {log_path}")
        return None
    log(f"{name} read back in {time.time() - start:.0f} s")
    return text


def figure(pattern, text, view, what):
    match = re.search(pattern, text, re.M)
    if not match:
        result(False, view, f"no {what} in the log")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--source-db", required=True, type=Path)
    parser.add_argument("--source-gds", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path, help="sign-off's report.json")
    parser.add_argument("--pinout", required=True, type=Path, help="the committed pinout table")
    parser.add_argument("--sram-names", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    views = arguments.views
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    environment = {"VIEWS_DIR": str(views), "CHECK_DIR": str(work), "SRAM_NAMES": arguments.sram_names,
                   "PINOUT": str(views / "pinout.csv")}
    log(f"reading the views in {views}")

    # Check that every view is there
    names = ["ptt_chip.gds", "ptt_chip.lef", "ptt_chip.v", "ptt_chip_pg.v", "pinout.csv"]
    names += [f"ptt_chip_{corner}.spef" for corner in CORNERS]
    names += [f"ptt_chip_{mode}.sdc" for mode in MODES]
    names += [f"ptt_chip_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    sizes = {}
    for name in names:
        path = views / name
        if path.is_file() and path.stat().st_size > 0:
            sizes[name] = path.stat().st_size
        else:
            result(False, "files", f"{path} is missing or empty")
    for path in (arguments.source_db, arguments.source_gds, arguments.report, arguments.pinout):
        if not path.is_file():
            result(False, "files", f"{path} is missing")
    if failures:
        return finish(work, sizes, {}, {}, {})
    result(True, "files", f"{len(names)} views present")

    # Sign-off's report must be of this very database and GDS
    report = json.loads(arguments.report.read_text())
    checked = set(report.get("inputs", {}).values())
    source_db = sha256(arguments.source_db)
    source_gds = sha256(arguments.source_gds)
    result(source_db in checked and source_gds in checked, "signoff",
           f"{arguments.report} is of {arguments.source_db.name} {source_db[:12]} and "
           f"{arguments.source_gds.name} {source_gds[:12]}, verdict {report.get('verdict')}")

    # Read the GDS in KLayout
    gds = views / "ptt_chip.gds"
    copy = sha256(gds)
    result(copy == source_gds, "gds", f"sha256 {copy} {'equals' if copy == source_gds else 'differs from'} "
           f"{arguments.source_gds}")
    try:
        import klayout.db as db
        layout = db.Layout()
        layout.read(str(gds))
        tops = [cell.name for cell in layout.top_cells()]
        box = layout.top_cell().dbbox() if len(tops) == 1 else None
        result(tops == ["ptt_chip"], "gds", f"top cells {', '.join(tops)}, {layout.cells()} cells, "
               f"{len(layout.layer_indexes())} layers"
               + (f", bounding box {box.width():.3f} x {box.height():.3f} um" if box else ""))
        gds_box = (box.width(), box.height()) if box else None
    except Exception as error:
        result(False, "gds", f"KLayout cannot read {gds}: {error}")
        gds_box = None

    # Compare the committed pinout with the database's
    committed = arguments.pinout.read_text().splitlines()
    built = (views / "pinout.csv").read_text().splitlines()
    generated = bool(committed) and committed[0].startswith("# Generated by scripts/views/pinout.tcl")
    result(generated, "pinout", f"{arguments.pinout} {'names' if generated else 'does not name'} its generator")
    result(committed[1:] == built[1:], "pinout", f"{arguments.pinout}: {len(committed) - 2} pads, "
           f"{'the same as' if committed[1:] == built[1:] else 'different from'} the database's (make pinout)")

    # Read the LEF with the kit's technology LEF
    lef = {}
    text = run("lef", [arguments.openroad, "-no_init", "-no_splash", "-exit", str(SCRIPTS / "check_lef.tcl")],
               environment, work, TIME_LIMIT["lef"])
    if text is not None:
        size = figure(r"^check_lef: macro ptt_chip (\S+) x (\S+) um, class (\S+), (\d+) pins, (\d+) supply pins, "
                      r"(\d+) pin shapes", text, "lef", "macro size")
        pads = figure(r"^check_lef: (\d+) of (\d+) bond pads", text, "lef", "bond pad count")
        covered = figure(r"^check_lef: (\d+) TopMetal2 obstructions over a bond pad opening", text, "lef",
                         "obstruction count")
        supplies = dict(re.findall(r"^check_lef: supply (\S+) \S+ (\d+) shapes", text, re.M))
        if size and pads:
            width, height, kind, pins, supply_pins, shapes = size.groups()
            lef = {"width": float(width), "height": float(height), "pins": int(pins), "shapes": int(shapes),
                   "supplies": supplies, "pads": pads.groups()}
            signals = {row.split(",")[0] for row in built[2:]}
            result(kind == "BLOCK" and int(pins) == len(signals), "lef",
                   f"{width} x {height} um {kind}, {pins} pins for the {len(signals)} signals and supplies of the pinout")
            if gds_box:
                result(abs(float(width) - gds_box[0]) < 0.001 and abs(float(height) - gds_box[1]) < 0.001, "lef",
                       f"size equals the GDS bounding box {gds_box[0]:.3f} x {gds_box[1]:.3f} um")
            expected = {"VDD": 5, "VSS": 5, "IOVDD": 3, "IOVSS": 3}
            counted = {name: sum(1 for row in built[2:] if row.split(",")[0] == name) for name in expected}
            found = {name: int(supplies.get(name, 0)) for name in expected}
            result(found == counted, "lef", "supply pins " + ", ".join(f"{name} {found[name]} of {counted[name]}"
                                                                      for name in expected))
            result(pads.group(1) == pads.group(2), "lef", f"{pads.group(1)} of {pads.group(2)} bond pads carry "
                   f"a TopMetal2 pin of their signal at their centre")
            if covered:
                result(covered.group(1) == "0", "lef", f"{covered.group(1)} TopMetal2 obstructions over a bond pad opening")

    # Check each corner's SPEF header against the capacitance of flow/rc_corners.tcl
    rc_corners = SCRIPTS.parent.parent / "flow/rc_corners.tcl"
    corners = re.search(r"set ::rc_corner_cap \{([^}]*)\}", rc_corners.read_text()) if rc_corners.is_file() else None
    words = corners.group(1).split() if corners else []
    capacitance = dict(zip(words[::2], map(float, words[1::2])))
    result(set(capacitance) == set(CORNERS), "spef", "capacitance per corner in flow/rc_corners.tcl: "
           + (", ".join(f"{corner} {scale}" for corner, scale in capacitance.items()) or "none"))
    for corner, scale in capacitance.items():
        header = {}
        with open(views / f"ptt_chip_{corner}.spef", errors="replace") as file:
            for line in file:
                match = re.match(r"^\*(DESIGN|C_UNIT)\s+(.*)$", line)
                if match:
                    header[match.group(1)] = match.group(2).strip()
                if line.startswith("*NAME_MAP") or len(header) == 2:
                    break
        design = header.get("DESIGN", "").strip('"')
        unit = header.get("C_UNIT", "").split()
        ok = design == "ptt_chip" and len(unit) == 2 and abs(float(unit[0]) - scale) < 1e-9 and unit[1] == "PF"
        result(ok, f"spef {corner}", f"design '{design}', *C_UNIT {' '.join(unit)} (expected {scale} PF)")

    # Time the netlist with each mode's constraints and each corner's SPEF, one corner per session
    def timing_session(case):
        mode, corner = case
        text = run(f"timing_{mode}_{corner}",
                   [arguments.sta, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                    str(SCRIPTS / "check_timing.tcl")],
                   {**environment, "MODE": mode, "CORNER": corner}, work, TIME_LIMIT["timing"])
        return case, text

    slacks = {}
    instances = None
    cases = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=3) as pool:
        sessions = list(pool.map(timing_session, cases))
    figures = report.get("figures", {})
    for (mode, corner), text in sessions:
        view = f"timing {mode} {corner}"
        if text is None:
            continue
        unknown = {name.split(":")[0] for name in
                   re.findall(r"^Warning \d+: .*\.spef line \d+, (?:instance|net) (\S+) not found", text, re.M)}
        strangers = sorted(name for name in unknown if not re.match(r"ANTENNA_\d+$", name))
        result(not strangers, f"spef {corner}", f"{mode}: {len(unknown)} SPEF names not in the netlist, "
               + (f"{len(strangers)} of them not antenna diodes: {', '.join(strangers[:3])}" if strangers
                  else "all antenna diodes, which the netlist leaves out"))
        size = figure(r"^check_timing: (\d+) instances, (\d+) ports", text, view, "instance count")
        if size:
            instances = int(size.group(1))
        found = {}
        for check in ("setup", "hold"):
            match = figure(rf"^check_timing: {mode} {corner} {check} slack (\S+) ns", text, view, f"{check} slack")
            name = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            signoff = figures.get(name)
            if isinstance(signoff, dict):
                signoff = signoff.get("value")
            if signoff is None:
                result(False, view, f"sign-off's report has no figure {name}")
            if not match or signoff is None:
                continue
            value = float(match.group(1))
            found[check] = (value, float(signoff))
            result(abs(value - float(signoff)) <= TOLERANCE, view,
                   f"{check} {value:+.4f} ns, sign-off {float(signoff):+.4f} ns, "
                   f"{(value - float(signoff)) * 1000:+.1f} ps (limit {TOLERANCE * 1000:.0f} ps)")
        slacks[(mode, corner)] = found

    # Link the netlist with supply ports
    text = run("netlist", [arguments.sta, "-no_init", "-no_splash", "-exit", str(SCRIPTS / "check_netlist.tcl")],
               environment, work, TIME_LIMIT["model"])
    if text is not None:
        size = figure(r"^check_netlist: (\d+) instances, (\d+) ports, supply ports (.*)$", text, "netlist", "instance count")
        ports = set(re.findall(r"^Warning 201: .* port (\S+) not found", text, re.M))
        if size:
            result(int(size.group(1)) == instances and size.group(3) == "IOVDD, IOVSS, VDD, VSS" and all(re.match(r"(VDD|VSS)(ARRAY)?!?$", port) for port in ports),
                   "netlist", f"ptt_chip_pg.v links with {size.group(1)} instances (ptt_chip.v {instances}), "
                   f"{size.group(2)} ports, supply ports {size.group(3)}; cell pins the Liberty lacks: "
                   f"{', '.join(sorted(ports)) or 'none'}")

    # Load each timing model and time its ports
    models = {}
    for mode in MODES:
        for corner in CORNERS:
            view = f"lib {mode} {corner}"
            text = run(f"model_{mode}_{corner}", [arguments.sta, "-no_init", "-no_splash", "-exit",
                                                   str(SCRIPTS / "check_model.tcl")],
                       {**environment, "MODE": mode, "CORNER": corner}, work, TIME_LIMIT["model"])
            if text is None:
                continue
            outputs = re.findall(rf"^check_model: {mode} {corner} output (\S+) (\S+) (rise|fall) clock_to_output "
                                 r"max (\S+) min (\S+) ns", text, re.M)
            inputs = re.findall(rf"^check_model: {mode} {corner} input (\S+) (\S+) setup (\S+) hold (\S+) ns",
                                text, re.M)
            if not outputs or not inputs:
                result(False, view, "no port timing in the log")
                continue
            models[(mode, corner)] = {"outputs": outputs, "inputs": inputs}
            result(True, view, f"{len(outputs)} clock-to-output and {len(inputs)} setup and hold figures")

    # Each model must be of its own corner: slower at slow than at typical, and at typical than at fast
    for mode in MODES:
        if not all((mode, corner) in models for corner in CORNERS):
            continue
        delays = {}
        for corner in CORNERS:
            for bus, clock, edge, late, early in models[(mode, corner)]["outputs"]:
                delays.setdefault((bus, clock, edge), []).append(float(late))
        ordered = [len(values) == 3 and values[0] > values[1] > values[2] for values in delays.values()]
        result(all(ordered), f"lib {mode}", f"clock-to-output falls from slow to typical to fast on "
               f"{sum(ordered)} of {len(ordered)} output edges")

    return finish(work, sizes, lef, slacks, models)


# Write the log with the figures and return the exit status
def finish(work, sizes, lef, slacks, models):
    report = ["Views read-back", ""]
    report += [f"{'View':28} {'Bytes':>12}"] + [f"{name:28} {size:12d}" for name, size in sizes.items()] + [""]
    if lef:
        report += [f"LEF: {lef['width']:.3f} x {lef['height']:.3f} um, {lef['pins']} pins, {lef['shapes']} pin shapes, "
                   f"supplies " + ", ".join(f"{name} {count}" for name, count in sorted(lef["supplies"].items())), ""]
    if slacks:
        report += [f"{'Mode':6} {'Corner':6} {'Setup':>9} {'Sign-off':>9} {'ps':>6} {'Hold':>9} {'Sign-off':>9} {'ps':>6}"]
        for (mode, corner), found in slacks.items():
            cells = []
            for check in ("setup", "hold"):
                if check in found:
                    value, signoff = found[check]
                    cells.append(f"{value:+9.4f} {signoff:+9.4f} {(value - signoff) * 1000:+6.1f}")
                else:
                    cells.append(f"{'-':>9} {'-':>9} {'-':>6}")
            report.append(f"{mode:6} {corner:6} {cells[0]} {cells[1]}")
        report.append("")
    if models:
        report += [f"{'Mode':6} {'Corner':6} {'Output':9} {'Clock':9} {'Edge':5} {'Max ns':>8} {'Min ns':>8}"]
        for (mode, corner), model in models.items():
            for bus, clock, edge, late, early in model["outputs"]:
                report.append(f"{mode:6} {corner:6} {bus:9} {clock:9} {edge:5} {float(late):8.4f} {float(early):8.4f}")
        report += ["", f"{'Mode':6} {'Corner':6} {'Input':9} {'Clock':9} {'Setup ns':>9} {'Hold ns':>9}"]
        for (mode, corner), model in models.items():
            for bus, clock, setup, hold in model["inputs"]:
                report.append(f"{mode:6} {corner:6} {bus:9} {clock:9} {float(setup):9.4f} {float(hold):9.4f}")
        report.append("")
    report += lines
    verdict = "FAIL" if failures else "PASS"
    report += ["", f"views_check: {verdict}, {len(failures)} failures"]
    (work / "views_check.log").write_text("\n".join(report) + "\n")
    log(f"{verdict}, {len(failures)} failures, figures in {work / 'views_check.log'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
