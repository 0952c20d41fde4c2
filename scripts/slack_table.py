#!/usr/bin/env python3
"""Print the worst setup slack, setup TNS and worst hold slack for each mode and corner.

Reads the endpoint slacks that a sign-off run leaves in its timing folder
(build/signoff/ptt_chip/timing/MODE/CORNER/sta.tsv, rows starting with 'slack') and prints an
RST table for the run records. Register setup and output setup count as setup; register hold
and output hold as hold. Recovery and removal are left out. Fails when a folder, a file or its
slack rows are missing, or a row does not parse.
"""
import argparse
import pathlib
import sys

SETUP = {"setup", "output setup", "latch setup"}
HOLD = {"hold", "output hold"}
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def read(path):
    setup, hold = [], []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        try:
            kind, value = fields[2], float(fields[4])
        except (IndexError, ValueError):
            sys.exit(f"slack_table: {path}:{number}: row does not parse: {line!r}")
        if kind in SETUP:
            setup.append(value)
        elif kind in HOLD:
            hold.append(value)
    if not setup or not hold:
        sys.exit(f"slack_table: {path}: no setup or no hold slack rows")
    return min(setup), sum(v for v in setup if v < 0), min(hold), sum(1 for v in setup if v < 0), sum(1 for v in hold if v < 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", default="build/signoff/ptt_chip/timing")
    args = parser.parse_args()
    timing = pathlib.Path(args.timing)
    rows = []
    for mode in ["func", "shift"]:
        for corner in CORNERS:
            path = timing / mode / corner / "sta.tsv"
            if not path.is_file():
                sys.exit(f"slack_table: {path} is missing")
            wns, tns, whs, setup_miss, hold_miss = read(path)
            rows.append((mode, corner, wns, tns, setup_miss, whs, hold_miss))
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Mode\n     - Corner\n     - WNS (ns)\n     - TNS (ns)\n     - Setup misses\n     - Worst hold (ns)\n     - Hold misses")
    for mode, corner, wns, tns, setup_miss, whs, hold_miss in rows:
        print(f"   * - {mode}\n     - {corner}\n     - {wns:+.3f}\n     - {tns:.3f}\n     - {setup_miss}\n     - {whs:+.3f}\n     - {hold_miss}")


if __name__ == "__main__":
    main()
