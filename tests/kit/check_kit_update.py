#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_kit_update.py: updated kit against the installed kit
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(os.path.abspath(__file__)).parent.parent.parent
CORNERS = ("SS", "TT", "FF")
TOLERANCE = 1e-6

# Capacitance factors of the update, and the layers of the averaged wire RC
FACTORS = {1: 1.12, 2: 1.12, 3: 1.12, 4: 1.08, 5: 1.08, 6: 1.08, 7: 1.08}
SIGNAL_LAYERS = (2, 3, 4, 5, 6, 7)
CLOCK_LAYERS = (4, 5, 6, 7)


class Report:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def check(self, passed, label, detail):
        self.checks += 1
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'} {label}: {detail}")


def read_lines(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read().splitlines(keepends=True)


def same(value, reference, factor):
    if reference == 0.0:
        return value == 0.0
    return abs(value / (reference * factor) - 1.0) <= TOLERANCE


# ============================================================================
# Installed kit
# ============================================================================

def flow_libraries():
    script = r"""
        if {[catch {
            source flow/settings.tcl
            foreach corner {SS TT FF} { puts "$corner [cell_libs $corner]" }
            puts "rc $rc_script $rcx_rules"
        } message]} { puts stderr $message; exit 1 }
    """
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, cwd=REPOSITORY)
    if result.returncode != 0:
        sys.exit(f"check_kit_update: flow/settings.tcl: {result.stderr.strip()}")
    libraries = {}
    rc = None
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "rc":
            rc = words[1:]
        else:
            libraries[words[0]] = [Path(word) for word in words[1:]]
    return libraries, rc


# ============================================================================
# Liberty cells, line by line
# ============================================================================

CELL_LINE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*$')
QUOTED = re.compile(r'"[^"]*"')


def cell_blocks(lines, path):
    """{cell: (first line, line after the last)} of the library's cell groups."""
    blocks = {}
    depth = 0
    current = None
    for number, line in enumerate(lines):
        bare = QUOTED.sub("", line)
        match = CELL_LINE.match(line)
        if depth == 1 and match:
            current = (match.group(1), number)
        depth += bare.count("{") - bare.count("}")
        if current and depth == 1:
            blocks[current[0]] = (current[1], number + 1)
            current = None
    if depth != 0:
        raise ValueError(f"{path}: braces do not balance")
    return blocks


def cell_facts(lines, first, last):
    inputs = 0
    sequential = False
    in_pin = False
    for line in lines[first:last]:
        words = line.replace("(", " ( ").split()
        if words[:2] == ["pin", "("]:
            in_pin = True
        elif in_pin and words[:3] == ["direction", ":", "input;"]:
            inputs += 1
            in_pin = False
        elif in_pin and words[:1] == ["direction"]:
            in_pin = False
        if words[:2] in (["ff", "("], ["latch", "("], ["statetable", "("]) or "clock_gating_integrated_cell" in line:
            sequential = True
    return inputs, sequential


# ============================================================================
# Expected bans
# ============================================================================

def drive_value(text):
    whole, _, fraction = text.partition("p")
    return float(whole or 0) + float("0." + fraction if fraction else 0)


def expected_bans(library_cells):
    """Banned names from every library's cells, by the rules of the update."""
    banned = {}
    families = {}
    for path, cells in library_cells.items():
        for name, (inputs, sequential) in cells.items():
            stem = name.split("x")[0]
            if name.endswith("_SL") and sequential:
                banned[name] = "SLVT sequential"
            if "_INVBUF_" in path.name:
                match = re.match(r'^(.+?)x(\d*p?\d*)(\D*)_ASAP7_75t_(S?L)$', name)
                if inputs != 1 or not match:
                    raise ValueError(f"{name} in {path.name} is no single-input buffer or inverter")
                key = (match.group(1), match.group(3), match.group(4))
                families.setdefault(key, []).append((drive_value(match.group(2)), name))
            if re.fullmatch(r'(AOI|OAI)\d+|([AO]\d)+I', stem) and inputs >= 4:
                banned[name] = f"AOI/OAI, {inputs} inputs"
    for key, members in families.items():
        smallest = min(drive for drive, _ in members)
        for drive, name in members:
            if drive == smallest:
                banned[name] = "smallest drive of " + key[0] + "x*" + key[1]
    return banned


