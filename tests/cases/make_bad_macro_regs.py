#!/usr/bin/env python3
# Bad netlist with merged macro control registers

import re
import sys

MACRO = "{}.g_memory[{}].u_sram.u_macro"
MERGED = (("u_core.u_lbuf", (2, 1)), ("u_core.u_derand", (1,)))
PORTS = ("A_MEN", "A_WEN", "A_REN")


def macro_block(text, name):
    escaped = re.escape("\\" + name)
    match = re.search(rf"^\s*RM_IHPSG13_1P_\w+\s+{escaped}\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise LookupError(f"{name} is missing")
    return match


def connection(body, port):
    match = re.search(rf"\.{port}\s*\(([^()]*)\)", body)
    if not match:
        raise LookupError(f"no .{port} connection")
    return match


def main():
    if len(sys.argv) != 3:
        print("usage: make_bad_macro_regs.py NETLIST OUT")
        return 2
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    changed = 0
    moved = []
    for block_name, indices in MERGED:
        # Take the nets of g_memory[0]'s control registers
        try:
            first = macro_block(text, MACRO.format(block_name, 0))[1]
            nets = {port: connection(first, port)[1] for port in PORTS}
        except LookupError as error:
            print(f"make_bad_macro_regs: {source}: {error}")
            return 1

        # Rewire the other macros to them, as opt_merge did in release 2.0
        for index in indices:
            name = MACRO.format(block_name, index)
            try:
                block = macro_block(text, name)
                body = block[1]
                for port in PORTS:
                    match = connection(body, port)
                    if match[1] != nets[port]:
                        changed += 1
                    body = body[:match.start(1)] + nets[port] + body[match.end(1):]
            except LookupError as error:
                print(f"make_bad_macro_regs: {source}: {error}")
                return 1
            text = text[:block.start(1)] + body + text[block.end(1):]
            moved.append(name)
            print(f"make_bad_macro_regs: {name} {', '.join(PORTS)} moved to the nets of g_memory[0]")
    if changed == 0:
        print(f"make_bad_macro_regs: {source} already shares g_memory[0]'s control registers; "
              "give a netlist with separate ones")
        return 1

    with open(target, "w") as handle:
        handle.write(text)
    print(f"make_bad_macro_regs: {changed} connections of {len(moved)} macros rewired, written to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
