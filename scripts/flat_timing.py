#!/usr/bin/env python3
"""Slack, annotation and constraint coverage of the flat timing runs, one folder a mode and corner."""

import argparse
import re
import sys
from pathlib import Path

# cells with a layout only, which the timer links as black boxes
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
BLACK_BOX = re.compile(r"module (\S+) not found")
ENDPOINT = re.compile(r"^(\S+) .*?(-?[0-9.]+) \((VIOLATED|MET)\)$")

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="folders named MODE_CORNER")
parser.add_argument("--paths", type=int, default=3, help="worst endpoints listed for each run and check")
arguments = parser.parse_args()


def read_summary(folder):
    figures = {}
    for line in (folder / "summary.txt").read_text().splitlines():
        key, value = line.split()
        figures[key] = float(value)
    return figures


def worst_endpoints(folder):
    worst = {"setup": [], "hold": []}
    check = None
    for line in (folder / "endpoints.rpt").read_text().splitlines():
        if line.startswith("max_delay/setup"):
            check = "setup"
        elif line.startswith("min_delay/hold"):
            check = "hold"
        else:
            match = ENDPOINT.match(line.strip())
            if check and match:
                worst[check].append((float(match.group(2)), match.group(1)))
    return {check: sorted(ends)[:arguments.paths] for check, ends in worst.items()}


failures = []
rows = []
listing = []
for run in arguments.runs:
    folder = Path(run)
    mode, _, corner = folder.name.partition("_")
    label = f"{mode}/{corner}"
    log = folder / "run.log"
    log_text = log.read_text() if log.exists() else ""
    missing = [line for line in log_text.splitlines() if line.startswith("flat_timing: missing") or
               line.startswith("flat_timing: no ")]
    if not (folder / "summary.txt").exists():
        reason = missing[0][len("flat_timing: "):] if missing else f"no result, see {log}"
        failures.append(f"FAIL {label}: {reason}")
        rows.append((label, None))
        continue
    figures = read_summary(folder)

    # links
    unknown = sorted({name for name in BLACK_BOX.findall(log_text) if not PHYSICAL.match(name)})
    if unknown:
        failures.append(f"FAIL {label}: no timing view for {', '.join(unknown)}")
    # a SPEF written for another netlist names nets, pins and instances that the timer cannot find
    mismatches = [line for line in log_text.splitlines() if line.startswith("Warning") and ".spef line" in line]
    if mismatches:
        failures.append(f"FAIL {label}: {len(mismatches)} warnings while reading the SPEF, the first: "
                        f"{mismatches[0].split(': ', 1)[1]}")
    errors = [line for line in log_text.splitlines() if line.startswith("Error")]
    if errors:
        failures.append(f"FAIL {label}: {errors[0]}")
    elif "flat_timing: done" not in log_text:
        failures.append(f"FAIL {label}: the session did not finish, see {log}")

    # slack
    for check in ("setup", "hold"):
        wns = figures[f"{check}_wns_ps"]
        tns = figures[f"{check}_tns_ps"]
        if wns < 0:
            failures.append(f"FAIL {label}: {check} WNS {wns:.1f} ps, TNS {tns:.1f} ps")

    # parasitics
    # A driver with no load has no wire to extract, so it is only counted.
    unannotated = []
    floating = 0
    for line in (folder / "unannotated.tsv").read_text().splitlines()[1:]:
        driver, loads, annotation = line.split("\t")
        if int(loads) == 0 and annotation == "none":
            floating += 1
        else:
            unannotated.append(driver if annotation == "none" else f"{driver} (partly)")
    if unannotated:
        count = len(unannotated)
        failures.append(f"FAIL {label}: {count} {'driver with loads lacks' if count == 1 else 'drivers with loads lack'} parasitics "
                        f"({', '.join(unannotated[:5])}{', ...' if len(unannotated) > 5 else ''})")

    # constraints
    # The enables of clock gates that the netlist ties low are opened on purpose, and listed by the session.
    text = (folder / "unconstrained.rpt").read_text()
    held_file = folder / "held_gates.txt"
    if not held_file.exists():
        failures.append(f"FAIL {label}: no held_gates.txt, so the opened clock-gate enables are unknown")
    held = set(held_file.read_text().split()) if held_file.exists() else set()
    match = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?", text)
    names = [line.strip() for line in text.splitlines() if line.startswith("  ")]
    if match and len(names) != int(match.group(1)):
        failures.append(f"FAIL {label}: {match.group(1)} unconstrained endpoints counted, {len(names)} listed")
    names = [name for name in names if name not in held]
    unconstrained = len(names)
    if unconstrained:
        failures.append(f"FAIL {label}: {unconstrained} unconstrained endpoints "
                        f"({', '.join(names[:5])}{', ...' if len(names) > 5 else ''})")

    rows.append((label, (figures, len(unannotated), floating, unconstrained)))
    for check, ends in worst_endpoints(folder).items():
        for slack, endpoint in ends:
            listing.append(f"  {label:12} {check:5} {slack:9.1f} ps  {endpoint}")

print(f"{'mode/corner':12} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} "
      f"{'unannotated':>11} {'no load':>8} {'unconstrained':>13}")
for label, result in rows:
    if result is None:
        print(f"{label:12} {'no result':>10}")
        continue
    figures, unannotated, floating, unconstrained = result
    print(f"{label:12} {figures['setup_wns_ps']:10.1f} {figures['setup_tns_ps']:10.1f} {figures['hold_wns_ps']:10.1f} "
          f"{figures['hold_tns_ps']:10.1f} {unannotated:11d} {floating:8d} {unconstrained:13d}")
print("(ps)")
if listing:
    print("\nworst endpoints")
    print("\n".join(listing))
print()
for failure in failures:
    print(failure)
print(f"flat_timing: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