# ============================================================================
# Checks
# ============================================================================

def check_liberty(report, kit, libraries):
    originals = {}
    for corner in CORNERS:
        for path in libraries[corner]:
            originals[path] = (corner, True)
            twin = Path(str(path).replace("_LVT_", "_SLVT_"))
            if twin not in libraries[corner] and twin.exists():
                originals[twin] = (corner, False)

    library_cells = {}
    blocks = {}
    lines = {}
    for path in originals:
        lines[path] = read_lines(path)
        blocks[path] = cell_blocks(lines[path], path)
        library_cells[path] = {name: cell_facts(lines[path], *span) for name, span in blocks[path].items()}
    banned = expected_bans(library_cells)

    listed = (kit / "dont_use.txt").read_text().split()
    report.check(sorted(listed) == sorted(banned), "dont_use.txt",
                 f"{len(listed)} names, {len(banned)} expected"
                 + "".join(f", missing {name}" for name in sorted(set(banned) - set(listed)))
                 + "".join(f", not banned {name}" for name in sorted(set(listed) - set(banned))))

    tcl = (kit / "kit_update.tcl").read_text() if (kit / "kit_update.tcl").exists() else ""
    match = re.search(r'set kit_banned \[dict create \\\n(.*?)\]', tcl, re.S)
    pairs = re.findall(r'^\s*(\S+)\s+(\S+)\s*\\$', match.group(1), re.M) if match else []
    report.check(sorted(name for name, _ in pairs) == sorted(banned), "kit_update.tcl",
                 "kit_banned lists the banned cells" if match else "no kit_banned list")

    for path, (corner, read) in originals.items():
        target = kit / "lib" / "NLDM" / path.name
        if not read:
            unbanned = [name for name in blocks[path] if name not in banned]
            report.check(not target.exists() and not unbanned, f"{corner} {path.name}",
                         f"not read by the flow, {len(blocks[path])} cells all banned" if not unbanned
                         else f"cells left unbanned: {' '.join(unbanned)}")
        elif not target.exists():
            report.check(False, f"{corner} {path.name}", "missing from the updated kit")
        else:
            updated = read_lines(target)
            removed_blocks = [span for name, span in blocks[path].items() if name in banned]
            drop = set()
            for first, last in removed_blocks:
                drop.update(range(first, last))
            expected = [line for number, line in enumerate(lines[path]) if number not in drop]
            new_cells = set(cell_blocks(updated, target))
            extra_removed = sorted(set(blocks[path]) - new_cells - set(banned))
            left = sorted(new_cells & set(banned))
            problems = [f"removed but not banned: {name}" for name in extra_removed]
            problems += [f"banned but present: {name}" for name in left]
            if expected != updated and not problems:
                for number, (old, new) in enumerate(zip(expected, updated)):
                    if old != new:
                        problems.append(f"line {number + 1} differs from the kit: {new.strip()[:60]}")
                        break
                else:
                    problems.append(f"{len(updated)} lines, {len(expected)} expected")
            report.check(not problems, f"{corner} {path.name}",
                         "; ".join(problems) if problems
                         else f"{len(removed_blocks)} banned cells removed, {len(new_cells)} cells identical")

        # Timing-only library of the banned cells
        spare = kit / "banned" / path.name
        names = [name for name in blocks[path] if name in banned]
        if names:
            problems = []
            if not spare.exists():
                problems.append("missing")
            else:
                spare_lines = read_lines(spare)
                spare_blocks = cell_blocks(spare_lines, spare)
                if sorted(spare_blocks) != sorted(names):
                    problems.append("cells differ from the banned ones")
                for name in set(spare_blocks) & set(names):
                    first, last = blocks[path][name]
                    spare_first, spare_last = spare_blocks[name]
                    if lines[path][first:last] != spare_lines[spare_first:spare_last]:
                        problems.append(f"{name} differs from the kit")
            report.check(not problems, f"{corner} banned/{path.name}",
                         "; ".join(problems) if problems else f"{len(names)} banned cells as in the kit")
    return banned


