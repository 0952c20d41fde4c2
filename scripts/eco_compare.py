#!/usr/bin/env python3
# Release 1.1 timing against release 1.0

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="endpoint slack of release 1.0 (scripts/eco_timing.tcl)")
parser.add_argument("--after", required=True, help="endpoint slack of release 1.1")
parser.add_argument("--out", required=True, help="report to write")
parser.add_argument("--loss", type=float, default=0.020, help="largest loss of WNS or worst hold, ns")
parser.add_argument("--new-setup", type=float, default=0.3, help="least setup slack of a new path at the slow corner, ns")
args = parser.parse_args()

SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "typ", "fast")]
# Endpoints that the ECO's logic reaches besides its own registers
CHANGED = [r"u_core\.u_l1\.reg_read_data\[\d+\]\$_DFFE_PN0P_/D",
           r"u_core\.u_derand\.g_memory\[1\]\.u_sram\.u_macro/A_DIN\[4[0-2]\]"]
LINE = re.compile(r"^(\S+)\s+(?:\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)")
failures = []


# Read the worst slack at each endpoint over every path group
def read(folder, mode, corner, check):
    path = pathlib.Path(folder) / f"{mode}_{corner}_{check}.txt"
    if not path.is_file():
        sys.exit(f"FAIL eco_compare: {path} is missing")
    slack = {}
    for line in path.read_text().splitlines():
        match = LINE.match(line)
        if match:
            name, value = match.group(1), float(match.group(2))
            slack[name] = min(value, slack.get(name, value))
    if not slack:
        sys.exit(f"FAIL eco_compare: no endpoints in {path}")
    return slack


lines = ["Release 1.1 against release 1.0, worst path at each endpoint (ns)", ""]
lines.append(f"{'mode':6} {'corner':6} {'check':6} {'1.0 worst':>10} {'1.1 worst':>10} {'change':>8} {'1.0 TNS':>8} {'1.1 TNS':>8} {'new':>5} {'lost >20 ps':>11}")
losses = []
new_worst = {}
for mode, corner in SESSIONS:
    for check in ("setup", "hold"):
        before = read(args.before, mode, corner, check)
        after = read(args.after, mode, corner, check)
        worst_before, worst_after = min(before.values()), min(after.values())
        tns = lambda slack: sum(value for value in slack.values() if value < 0)
        new = [name for name in after if name not in before or any(re.fullmatch(p, name) for p in CHANGED)]
        lost = sorted((after[name] - before[name], name) for name in after
                      if name in before and after[name] < before[name] - args.loss)
        change = worst_after - worst_before
        lines.append(f"{mode:6} {corner:6} {check:6} {worst_before:10.4f} {worst_after:10.4f} {change:+8.4f} "
                     f"{tns(before):8.4f} {tns(after):8.4f} {len(new):5d} {len(lost):11d}")
        if change < -args.loss:
            failures.append(f"{mode} {corner} worst {check} fell by {-change * 1000:.1f} ps")
        for delta, name in lost:
            losses.append(f"{mode} {corner} {check}: {name} {before[name]:.4f} -> {after[name]:.4f} ({delta * 1000:+.1f} ps)")
        if new:
            worst_new = min(new, key=lambda name: after[name])
            new_worst[(mode, corner, check)] = (after[worst_new], worst_new, len(new))
            if check == "setup" and corner == "slow" and after[worst_new] < args.new_setup:
                failures.append(f"{mode} new path into {worst_new} has {after[worst_new]:.4f} ns of setup at the slow corner")

lines += ["", "Worst new or changed path per mode, corner and check"]
for (mode, corner, check), (slack, name, count) in new_worst.items():
    lines.append(f"{mode:6} {corner:6} {check:6} {slack:8.4f}  {name} (of {count} endpoints)")
lines += ["", f"Endpoints of release 1.0 that lost over {args.loss * 1000:.0f} ps: {len(losses)}"] + losses
pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines[:16]))
for failure in failures:
    print(f"FAIL eco_compare: {failure}")
if failures:
    sys.exit(1)
print(f"eco_compare: PASS, report in {args.out}")
