#!/usr/bin/env python3
# Parity ECO patch from the fresh synthesis

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
parser.add_argument("--base", required=True, help="netlist of release 1.0")
parser.add_argument("--out", required=True, help="Tcl file for flow/eco_parity.tcl")
args = parser.parse_args()

# Registers that the parity check adds, by their names in the synthesized netlist
NEW_REGISTERS = [r"u_core\.u_l1\.u_parity\.count\[\d+\]\$_DFF_PN0_",
                 r"u_core\.u_l1\.derand_write_word\[10[4-6]\]\$_DFF_PN0_",
                 r"u_core\.u_derand\.g_memory\[1\]\.u_sram\.macro_write_data\[4[0-2]\]\$_DFF_NN0_"]
OUTPUTS = {"X", "Y", "Q", "L_LO", "L_HI"}


# Read the top module's cells and their connections
def read_netlist(path):
    text = open(path).read()
    body = text[text.index("module ptt_chip"):]
    cells = {}
    pattern = re.compile(r"^\s+(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            pins[pin.group(1)] = pin.group(2).strip()
        cells[name.lstrip("\\")] = (master, pins)
    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit("eco_patch: the netlist has assign statements, which this script does not map")
    return cells


synth = read_netlist(args.synth)
base = read_netlist(args.base)
registers = lambda cells: {name for name, (master, pins) in cells.items() if "CLK" in pins}

# Find the new registers and check them against the synthesis of release 1.0
new = sorted(name for name in registers(synth) if any(re.fullmatch(p, name) for p in NEW_REGISTERS))
if len(new) != 22:
    sys.exit(f"eco_patch: found {len(new)} of the 22 new registers")
if set(new) & registers(base):
    sys.exit("eco_patch: a new register is already in release 1.0")
print(f"eco_patch: {len(new)} new registers")

# Trace each new register's data input back to register outputs
driver = {}
for name, (master, pins) in synth.items():
    for pin, net in pins.items():
        if pin in OUTPUTS:
            driver[net] = (name, pin)
cone = {}
leaves = {}
fanin = {}


def trace(net):
    if net in fanin:
        return fanin[net]
    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
        sys.exit(f"eco_patch: constant {net} in a new register's cone")
    if net not in driver:
        sys.exit(f"eco_patch: {net} has no driver in the patched netlist")
    name, pin = driver[net]
    master, pins = synth[name]
    if "CLK" in pins:
        leaves[net] = name
        fanin[net] = {net}
        return fanin[net]
    cone[name] = (master, pins)
    result = set()
    for input_pin, input_net in pins.items():
        if input_pin not in OUTPUTS:
            result |= trace(input_net)
    fanin[net] = result
    return result


for name in new:
    trace(synth[name][1]["D"])
print(f"eco_patch: {len(cone)} cells in the new registers' cones, {len(leaves)} register outputs read")

# Existing registers must be in release 1.0 under the same name
for net, name in leaves.items():
    if name not in new and name not in base:
        sys.exit(f"eco_patch: {name} feeds the patch but is not in release 1.0")


# Group each cell by the latency-buffer word whose read data it alone reads
def group(net):
    words = set()
    for leaf in fanin[net]:
        match = re.fullmatch(r"\\u_core\.lbuf_read_entry\[(\d+)\]", leaf)
        words.add(int(match.group(1)) // 32 if match else None)
    return f"word{words.pop()}" if len(words) == 1 and None not in words else "l1"


# Name the new nets and cells for the database
def db_name(name):
    return name.lstrip("\\").replace("[", "\\[").replace("]", "\\]")


net_names = {}
for name in new:
    net_names[synth[name][1]["Q"]] = db_name(synth[name][1]["Q"])
for index, name in enumerate(sorted(cone)):
    for pin, net in cone[name][1].items():
        if pin in OUTPUTS and net not in net_names:
            net_names[net] = f"eco_parity_net_{len(net_names)}"


def net_ref(net):
    if net in leaves and leaves[net] not in new:
        return ["leaf", db_name(leaves[net])]
    return ["net", net_names[net]]


with open(args.out, "w") as out:
    out.write(f"# Written by scripts/eco_patch.py from {args.synth}\n")
    out.write("set patch_registers {\n")
    for name in new:
        master, pins = synth[name]
        edge = "fall" if name.endswith("_NN0_") else "rise"
        kind = "count" if ".u_parity." in name else ("flags" if ".u_l1." in name else "derand")
        d = net_ref(pins["D"])
        out.write(f"  {{{{{db_name(name)}}} {edge} {kind} {{{d[0]} {{{d[1]}}}}} {{{net_names[pins['Q']]}}}}}\n")
    out.write("}\nset patch_cells {\n")
    for index, name in enumerate(sorted(cone)):
        master, pins = cone[name]
        connections = []
        for pin, net in sorted(pins.items()):
            kind, ref = net_ref(net) if pin not in OUTPUTS else ("net", net_names[net])
            connections.append(f"{pin} {kind} {{{ref}}}")
        output_net = [net for pin, net in pins.items() if pin in OUTPUTS][0]
        out.write(f"  {{eco_parity_{index} {master} {group(output_net)} {{{' '.join(connections)}}}}}\n")
    out.write("}\n")
print(f"eco_patch: wrote {args.out}")
