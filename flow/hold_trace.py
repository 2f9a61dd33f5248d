#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_trace.py: hold slack of the repair's view against routing
# ----------------------------------------------------------------------------

import argparse
import re
import statistics
import sys


def fail(message):
    sys.exit(f"hold_trace: FAIL, {message}")


def read_paths(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:9] != ["endpoint", "startpoint", "slack", "launch", "arrival", "required", "capture", "margin",
                          "points"]:
            fail(f"{path} has no path table header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            row = dict(zip(header, fields))
            for key in ("slack", "launch", "arrival", "required", "capture", "margin"):
                row[key] = float(row[key])
            row["points"] = [(pin, float(time)) for pin, time in
                             (point.rsplit("=", 1) for point in row["points"].split())]
            row["cells"] = dict(cell.replace("\\", "").rsplit("=", 1) for cell in row.get("cells", "").split())
            rows[row["endpoint"]] = row
    if not rows:
        fail(f"{path} holds no path")
    return rows


# Instance places of the frozen DEF, in database units
def read_places(path):
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = component.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = f"{match.group(2)},{match.group(3)}"
    if not places:
        fail(f"{path} has no placed components")
    return places


# The stage whose delay changed most, where both views took the same path
def largest_stage(repair, routed):
    if [pin for pin, _ in repair["points"]] != [pin for pin, _ in routed["points"]]:
        return None
    best = None
    for index in range(1, len(routed["points"])):
        pin = routed["points"][index][0]
        before = repair["points"][index][1] - repair["points"][index - 1][1]
        after = routed["points"][index][1] - routed["points"][index - 1][1]
        if best is None or abs(after - before) > abs(best[1]):
            best = (f"{routed['points'][index - 1][0]} > {pin}", after - before)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--repair", required=True)
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    routed = read_paths(options.routed)
    repair = read_paths(options.repair)
    places = read_places(options.frozen_def)
    missing = sorted(set(routed) - set(repair))
    if missing:
        fail(f"{len(missing)} endpoints lack a repair-view path, first {missing[0]}")

    lines = []
    deltas = {"slack": [], "launch": [], "data": [], "required": [], "capture": [], "margin": []}
    moved_paths = 0
    same_paths = 0
    groups = {"moved": [], "kept": []}
    lines.append(f"{'endpoint':<60} {'routed':>8} {'repair':>8} {'change':>8} "
                 f"{'start':>8} {'data':>8} {'req':>8} {'clock':>8} {'hold':>8} {'moved':>5} {'new':>4}  largest stage change")
    for name, after in sorted(routed.items(), key=lambda item: item[1]["slack"]):
        before = repair[name]
        change = after["slack"] - before["slack"]
        launch = after["launch"] - before["launch"]
        data = (after["arrival"] - after["launch"]) - (before["arrival"] - before["launch"])
        required = after["required"] - before["required"]
        capture = after["capture"] - before["capture"]
        margin = after["margin"] - before["margin"]
        cells = after["cells"]
        moved = sum(1 for cell, place in cells.items() if cell in places and places[cell] != place)
        new = sum(1 for cell in cells if cell not in places)
        stage = largest_stage(before, after)
        if stage:
            same_paths += 1
        deltas["slack"].append(change)
        deltas["launch"].append(launch)
        deltas["data"].append(data)
        deltas["required"].append(required)
        deltas["capture"].append(capture)
        deltas["margin"].append(margin)
        groups["moved" if moved or new else "kept"].append(change)
        moved_paths += 1 if moved or new else 0
        stage_text = f"{stage[0]} {stage[1]:+.1f}" if stage else "the views take other paths"
        lines.append(f"{name:<60} {after['slack']:8.1f} {before['slack']:8.1f} {change:+8.1f} "
                     f"{launch:+8.1f} {data:+8.1f} {required:+8.1f} {capture:+8.1f} {margin:+8.1f} "
                     f"{moved:5d} {new:4d}  {stage_text}")

    count = len(routed)
    summary = [
        f"hold_trace: {count} worst hold endpoints at FF, routed extraction against the repair's view",
        "hold_trace: start is the arrival at the startpoint (launch clock and clock-to-output), data the path "
        "after it, req the required time, clock the capture clock delay and hold the hold time within it, "
        "all as routed minus repair view in ps",
        f"hold_trace: mean change of slack {statistics.mean(deltas['slack']):+.2f} ps, "
        f"startpoint arrival {statistics.mean(deltas['launch']):+.2f} ps, data path {statistics.mean(deltas['data']):+.2f} ps, "
        f"required time {statistics.mean(deltas['required']):+.2f} ps (capture clock "
        f"{statistics.mean(deltas['capture']):+.2f} ps, hold time {statistics.mean(deltas['margin']):+.2f} ps)",
        f"hold_trace: {moved_paths} paths hold a cell that moved or is new since the frozen database, "
        f"{same_paths} paths are the same in both views",
    ]
    for group, values in groups.items():
        if values:
            summary.append(f"hold_trace: {group} paths {len(values)}, mean change {statistics.mean(values):+.2f} ps, "
                           f"worst {min(values):+.2f} ps")
    with open(options.report, "w") as report:
        report.write("\n".join(summary + [""] + lines) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
