#!/usr/bin/env python3
"""Compare the flow's last timing with sign-off's, per mode and corner.

Reads the flow's tables (flow_timing: lines of scripts/flow_timing.tcl, one file per mode and
corner) and sign-off's report.json, prints an RST table of worst setup and hold slack from each
and their differences, and fails when a difference exceeds the tolerance, a figure is missing,
a line does not parse, or sign-off read another database than the one given.
"""
import argparse
import hashlib
import json
import pathlib
import re
import sys

MODES = ["func", "shift"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LINE = re.compile(r"^flow_timing: (\w+) (\w+) setup ([-+]\d+\.\d+) tns (-?\d+\.\d+) hold ([-+]\d+\.\d+)")


def fail(text):
    print(f"FAIL correlation: {text}")
    sys.exit(1)


def flow_figures(folder):
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{mode}_{corner}.txt"
            if not path.is_file():
                fail(f"{path} is missing")
            match = LINE.match(path.read_text().strip())
            if not match or match.group(1) != mode or match.group(2) != corner:
                fail(f"{path} does not parse")
            figures[mode, corner] = float(match.group(3)), float(match.group(5))
    return figures


def signoff_figures(report, database):
    data = json.loads(report.read_text())
    if database:
        digest = hashlib.sha256(database.read_bytes()).hexdigest()
        # Take the database at the given path: an ECO's report also lists the one it started from
        read = [value for name, value in data.get("inputs", {}).items()
                if name.endswith("6_final.odb") and pathlib.Path(name).resolve() == database.resolve()]
        if read != [digest]:
            fail(f"{report} was made from another database than {database}")
    values = data.get("checks", {}).get("slack", {}).get("figures", {})
    figures = {}
    for mode in MODES:
        for corner, name in CORNERS.items():
            try:
                setup = values[f"setup_slack_{mode}_{name}_ns"]["value"]
                hold = values[f"hold_slack_{mode}_{name}_ns"]["value"]
            except (KeyError, TypeError):
                fail(f"{report} has no slack figures for {mode} {name}")
            figures[mode, corner] = float(setup), float(hold)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--database", type=pathlib.Path)
    parser.add_argument("--tolerance", type=float, default=0.025)
    args = parser.parse_args()
    if not args.report.is_file():
        fail(f"{args.report} is missing")
    if args.database and not args.database.is_file():
        fail(f"{args.database} is missing")

    flow = flow_figures(args.flow)
    signoff = signoff_figures(args.report, args.database)
    rows = []
    worst = 0.0
    for key in flow:
        (flow_setup, flow_hold), (signoff_setup, signoff_hold) = flow[key], signoff[key]
        setup_difference = flow_setup - signoff_setup
        hold_difference = flow_hold - signoff_hold
        worst = max(worst, abs(setup_difference), abs(hold_difference))
        rows.append([key[0], key[1], f"{flow_setup:+.3f}", f"{signoff_setup:+.3f}", f"{setup_difference:+.3f}",
                     f"{flow_hold:+.3f}", f"{signoff_hold:+.3f}", f"{hold_difference:+.3f}"])

    header = ["Mode", "Corner", "Setup, flow", "Setup, sign-off", "Difference", "Hold, flow", "Hold, sign-off", "Difference"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)
    if worst > args.tolerance:
        fail(f"the flow differs from sign-off by {worst:.3f} ns, over {args.tolerance:.3f} ns")
    print(f"PASS correlation: the flow is within {worst:.3f} ns of sign-off in every mode and corner")


if __name__ == "__main__":
    main()
