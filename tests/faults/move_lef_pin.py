#!/usr/bin/env python3
"""Moves the first rectangle of one pin of a LEF abstract by DX um, in place."""

import re
import sys

path, pin, dx = sys.argv[1], sys.argv[2], float(sys.argv[3])
lines = open(path).read().split("\n")
inside = False
for number, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", pin]:
        inside = True
    elif inside and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(word) for word in words[1:5])
        lines[number] = re.sub(r"RECT.*", f"RECT  {x1 + dx:.3f} {y1:.3f} {x2 + dx:.3f} {y2:.3f} ;", line)
        break
else:
    sys.exit(f"{path}: no rectangle of pin {pin}")
open(path, "w").write("\n".join(lines))
