#!/usr/bin/env python3
# Bad input for the ECO timing comparison

import pathlib
import re
import sys

# Take 10 ns from a new register's setup at the slow corner
folder = pathlib.Path(sys.argv[1])
setup = folder / "func_slow_setup.txt"
lines = setup.read_text().splitlines()
pattern = re.compile(r"^(u_core\.u_l1\.u_parity\.count\[0\]\$_DFF_PN0_/D\s+(?:\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+)(-?[0-9.]+)")
changed = 0
for index, line in enumerate(lines):
    match = pattern.match(line)
    if match:
        lines[index] = pattern.sub(lambda m: f"{m.group(1)}{float(m.group(2)) - 10:.4f}", line)
        changed += 1
if changed == 0:
    sys.exit("make_bad_eco_timing: no line for count[0] in func_slow_setup.txt")
setup.write_text("\n".join(lines) + "\n")
print(f"make_bad_eco_timing: {setup} changed")
