#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_banned.py: banned cells left in a netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*|//[^\n]*|/\*.*?\*/|\S', re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                "tri", "wand", "wor", "parameter", "localparam", "defparam"}

# Names the tools give their own cells at the top level
TOOL_UNITS = ((re.compile(r'^clk(buf|load|slew|inv)'), "clock tree"),
              (re.compile(r'^hold\d'), "hold buffers"))


def parse_netlist(text):
    """{module: [(master, name, start, end)]} and the order of the modules."""
    modules = {}
    order = []
    tokens = [match for match in TOKEN.finditer(text) if not match.group().startswith(("//", "/*"))]
    index = 0
    module = None
    while index < len(tokens):
        word = tokens[index].group()
        if word == "module":
            module = tokens[index + 1].group()
            modules[module] = []
            order.append(module)
            while tokens[index].group() != ";":
                index += 1
        elif word == "endmodule":
            module = None
        elif module is None:
            raise ValueError(f"statement outside a module at offset {tokens[index].start()}: {word}")
        elif word in DECLARATIONS:
            while tokens[index].group() != ";":
                index += 1
        else:
            start = tokens[index].start()
            master = word
            index += 1
            if tokens[index].group() == "#":
                index = skip_group(tokens, index + 1)
            name = tokens[index].group()
            index += 1
            if tokens[index].group() != "(":
                raise ValueError(f"instance {name} of {master}: no pin list at offset {tokens[index].start()}")
            index = skip_group(tokens, index)
            if tokens[index].group() != ";":
                raise ValueError(f"instance {name} of {master}: no semicolon at offset {tokens[index].start()}")
            modules[module].append((master, name.lstrip("\\"), start, tokens[index].end()))
        index += 1
    return modules, order


def skip_group(tokens, index):
    """Index after the parenthesized group that starts at index."""
    depth = 0
    while True:
        mark = tokens[index].group()
        depth += (mark == "(") - (mark == ")")
        index += 1
        if depth == 0:
            return index


def flatten(modules, order):
    used = {master for instances in modules.values() for master, *_ in instances}
    tops = [name for name in order if name not in used]
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top modules: {' '.join(tops)}")
    leaves = []

    def walk(module, prefix):
        for master, name, start, end in modules[module]:
            if master in modules:
                walk(master, f"{prefix}{name}/")
            else:
                leaves.append((master, prefix + name, start, end))

    walk(tops[0], "")
    return tops[0], leaves


def unit_of(name):
    for pattern, unit in TOOL_UNITS:
        if pattern.match(name):
            return unit
    return name.split("/")[0] if "/" in name else "top"


def check(netlist, banned_list):
    banned = set(Path(banned_list).read_text().split())
    if not banned:
        print(f"FAIL banned: {banned_list} lists no cell")
        return False
    modules, order = parse_netlist(Path(netlist).read_text())
    top, leaves = flatten(modules, order)
    if not leaves:
        print(f"FAIL banned: no instance in {netlist}")
        return False

    by_cell = {}
    by_unit = {}
    units = {}
    for master, name, *_ in leaves:
        unit = unit_of(name)
        units[unit] = units.get(unit, 0) + 1
        if master in banned:
            by_cell[master] = by_cell.get(master, 0) + 1
            by_unit[unit] = by_unit.get(unit, 0) + 1
    total = sum(by_cell.values())

    print(f"netlist {netlist}: top {top}, {len(leaves)} instances, {len(banned)} banned cells listed")
    if total:
        print(f"\n{'cell':32s} {'instances':>9s}")
        for cell, count in sorted(by_cell.items(), key=lambda item: (-item[1], item[0])):
            print(f"{cell:32s} {count:9d}")
        print(f"\n{'unit':32s} {'banned':>9s} {'instances':>9s}")
        for unit, count in sorted(by_unit.items(), key=lambda item: (-item[1], item[0])):
            print(f"{unit:32s} {count:9d} {units[unit]:9d}")
        print(f"\nFAIL banned: {total} banned instances of {len(by_cell)} cells")
        return False
    print(f"PASS banned: no banned instance among {len(leaves)}")
    return True


# ============================================================================
# Self-test
# ============================================================================

# The clean copy drops every banned instance and must pass. The damaged copy
# then gets one banned cell in the first unit and must fail on it alone.
def selftest(netlist, banned_list, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    banned = sorted(set(Path(banned_list).read_text().split()))
    text = Path(netlist).read_text()
    modules, order = parse_netlist(text)
    top, leaves = flatten(modules, order)
    spans = sorted((start, end) for master, _, start, end in leaves if master in banned)
    pieces = []
    position = 0
    for start, end in spans:
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    clean = "".join(pieces)
    unit = next(unit_of(name) for _, name, *_ in leaves if unit_of(name) not in ("top", "clock tree", "hold buffers"))
    cell = banned[0]
    closing = clean.rindex("endmodule")
    damaged = clean[:closing] + f"  {cell} \\{unit}/selftest_banned  ();\n" + clean[closing:]

    clean_path = folder / "clean.v"
    damaged_path = folder / "damaged.v"
    clean_path.write_text(clean)
    damaged_path.write_text(damaged)
    print(f"self-test: {len(spans)} banned instances dropped for {clean_path}, "
          f"{cell} added in {unit} for {damaged_path}")

    script = os.path.abspath(__file__)
    first = subprocess.run([sys.executable, script, str(clean_path), banned_list], text=True, capture_output=True)
    second = subprocess.run([sys.executable, script, str(damaged_path), banned_list], text=True, capture_output=True)
    for line in second.stdout.splitlines():
        print(f"  {line}")
    caught = (second.returncode != 0
              and re.search(rf'^{re.escape(cell)}\s+1$', second.stdout, re.M)
              and re.search(rf'^{re.escape(unit)}\s+1\s+\d+$', second.stdout, re.M)
              and "FAIL banned: 1 banned instances" in second.stdout)
    if first.returncode != 0:
        print(f"SELFTEST FAIL: the clean copy failed\n{first.stdout}{first.stderr}")
        return False
    if not caught:
        print(f"SELFTEST FAIL: the inserted {cell} was not reported alone\n{second.stderr}")
        return False
    print("SELFTEST PASS: the clean copy passed and the inserted banned cell failed the check")
    return True


def main():
    parser = argparse.ArgumentParser(description="Fail on any instance of a banned cell.")
    parser.add_argument("netlist")
    parser.add_argument("banned", nargs="?", default="build/kit/dont_use.txt")
    parser.add_argument("--selftest", metavar="FOLDER", help="check a clean and a damaged copy written there")
    arguments = parser.parse_args()
    for path in (arguments.netlist, arguments.banned):
        if not Path(path).is_file():
            print(f"FAIL banned: {path} is missing")
            sys.exit(1)
    try:
        if arguments.selftest:
            passed = selftest(arguments.netlist, arguments.banned, arguments.selftest)
        else:
            passed = check(arguments.netlist, arguments.banned)
    except (ValueError, IndexError) as error:
        print(f"FAIL banned: {arguments.netlist} could not be read: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
