# Rerouted nets of the metal-only change

import argparse
import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import wire_shapes  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--touched", required=True)
parser.add_argument("--released")
parser.add_argument("--report")
parser.add_argument("--list")
args = parser.parse_args()


def fail(message):
    print(f"FAIL veto_nets: {message}")
    sys.exit(1)


def read_names(path):
    if not path or not os.path.exists(path):
        return set()
    with open(path) as file:
        return set(file.read().split())


# Read both databases
for path in (args.start, args.final, args.touched):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
databases = []
for path in (args.start, args.final):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    databases.append(database.getChip().getBlock())
start, final = databases
touched = read_names(args.touched)
released = read_names(args.released)
print(f"veto_nets: {len(touched)} nets touched by the change, {len(released)} neighbours released")

# Compare every signal net's wire, patches included
rerouted = []
for net in final.getNets():
    if net.isSpecial():
        continue
    before = start.findNet(net.getName())
    shapes = wire_shapes(net.getWire()) if net.getWire() else []
    original = wire_shapes(before.getWire()) if before is not None and before.getWire() else []
    if shapes != original:
        rerouted.append(net.getName())
removed = [net.getName() for net in start.getNets() if not net.isSpecial() and final.findNet(net.getName()) is None]
rerouted = sorted(set(rerouted) | set(removed))
if args.list:
    with open(args.list, "w") as file:
        file.write("\n".join(rerouted) + "\n")

# Every rerouted net is one the change touched, or a listed neighbour
unexpected = [name for name in rerouted if name not in touched and name not in released]
neighbours = [name for name in rerouted if name in released]
print(f"veto_nets: {len(rerouted)} nets rerouted, {len(rerouted) - len(neighbours) - len(unexpected)} touched, "
      f"{len(neighbours)} released neighbours, {len(unexpected)} others")
status = 0
if unexpected:
    print(f"FAIL veto_nets: {len(unexpected)} rerouted nets the change did not touch: {' '.join(unexpected[:10])}")
    status = 1

# Sign-off's count agrees
if args.report:
    if not os.path.isfile(args.report):
        fail(f"{args.report} is missing")
    figures = json.load(open(args.report)).get("figures", {})
    if "nets_rerouted" not in figures:
        fail(f"{args.report} has no nets_rerouted figure")
    if int(figures["nets_rerouted"]) != len(rerouted):
        print(f"FAIL veto_nets: sign-off counts {figures['nets_rerouted']} rerouted nets, this check {len(rerouted)}")
        status = 1
    else:
        print(f"PASS veto_nets: sign-off counts the same {len(rerouted)} rerouted nets")
if neighbours:
    print(f"TARGET veto_nets: only the touched nets rerouted, missed by {len(neighbours)} neighbours: {' '.join(neighbours)}")
else:
    print("TARGET veto_nets: only the touched nets rerouted, met")
if status == 0:
    print("PASS veto_nets: every rerouted net is a touched net or a listed neighbour")
sys.exit(status)