def check_rc_script(report, original, updated):
    old_lines = read_lines(original)
    new_lines = read_lines(updated)
    layer = re.compile(r'^set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$')
    wire = re.compile(r'^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$')
    if len(old_lines) != len(new_lines):
        report.check(False, "setRC.tcl", f"{len(new_lines)} lines, the kit has {len(old_lines)}")
        return
    capacitance = {}
    for line in old_lines:
        match = layer.match(line)
        if match:
            capacitance[int(match.group(1))] = float(match.group(3))
    wire_factors = {}
    for name, layers in (("signal", SIGNAL_LAYERS), ("clock", CLOCK_LAYERS)):
        wire_factors[name] = (sum(capacitance[n] * FACTORS[n] for n in layers)
                              / sum(capacitance[n] for n in layers))
    scaled = 0
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        old_match = layer.match(old) or wire.match(old)
        new_match = layer.match(new) or wire.match(new)
        if not old_match:
            if old != new:
                report.check(False, f"setRC.tcl line {number}", f"changed: {new.strip()}")
            continue
        if not new_match or old_match.group(1) != new_match.group(1) or old_match.group(2) != new_match.group(2):
            report.check(False, f"setRC.tcl line {number}", f"layer or resistance changed: {new.strip()}")
            continue
        key = old_match.group(1)
        factor = wire_factors[key] if key in wire_factors else FACTORS.get(int(key), 1.0)
        old_value = float(old_match.group(3))
        new_value = float(new_match.group(3))
        label = f"wire {key}" if key in wire_factors else f"M{key}"
        report.check(same(new_value, old_value, factor), f"setRC.tcl {label}",
                     f"capacitance x{new_value / old_value:.5f}, expected x{factor:.5f}")
        scaled += factor != 1.0
    report.check(scaled == len(FACTORS) + 2, "setRC.tcl", f"{scaled} capacitances scaled, {len(FACTORS) + 2} expected")


def check_rcx_rules(report, original, updated):
    old_lines = read_lines(original)
    new_lines = read_lines(updated)
    if len(old_lines) != len(new_lines):
        report.check(False, "rcx_patterns.rules", f"{len(new_lines)} lines, the kit has {len(old_lines)}")
        return
    metal = None
    resistance_table = False
    in_rows = False
    rows = {}
    wrong = {}
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        words = old.split()
        if words[:1] == ["Metal"]:
            metal = int(words[1])
            resistance_table = words[2] == "RESOVER"
        if words[:2] == ["DIST", "count"]:
            in_rows = True
        elif words[:2] == ["END", "DIST"]:
            in_rows = False
        elif in_rows and metal in FACTORS and not resistance_table:
            fields = new.split()
            if len(fields) != 4 or fields[0] != words[0] or fields[3] != words[3]:
                report.check(False, f"rcx_patterns.rules line {number}", f"distance or resistance changed: {new.strip()}")
                continue
            factor = FACTORS[metal]
            rows[metal] = rows.get(metal, 0) + 1
            for column in (1, 2):
                if not same(float(fields[column]), float(words[column]), factor):
                    wrong.setdefault(metal, []).append(
                        f"line {number} column {column + 1} x{float(fields[column]) / float(words[column]):.5f}")
            continue
        if old != new:
            report.check(False, f"rcx_patterns.rules line {number}", f"changed: {new.strip()}")
    for metal in sorted(FACTORS):
        problems = wrong.get(metal, [])
        report.check(rows.get(metal, 0) > 0 and not problems, f"rcx_patterns.rules M{metal}",
                     f"{rows.get(metal, 0)} rows, coupling and ground x{FACTORS[metal]:.2f}"
                     + (f"; {len(problems)} values wrong, first {problems[0]}" if problems else ""))


