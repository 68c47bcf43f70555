#!/usr/bin/env python3
"""Copy of a Liberty view with the first table of one pin's arc moved by a fixed amount"""

import re
import sys

source, target, pin, timing_type, shift = sys.argv[1:6]
lines = open(source).read().split("\n")
state = "pin"
edited = 0
for index, line in enumerate(lines):
    if state == "pin" and line.strip() == f'pin("{pin}") {{':
        state = "type"
    elif state == "type" and line.strip() == f"timing_type : {timing_type};":
        state = "values"
    elif state == "values":
        if '"' in line:
            lines[index] = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + float(shift):g}", line)
            edited += 1
        elif line.strip() == "}" and edited:
            break
if not edited:
    sys.exit(f"no {timing_type} arc of {pin} in {source}")
open(target, "w").write("\n".join(lines))
print(f"{target}: {edited} rows of the {timing_type} arc of {pin} moved by {shift} ps")
