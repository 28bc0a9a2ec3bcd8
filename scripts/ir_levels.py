#!/usr/bin/env python3
"""Static IR drop of each supply net, summed over the partition and the top."""

import argparse
import json
import re
import sys

# the specification's limit for a rail, shared between the levels
RAIL_LIMIT_PCT = 3.0
DROP = re.compile(r"^\s*([0-9.]+) %")

parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "REPORT"), required=True,
                    help="a level and the report.json of its sign-off run")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
arguments = parser.parse_args()

failed = 0
drops = {}
for level, path in arguments.level:
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        print(f"FAIL {level}: no sign-off report ({error})")
        failed += 1
        continue
    check = report.get("checks", {}).get("ir")
    if check is None or check.get("status") not in ("pass", "fail", "open"):
        status = "not run" if check is None else check.get("status")
        print(f"FAIL {level}: the ir check of {path} has no figures ({status})")
        failed += 1
        continue
    for item in check.get("items", []):
        name = item.get("name", "")
        match = DROP.match(item.get("text", ""))
        if name.startswith("drop/") and match:
            drops.setdefault(name[len("drop/"):], {})[level] = float(match.group(1))
    print(f"{level}: {path}, verdict {report.get('verdict')}, ir {check.get('status')}")

levels = [level for level, _ in arguments.level]
print()
print(f"{'net':6} " + " ".join(f"{level:>12}" for level in levels) + f" {'sum':>8}")
verdicts = []
for net in arguments.nets:
    figures = drops.get(net, {})
    missing = [level for level in levels if level not in figures]
    total = sum(figures.values())
    cells = " ".join(f"{figures[level]:11.3f}%" if level in figures else f"{'missing':>12}" for level in levels)
    print(f"{net:6} {cells} {total:7.3f}%")
    if missing:
        verdicts.append(f"FAIL {net}: no figure from {', '.join(missing)}")
    elif total > RAIL_LIMIT_PCT:
        verdicts.append(f"FAIL {net}: {total:.3f}% over the levels, more than {RAIL_LIMIT_PCT:.1f}%")
    else:
        verdicts.append(f"PASS {net}: {total:.3f}% over the levels, at most {RAIL_LIMIT_PCT:.1f}%")
print()
for verdict in verdicts:
    print(verdict)
failed += sum(verdict.startswith("FAIL") for verdict in verdicts)

print(f"ir_levels: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
