#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_figures.py: figures of sign-off runs from their report.json
# ----------------------------------------------------------------------------
#
# Usage: signoff_figures.py REPORT_JSON... > EXCERPT

import json
import sys

if len(sys.argv) < 2:
    sys.exit("usage: signoff_figures.py REPORT_JSON...")
for path in sys.argv[1:]:
    with open(path) as handle:
        report = json.load(handle)
    print(f"# {report['name']}: {report['verdict']} ({path})")
    for check, result in sorted(report["checks"].items()):
        for figure, entry in sorted(result.get("figures", {}).items()):
            print(f"{report['name']:<16} {check:<12} {figure:<40} {entry.get('value')}")
