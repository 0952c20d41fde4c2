#!/usr/bin/env python3
"""Make a flow timing table whose setup slack reads 0.1 ns better than it was timed."""
import pathlib
import re
import sys

path = pathlib.Path(sys.argv[1])
text = path.read_text()
match = re.search(r" setup ([-+]\d+\.\d+) ", text)
if not match:
    sys.exit(f"make_bad_correlation: {path} has no setup figure")
better = float(match.group(1)) + 0.1
path.write_text(text.replace(match.group(0), f" setup {better:+.4f} ", 1))
print(f"make_bad_correlation: {path} setup {match.group(1)} -> {better:+.4f}")
