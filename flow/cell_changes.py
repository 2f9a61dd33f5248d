#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_changes.py: cells of an ECO against its start, by master
# ----------------------------------------------------------------------------
#
# Usage: cell_changes.py START_DEF FINAL_DEF REPORT
#
# Instances are matched by name. Fill and tap cells are left out, because
# the ECO removes and adds them again. Exit 1 when a file has no COMPONENTS.

import collections
import re
import sys

LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_cells(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit(f"cell_changes: no COMPONENTS section in {path}")
    cells = {}
    for statement in re.split(r";\s*\n", match.group(1)):
        fields = statement.split()
        if len(fields) >= 3 and fields[0] == "-" and not LEFT_OUT.match(fields[2]):
            cells[fields[1]] = fields[2]
    return cells


def short(master):
    return master.replace("_ASAP7_75t_", "_")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cell_changes.py START_DEF FINAL_DEF REPORT")
    start = read_cells(sys.argv[1])
    final = read_cells(sys.argv[2])

    added = collections.Counter(short(final[name]) for name in final.keys() - start.keys())
    removed = collections.Counter(short(start[name]) for name in start.keys() - final.keys())
    resized = collections.Counter(f"{short(start[name])} to {short(final[name])}"
                                  for name in start.keys() & final.keys() if start[name] != final[name])

    lines = [f"# {len(start)} cells at the start, {len(final)} at the end, fill and taps left out"]
    for title, counts in (("added", added), ("removed", removed), ("resized", resized)):
        lines.append(f"{title} {sum(counts.values())}")
        for master, count in counts.most_common():
            lines.append(f"    {count:7d}  {master}")
    with open(sys.argv[3], "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("    ")))


if __name__ == "__main__":
    main()