def run_checks(kit):
    report = Report()
    libraries, (rc_script, rcx_rules) = flow_libraries()
    banned = check_liberty(report, kit, libraries)
    check_rc_script(report, rc_script, kit / "setRC.tcl")
    check_rcx_rules(report, rcx_rules, kit / "rcx_patterns.rules")
    print(f"kit check: {report.checks} checks, {report.failures} failed, {len(banned)} banned cells")
    return report.failures == 0


# ============================================================================
# Self-test
# ============================================================================

# Faults: BUFx3 removed from the LVT TT buffer library, and M5 scaled by 1.12
# in the layer RC script and in the OVER tables of the extraction rules.
def damage(kit, copy):
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(kit, copy)
    library = copy / "lib" / "NLDM" / "asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz"
    lines = read_lines(library)
    first, last = cell_blocks(lines, library)["BUFx3_ASAP7_75t_L"]
    with gzip.open(library, "wt") as stream:
        stream.write("".join(lines[:first] + lines[last:]))

    wrong = 1.12 / 1.08
    rc = copy / "setRC.tcl"
    text = re.sub(r'(-layer M5 .*-capacitance )(\S+)',
                  lambda match: f"{match.group(1)}{float(match.group(2)) * wrong:.9E}", rc.read_text())
    rc.write_text(text)

    rules = copy / "rcx_patterns.rules"
    output = []
    metal = None
    in_rows = False
    for line in rules.read_text().splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["Metal"]:
            metal = (int(words[1]), words[2])
        elif words[:2] == ["DIST", "count"]:
            in_rows = True
        elif words[:2] == ["END", "DIST"]:
            in_rows = False
        elif in_rows and metal == (5, "OVER"):
            line = f"{words[0]} {float(words[1]) * wrong:.9g} {float(words[2]) * wrong:.9g} {words[3]}\n"
        output.append(line)
    rules.write_text("".join(output))


def selftest(kit, copy):
    damage(kit, copy)
    print(f"self-test: checking the damaged copy {copy}")
    result = subprocess.run([sys.executable, os.path.abspath(__file__), "--kit", str(copy)],
                            text=True, capture_output=True)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    for line in failures:
        print(f"  {line}")
    summary = [line for line in result.stdout.splitlines() if line.startswith("kit check:")]
    expected = {
        "removed cell": any("removed but not banned: BUFx3_ASAP7_75t_L" in line for line in failures),
        "setRC.tcl M5": any(line.startswith("FAIL setRC.tcl M5:") for line in failures),
        "rules M5": any(line.startswith("FAIL rcx_patterns.rules M5:") for line in failures),
    }
    passed = result.returncode != 0 and bool(summary) and all(expected.values()) and len(failures) == 3
    missed = [name for name, seen in expected.items() if not seen]
    if passed:
        print("SELFTEST PASS: the check failed on each of its 3 faults and on nothing else")
    elif not summary:
        print(f"SELFTEST FAIL: the check did not finish\n{result.stderr.strip()}")
    else:
        print(f"SELFTEST FAIL: faults not caught: {', '.join(missed) or 'none'}, "
              f"{len(failures)} failures for 3 faults")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Compare the updated kit with the installed kit.")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--selftest", metavar="COPY", help="damage a copy of the kit there and check it")
    arguments = parser.parse_args()
    if "FLOW_HOME" not in os.environ:
        sys.exit("check_kit_update: FLOW_HOME is not set")
    kit = Path(arguments.kit)
    for name in ("dont_use.txt", "setRC.tcl", "rcx_patterns.rules", "lib/NLDM"):
        if not (kit / name).exists():
            print(f"FAIL {kit / name}: missing")
            sys.exit(1)
    if arguments.selftest:
        sys.exit(0 if selftest(kit, Path(arguments.selftest)) else 1)
    sys.exit(0 if run_checks(kit) else 1)


if __name__ == "__main__":
    main()
