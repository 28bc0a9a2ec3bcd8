#!/usr/bin/env python3
"""Clock arrival at the flops on the slice's port paths, partitions included, against each clock's mean."""

import argparse
import sys
from collections import defaultdict
from fnmatch import fnmatch
from pathlib import Path
from statistics import mean

# The sign-off command holds port registers on ASAP7 within 5% of the period or 30 ps of the mean, whichever is wider.
SKEW_SHARE = 0.05
SKEW_FLOOR_PS = 30.0
# Resets reach only their synchronizers, and scan_en every flop, so neither belongs to a port group.
GROUPS = [
    ("wr*", ["wr*"]),
    ("rd*", ["rd*"]),
    ("dq*", ["dq*"]),
    ("reg_*", ["reg_*"]),
    ("scan", ["scan_in*", "scan_out*"]),
]
LEFT_OUT = ["*rst_n"]

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="flat timing folders named MODE_CORNER, with their clock arrivals")
arguments = parser.parse_args()


def table(path):
    lines = path.read_text().splitlines()
    return [line.split("\t") for line in lines[1:] if line]


failures = []
print(f"{'group':6} {'corner':6} {'clock':8} {'flops':>6} {'min':>8} {'mean':>8} {'max':>8} {'clock mean':>10} "
      f"{'skew':>7} {'bar':>6}  worst flop")
for run in arguments.runs:
    folder = Path(run)
    corner = folder.name.partition("_")[2].upper()
    needed = [folder / name for name in ("clocks.tsv", "clock_arrivals.tsv", "port_registers.tsv")]
    absent = [path.name for path in needed if not path.exists()]
    if absent:
        failures.append(f"FAIL {corner}: no {', '.join(absent)} in {folder}")
        continue
    periods = {clock: float(period) for clock, period in table(needed[0])}
    arrivals = {}
    by_clock = defaultdict(list)
    for clock, pin, arrival in table(needed[1]):
        arrivals[pin] = (clock, float(arrival))
        by_clock[clock].append(float(arrival))
    clock_means = {clock: mean(values) for clock, values in by_clock.items()}
    port_registers = table(needed[2])

    for group, patterns in GROUPS:
        pins = set()
        for port, _, pin in port_registers:
            if port in periods or any(fnmatch(port, pattern) for pattern in LEFT_OUT):
                continue
            if any(fnmatch(port, pattern) for pattern in patterns):
                pins.add(pin)
        if not pins:
            failures.append(f"FAIL {group} {corner}: no flop found on its port paths")
            continue
        unclocked = sorted(pin for pin in pins if pin not in arrivals)
        if unclocked:
            failures.append(f"FAIL {group} {corner}: {len(unclocked)} flops with no clock arrival ({unclocked[0]})")
        clocks = defaultdict(list)
        for pin in pins - set(unclocked):
            clock, arrival = arrivals[pin]
            clocks[clock].append((arrival, pin))
        for clock, found in sorted(clocks.items()):
            times = [arrival for arrival, _ in found]
            clock_mean = clock_means[clock]
            skew, worst = max((abs(arrival - clock_mean), pin) for arrival, pin in found)
            bar = max(SKEW_SHARE * periods[clock], SKEW_FLOOR_PS)
            print(f"{group:6} {corner:6} {clock:8} {len(found):6d} {min(times):8.1f} {mean(times):8.1f} "
                  f"{max(times):8.1f} {clock_mean:10.1f} {skew:7.1f} {bar:6.1f}  {worst}")
            if skew > bar:
                failures.append(f"FAIL {group} {corner} {clock}: skew {skew:.1f} ps against the mean of "
                                f"{clock_mean:.1f} ps, over {bar:.1f} ps, at {worst}")
print("(ps)")
print()
for failure in failures:
    print(failure)
print(f"port_clocks: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
