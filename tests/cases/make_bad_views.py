#!/usr/bin/env python3
# Views with a truncated LEF and a SPEF of another design

import argparse
import re
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, type=Path, help="the good views")
parser.add_argument("--out", required=True, type=Path)
arguments = parser.parse_args()

# Link every good view
if arguments.out.exists():
    shutil.rmtree(arguments.out)
arguments.out.mkdir(parents=True)
for view in sorted(arguments.views.iterdir()):
    if view.is_file():
        (arguments.out / view.name).symlink_to(view.resolve())

# Cut the LEF off in the middle of its pins
lef = arguments.views / "ptt_chip.lef"
text = lef.read_text()
cut = text.index("  PIN scan_in[0]")
(arguments.out / lef.name).unlink()
(arguments.out / lef.name).write_text(text[:cut])
print(f"make_bad_views: {lef.name} cut at {cut} of {len(text)} characters")

# Replace the slow SPEF with one of another design, in the same units
spef = arguments.views / "ptt_chip_slow.spef"
header = []
with open(spef) as file:
    for line in file:
        if line.startswith("*NAME_MAP"):
            break
        header.append(re.sub(r'^\*DESIGN ".*"', '*DESIGN "ptt_bench_top"', line))
nets = []
for index in range(1, 4):
    nets += [f"*D_NET *{index} 0.0021", "*CONN", f"*I u_stage{index}:Q O", f"*I u_stage{index + 1}:D I",
             "*CAP", f"1 *{index} 0.0021", "*RES", f"1 u_stage{index}:Q u_stage{index + 1}:D 12.5", "*END", ""]
names = [f"*{index} net_stage{index}" for index in range(1, 4)]
(arguments.out / spef.name).unlink()
(arguments.out / spef.name).write_text("".join(header) + "*NAME_MAP\n" + "\n".join(names) + "\n\n" + "\n".join(nets))
print(f"make_bad_views: {spef.name} replaced by a SPEF of ptt_bench_top with {len(names)} nets")
