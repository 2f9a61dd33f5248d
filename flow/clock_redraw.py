#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_redraw.py: clock nets redrawn by a reroute, and their hold paths
# ----------------------------------------------------------------------------

import argparse
import re
import statistics
import sys


def fail(message):
    sys.exit(f"clock_redraw: FAIL, {message}")


def is_clock(name):
    return name.startswith("clknet") or name in ("clk_core", "clk_reg", "clk_core_regs") or "gated_clock" in name


# Total capacitance, total resistance and resistor count of each clock net
def read_spef(path):
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if line.startswith("*D_NET"):
                name = names.get(words[1], words[1]).replace("\\", "")
                current = name if is_clock(name) else None
                if current:
                    nets[current] = [float(words[2]), 0.0, 0]
                section = None
            elif current is None:
                if len(words) == 2 and words[0][:1] == "*" and words[0][1:].isdigit():
                    names[words[0]] = words[1]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*END"):
                current = None
            elif section == "res" and len(words) == 4:
                nets[current][1] += float(words[3])
                nets[current][2] += 1
    if not nets:
        fail(f"{path} holds no clock net")
    return nets


# Clock net of each pin, and the driver of each clock net, from the DEF
def read_clock_tree(path):
    with open(path) as design:
        text = design.read()
    start, end = text.find("\nNETS "), text.find("END NETS")
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    pin_net = {}
    driver = {}
    for statement in re.split(r";\s*\n", text[start:end]):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or "+ USE CLOCK" not in statement:
            continue
        net = match.group(1).replace("\\", "")
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
            instance = instance.replace("\\", "")
            pin_net[(instance, pin)] = net
            if pin in ("Y", "GCLK"):
                driver[net] = instance
    return pin_net, driver


def clock_path(instance, pin_net, driver):
    path = []
    net = pin_net.get((instance, "CLK"), pin_net.get((instance, "clk")))
    while net and len(path) < 40:
        path.append(net)
        source = driver.get(net)
        net = pin_net.get((source, "A"), pin_net.get((source, "CLK"))) if source else None
    return path


def read_table(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if "capture" not in header:
            fail(f"{path} has no capture column")
        return {fields[0]: dict(zip(header, fields)) for fields in
                (line.rstrip("\n").split("\t") for line in table) if fields[0]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-spef", required=True)
    parser.add_argument("--routed-spef", required=True)
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--repair", required=True)
    parser.add_argument("--resized", nargs="*", default=[], help="clock-tree cells that the ECO resized")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    start = read_spef(options.start_spef)
    routed = read_spef(options.routed_spef)
    common = sorted(set(start) & set(routed))
    redrawn = {net for net in common
               if start[net][2] != routed[net][2] or abs(start[net][1] - routed[net][1]) > 1e-6}
    kept = [net for net in common if net not in redrawn]
    pin_net, driver = read_clock_tree(options.frozen_def)
    torn = {pin_net[(cell, "A")] for cell in options.resized if (cell, "A") in pin_net}

    def change(nets, index):
        return statistics.mean((routed[net][index] - start[net][index]) / start[net][index] * 100 for net in nets)

    lines = [
        f"clock_redraw: {len(common)} clock nets, {len(redrawn)} with other wires after the reroute "
        f"(resistance or resistor count changed), {len(kept)} with the same wires",
        f"clock_redraw: redrawn nets: capacitance {change(redrawn, 0):+.2f}%, resistance {change(redrawn, 1):+.2f}% "
        f"on average; nets with the same wires: capacitance {change(kept, 0):+.2f}%",
        f"clock_redraw: {len(torn)} nets hold a resized clock-tree cell, {len(torn & redrawn)} of them redrawn; "
        f"{len(redrawn - torn)} nets were redrawn with their pins unchanged",
    ]

    routed_paths = read_table(options.routed)
    repair_paths = read_table(options.repair)
    below, above, untraced = [], [], []
    for endpoint, row in routed_paths.items():
        if endpoint not in repair_paths:
            fail(f"{endpoint} has no repair-view path")
        capture = clock_path(endpoint.rsplit("/", 1)[0], pin_net, driver)
        launch = set(clock_path(row["startpoint"].rsplit("/", 1)[0], pin_net, driver))
        if not capture:
            untraced.append(endpoint)
            continue
        branch = [net for net in capture if net not in launch]
        delta = float(row["capture"]) - float(repair_paths[endpoint]["capture"])
        (below if any(net in redrawn for net in branch) else above).append(delta)
    for title, values in (("hold a redrawn clock net on the capture branch below the launch", below),
                          ("do not", above)):
        if values:
            lines.append(f"clock_redraw: {len(values)} of the {len(routed_paths)} endpoints {title}: "
                         f"capture clock {statistics.mean(values):+.2f} ps on average, "
                         f"{min(values):+.2f} to {max(values):+.2f} ps")
    if untraced:
        lines.append(f"clock_redraw: {len(untraced)} endpoints with no clock pin found in the DEF: {' '.join(untraced)}")
    lines += ["", "Redrawn clock nets:"] + [f"    {net}{' (resized cell)' if net in torn else ''}"
                                             for net in sorted(redrawn)]
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith("clock_redraw")))


if __name__ == "__main__":
    main()
