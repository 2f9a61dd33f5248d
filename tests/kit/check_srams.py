#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_srams.py: SRAM places and pins kept by the ECO
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SRAM_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x21")
PLACEMENT = re.compile(r'\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)')


def statements(lines, section):
    """Statements ("- name ... ;") of a DEF section, with their first line."""
    inside = False
    current = None
    for number, line in enumerate(lines):
        if not inside:
            inside = line.startswith(section + " ")
            continue
        if line.startswith("END " + section):
            return
        stripped = line.strip()
        if current is None and stripped.startswith("- "):
            current = (number, [])
        if current is not None:
            current[1].append(stripped)
            if stripped.endswith(";"):
                yield current[0], " ".join(current[1])
                current = None
    raise ValueError(f"no END {section}")


def read_def(path, masters):
    lines = Path(path).read_text().splitlines()
    units = next((line.split()[3] for line in lines[:50] if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        raise ValueError(f"{path}: no UNITS line")
    srams = {}
    for _, text in statements(lines, "COMPONENTS"):
        words = text.split()
        if words[2] in masters:
            placement = PLACEMENT.search(text)
            if not placement:
                raise ValueError(f"{path}: SRAM {words[1]} is not placed")
            srams[words[1]] = (words[2], int(placement.group(2)), int(placement.group(3)), placement.group(4))
    pins = {}
    for _, text in statements(lines, "PINS"):
        words = text.split()
        name = words[1].replace("\\", "")
        ports = []
        for port in re.split(r'\+\s*PORT\b', text):
            shapes = tuple(re.findall(r'\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*'
                                      r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', port))
            placement = PLACEMENT.search(port)
            if shapes or placement:
                ports.append((shapes, placement.groups() if placement else None))
        pins[name] = tuple(ports)
    return units, srams, pins


def describe(sram):
    master, x, y, orient = sram
    return f"{master} at ({x} {y}) {orient}"


def describe_pin(ports):
    text = []
    for shapes, placement in ports:
        layers = ",".join(sorted({shape[0] for shape in shapes}))
        place = f"{placement[0]} ({placement[1]} {placement[2]}) {placement[3]}" if placement else "unplaced"
        text.append(f"{layers} {place}")
    return "; ".join(text) or "no shape"


def check(start, final, masters):
    start_units, start_srams, start_pins = read_def(start, masters)
    final_units, final_srams, final_pins = read_def(final, masters)
    failures = []
    if start_units != final_units:
        failures.append(f"FAIL units: {start_units} and {final_units} per micron")
    if not start_srams:
        failures.append(f"FAIL srams: no instance of {' '.join(masters)} in {start}")
    if not start_pins:
        failures.append(f"FAIL pins: no pin in {start}")

    for name in sorted(set(start_srams) | set(final_srams)):
        before = start_srams.get(name)
        after = final_srams.get(name)
        if before != after:
            failures.append(f"FAIL sram {name}: {describe(before) if before else 'absent'} -> "
                            f"{describe(after) if after else 'absent'}")
    for name in sorted(set(start_pins) | set(final_pins)):
        before = start_pins.get(name)
        after = final_pins.get(name)
        if before != after:
            failures.append(f"FAIL pin {name}: {describe_pin(before) if before is not None else 'absent'} -> "
                            f"{describe_pin(after) if after is not None else 'absent'}")

    for line in failures:
        print(line)
    print(f"srams: {len(start_srams)} in {start}, {len(final_srams)} in {final}; "
          f"pins: {len(start_pins)} and {len(final_pins)}; {len(failures)} failures")
    if not failures:
        print(f"PASS srams and pins: every SRAM and pin where it was")
    return not failures


# ============================================================================
# Self-test
# ============================================================================

# Faults: the first SRAM moved 0.27 um east and the first signal pin moved
# 0.288 um east.
def selftest(start, folder, masters):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    lines = Path(start).read_text().splitlines(keepends=True)
    sram_line = next(number for number, text in statements([line.rstrip("\n") for line in lines], "COMPONENTS")
                     if text.split()[2] in masters)
    pin = None
    for number, text in statements([line.rstrip("\n") for line in lines], "PINS"):
        if "USE SIGNAL" in text and "PLACED" in text:
            pin = (number, text.split()[1].replace("\\", ""))
            break
    sram_name = lines[sram_line].split()[1]
    lines[sram_line] = PLACEMENT.sub(lambda match: f"+ {match.group(1)} ( {int(match.group(2)) + 270} "
                                                   f"{match.group(3)} ) {match.group(4)}", lines[sram_line], count=1)
    for number in range(pin[0], len(lines)):
        if PLACEMENT.search(lines[number]):
            lines[number] = PLACEMENT.sub(lambda match: f"+ {match.group(1)} ( {int(match.group(2)) + 288} "
                                                        f"{match.group(3)} ) {match.group(4)}", lines[number], count=1)
            break
    damaged = folder / "damaged.def"
    damaged.write_text("".join(lines))
    print(f"self-test: {sram_name} and pin {pin[1]} moved in {damaged}")

    script = os.path.abspath(__file__)
    same = subprocess.run([sys.executable, script, start, start], text=True, capture_output=True)
    moved = subprocess.run([sys.executable, script, start, str(damaged)], text=True, capture_output=True)
    for line in moved.stdout.splitlines():
        print(f"  {line}")
    fails = [line for line in moved.stdout.splitlines() if line.startswith("FAIL")]
    caught = (moved.returncode != 0 and len(fails) == 2
              and fails[0].startswith(f"FAIL sram {sram_name}:")
              and fails[1].startswith(f"FAIL pin {pin[1]}:"))
    if same.returncode != 0:
        print(f"SELFTEST FAIL: the start DEF against itself failed\n{same.stdout}{same.stderr}")
        return False
    if not caught:
        print(f"SELFTEST FAIL: the moved SRAM and pin were not reported alone\n{moved.stderr}")
        return False
    print("SELFTEST PASS: the DEF against itself passed and the moved SRAM and pin failed the check")
    return True


def main():
    parser = argparse.ArgumentParser(description="Compare SRAM places and pins of two DEF files.")
    parser.add_argument("start")
    parser.add_argument("final", nargs="?")
    parser.add_argument("--masters", nargs="+", default=list(SRAM_MASTERS))
    parser.add_argument("--selftest", metavar="FOLDER", help="check a damaged copy of the start DEF written there")
    arguments = parser.parse_args()
    paths = [arguments.start] + ([arguments.final] if arguments.final else [])
    if not arguments.selftest and not arguments.final:
        parser.error("a final DEF is needed")
    for path in paths:
        if not Path(path).is_file():
            print(f"FAIL srams: {path} is missing")
            sys.exit(1)
    try:
        if arguments.selftest:
            passed = selftest(arguments.start, arguments.selftest, set(arguments.masters))
        else:
            passed = check(arguments.start, arguments.final, set(arguments.masters))
    except (ValueError, IndexError, StopIteration, TypeError) as error:
        print(f"FAIL srams: a DEF file could not be read: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
