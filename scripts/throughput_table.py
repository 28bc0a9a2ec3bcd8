#!/usr/bin/env python3
"""Table of the steady-state throughput runs of the testbench, from their logs."""

import argparse
import re
import sys
from pathlib import Path

FIGURES = (
    "tm_window_cycles",
    "tm_write_beats_per_kcycle",
    "tm_read_beats_per_kcycle",
    "tm_lowest_port_read_beats_per_kcycle",
    "tm_cells_held_start",
    "tm_cells_held_end",
    "tm_oldest_cell_cycles",
    "tm_request_idle_per_kcycle",
    "tm_request_waiting_per_kcycle",
    "tm_empty_responses",
    "tm_packets_dropped",
)
LOG_NAME = re.compile(r"^w(\d+)_(\w+)_s(\d+)\.log$")
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$", re.MULTILINE)
RUN = re.compile(r"workload (\d+), traffic manager (\w+),")

parser = argparse.ArgumentParser()
parser.add_argument("logs", nargs="+", type=Path, help="logs named w<workload>_<manager>_s<seed>.log")
parser.add_argument("--max-drift", type=int, default=64,
                    help="cells held may change by this many over the window, or the run is marked as drifting")
arguments = parser.parse_args()

runs = {}
faults = []
for log in arguments.logs:
    name = LOG_NAME.match(log.name)
    if not name:
        sys.exit(f"throughput_table: {log} is not named w<workload>_<manager>_s<seed>.log")
    key = (int(name.group(1)), name.group(2))
    seed = int(name.group(3))
    if not log.is_file():
        faults.append(f"{log.name}: no log")
        runs.setdefault(key, {})[seed] = None
        continue
    text = log.read_text(errors="replace")
    figures = {match.group(1): int(match.group(2)) for match in FIGURE.finditer(text)}
    run = RUN.search(text)
    problems = [f"no FIGURE {figure}" for figure in FIGURES if figure not in figures]
    if run and (int(run.group(1)), run.group(2)) != key:
        problems.append(f"ran workload {run.group(1)} with {run.group(2)}")
    if not re.search(r"^BENCH PASS\s*$", text, re.MULTILINE):
        failure = re.search(r"^BENCH FAIL .*$", text, re.MULTILINE)
        problems.append(failure.group(0) if failure else "no BENCH PASS")
    faults.extend(f"{log.name}: {problem}" for problem in problems)
    runs.setdefault(key, {})[seed] = None if problems else figures


def span(values):
    low = min(values)
    high = max(values)
    return str(low) if low == high else f"{low}-{high}"


header = ("workload", "manager", "written per seed", "read per seed", "lowest port read", "held at start",
          "held at end", "oldest cell", "no request", "request waiting", "empty", "dropped", "note")
rows = []
lowest = {}
for (workload, manager), seeds in sorted(runs.items()):
    good = {seed: figures for seed, figures in sorted(seeds.items()) if figures}
    failed = sorted(seed for seed, figures in seeds.items() if not figures)
    note = []
    if failed:
        note.append("failed: seed " + " ".join(str(seed) for seed in failed))
    if not good:
        rows.append((str(workload), manager) + ("-",) * (len(header) - 3) + ("; ".join(note),))
        continue
    drifting = [seed for seed, figures in good.items()
                if abs(figures["tm_cells_held_end"] - figures["tm_cells_held_start"]) > arguments.max_drift]
    if drifting:
        note.append("drifting: seed " + " ".join(str(seed) for seed in drifting))
    for seed, figures in good.items():
        if seed in drifting:
            continue
        for figure in ("tm_write_beats_per_kcycle", "tm_read_beats_per_kcycle"):
            if figure not in lowest or figures[figure] < lowest[figure][0]:
                lowest[figure] = (figures[figure], workload, manager, seed)
    values = list(good.values())
    rows.append((
        str(workload),
        manager,
        " ".join(str(figures["tm_write_beats_per_kcycle"]) for figures in values),
        " ".join(str(figures["tm_read_beats_per_kcycle"]) for figures in values),
        str(min(figures["tm_lowest_port_read_beats_per_kcycle"] for figures in values)),
        span([figures["tm_cells_held_start"] for figures in values]),
        span([figures["tm_cells_held_end"] for figures in values]),
        str(max(figures["tm_oldest_cell_cycles"] for figures in values)),
        span([figures["tm_request_idle_per_kcycle"] for figures in values]),
        span([figures["tm_request_waiting_per_kcycle"] for figures in values]),
        str(sum(figures["tm_empty_responses"] for figures in values)),
        str(sum(figures["tm_packets_dropped"] for figures in values)),
        "; ".join(note),
    ))

windows = sorted({figures["tm_window_cycles"] for seeds in runs.values() for figures in seeds.values() if figures})
print("beats per 1,000 cycles over a window of " + (" or ".join(str(window) for window in windows) or "no") + " cycles;"
      " cells held by the scoreboard; oldest cell in cycles; port-cycles per 1,000 cycles with no request up and"
      " with a request up but not taken; empty responses and dropped packets summed over the seeds")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
for row in [header] + rows:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
for figure, what in (("tm_write_beats_per_kcycle", "written"), ("tm_read_beats_per_kcycle", "read")):
    if figure in lowest:
        value, workload, manager, seed = lowest[figure]
        print(f"lowest {what} in steady state: {value} (workload {workload}, {manager}, seed {seed})")
for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(f"throughput_table: FAIL, {len(faults)} faults in {len(arguments.logs)} logs")
print(f"throughput_table: PASS, {len(arguments.logs)} runs")
