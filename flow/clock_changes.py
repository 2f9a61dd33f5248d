#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_changes.py: clock-tree cells of an ECO against its start, from DEF
# ----------------------------------------------------------------------------
#
# Usage: clock_changes.py START_DEF FINAL_DEF REPORT
#
# A clock-tree cell is one whose output (Y, or GCLK of a clock gate) drives a
# net of USE CLOCK, or a dummy load of the tree builder (clkload*), whose
# input is on a clock net and whose output is left open. The report lists every such cell of either layout that
# was resized (same name, other master), moved, added or removed, and ends
# with the counts. Exit 1 when a file has no COMPONENTS or NETS section, or
# no clock net, since the listing would then be empty for the wrong reason.

import re
import sys

OUTPUT_PINS = {"Y", "GCLK"}


def statements(lines):
    """DEF statements of a section, each from its '-' to its ';'."""
    current = []
    for line in lines:
        text = line.strip()
        if text.startswith("- "):
            current = [text]
        elif current:
            current.append(text)
        if current and text.endswith(";"):
            yield " ".join(current)
            current = []


def section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("clock_changes: no %s section" % name)
    return match.group(1).splitlines()


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for stmt in statements(section(text, "COMPONENTS")):
        fields = stmt.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", stmt)
        cells[fields[1]] = (fields[2], place.groups() if place else None)
    tree = set()
    clock_inputs = set()
    connected = set()
    clock_nets = 0
    for stmt in statements(section(text, "NETS")):
        terms = [term for term in re.findall(r"\( (\S+) (\S+) \)", stmt) if term[0] != "PIN"]
        connected.update(terms)
        if "+ USE CLOCK" not in stmt:
            continue
        clock_nets += 1
        for inst, pin in terms:
            if pin in OUTPUT_PINS:
                tree.add(inst)
            else:
                clock_inputs.add(inst)
    if clock_nets == 0:
        sys.exit("clock_changes: no net of USE CLOCK in %s" % path)

    # Dummy loads
    tree.update(inst for inst in clock_inputs
                if inst not in tree and (inst, "Y") not in connected
                and cells.get(inst, ("",))[0].startswith(("CKINV", "INV", "BUF")))
    return cells, tree


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__ or "usage: clock_changes.py START_DEF FINAL_DEF REPORT")
    start_cells, start_tree = read_def(sys.argv[1])
    final_cells, final_tree = read_def(sys.argv[2])
    rows = []
    for name in sorted(start_tree | final_tree):
        before = start_cells.get(name)
        after = final_cells.get(name)
        if before is None:
            rows.append(("added", name, "-", after[0]))
        elif after is None:
            rows.append(("removed", name, before[0], "-"))
        else:
            if before[0] != after[0]:
                rows.append(("resized", name, before[0], after[0]))
            if before[1] != after[1]:
                rows.append(("moved", name, " ".join(before[1] or ()), " ".join(after[1] or ())))
    with open(sys.argv[3], "w") as report:
        report.write("# Clock-tree cells of %s against %s (flow/clock_changes.py)\n"
                     % (sys.argv[2], sys.argv[1]))
        report.write("# %d clock-tree cells at the start, %d at the end\n"
                     % (len(start_tree), len(final_tree)))
        report.write("%-8s %-60s %-28s %s\n" % ("change", "instance", "before", "after"))
        for row in rows:
            report.write("%-8s %-60s %-28s %s\n" % row)
        for kind in ("resized", "moved", "added", "removed"):
            report.write("%s %d\n" % (kind, sum(1 for row in rows if row[0] == kind)))


if __name__ == "__main__":
    main()
