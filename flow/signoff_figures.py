#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_figures.py: figures of sign-off runs from their report.json
# ----------------------------------------------------------------------------
#
# Usage: signoff_figures.py [--items CHECK,...] REPORT_JSON... > EXCERPT

import json
import sys

arguments = sys.argv[1:]
item_checks = set()
if arguments[:1] == ["--items"]:
    if len(arguments) < 2:
        sys.exit("usage: signoff_figures.py [--items CHECK,...] REPORT_JSON...")
    item_checks = set(arguments[1].split(","))
    arguments = arguments[2:]
if not arguments:
    sys.exit("usage: signoff_figures.py [--items CHECK,...] REPORT_JSON...")

# Figures of every check, then the item lines of the checks asked for
for path in arguments:
    with open(path) as handle:
        report = json.load(handle)
    print(f"# {report['name']}: {report['verdict']} ({path})")
    for check, result in sorted(report["checks"].items()):
        for figure, entry in sorted(result.get("figures", {}).items()):
            print(f"{report['name']:<16} {check:<12} {figure:<40} {entry.get('value')}")
    missing = sorted(item_checks - set(report["checks"]))
    if missing:
        sys.exit(f"signoff_figures.py: {path} has no check {', '.join(missing)}")
    for check in sorted(item_checks):
        items = report["checks"][check].get("items")
        if not items:
            sys.exit(f"signoff_figures.py: check {check} of {path} has no items")
        for item in items:
            print(f"{report['name']:<16} {check:<12} item {item['status']:<5} {item['name']}: {item['text']}")
