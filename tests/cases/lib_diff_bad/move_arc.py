#!/usr/bin/env python3
"""Bad case of scripts/lib_diff.py: copy a Liberty model with the first
scalar value of a timing arc made 10 ps larger."""
import re
import sys

text = open(sys.argv[1]).read().split("\n")
inside = False
for n, line in enumerate(text):
    if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
        inside = True
    m = re.match(r'(\s*values\(")(-?[0-9.]+)("\);.*)', line)
    if inside and m:
        text[n] = f"{m.group(1)}{float(m.group(2)) + 10.0:.5f}{m.group(3)}"
        break
else:
    sys.exit("move_arc: no scalar timing value found")
open(sys.argv[2], "w").write("\n".join(text))
