#!/usr/bin/env python3
"""Copy of a Liberty view with every timing group of one pin left out, as the views stood before they carried scan_en"""

import sys


def group_end(text, start):
    """Index of the brace that closes the first group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    sys.exit(f"a group at {start} does not end")


source, target, pin = sys.argv[1:4]
text = open(source).read()
head = f'pin("{pin}") {{'
start = text.find(head)
if start < 0:
    sys.exit(f"no pin {pin} in {source}")
end = group_end(text, start)
group = text[start:end + 1]
kept = []
dropped = 0
index = 0
while True:
    found = group.find("timing()", index)
    if found < 0:
        kept.append(group[index:])
        break
    line_start = group.rfind("\n", 0, found) + 1
    kept.append(group[index:line_start])
    index = group.find("\n", group_end(group, found)) + 1
    dropped += 1
if not dropped:
    sys.exit(f"pin {pin} of {source} has no timing group")
open(target, "w").write(text[:start] + "".join(kept) + text[end + 1:])
print(f"{target}: {dropped} timing groups of {pin} left out")
