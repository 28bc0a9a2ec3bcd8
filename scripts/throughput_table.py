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
START = re.compile(r"^\[(\d+)\] workload \d+, traffic manager \w+, warm-up (\d+), window (\d+) cycles\s*$", re.MULTILINE)
SAMPLE = re.compile(r"^\[(\d+)\] occupancy: (.*)$", re.MULTILINE)
SAMPLE_TEXT = re.compile(r"^(\d+) cells held, oldest waiting (\d+) cycles, (\d+) beats written, (\d+) read\s*$")
WINDOW = re.compile(r"^\[\d+\] window of (\d+) cycles: (\d+) beats written, (\d+) read\s*$", re.MULTILINE)
# beats that the occupancy samples at the window's edges may differ from the window's own count by
EDGE_TOLERANCE = 16

parser = argparse.ArgumentParser()
parser.add_argument("logs", nargs="+", type=Path, help="logs named w<workload>_<manager>_s<seed>.log")
parser.add_argument("--max-drift", type=int, default=64,
                    help="cells held may change by this many over the window, or the run is marked as drifting")
parser.add_argument("--span", type=int, default=0,
                    help="also give the lowest and highest figure of any stretch of this many cycles inside the"
                         " window, from the occupancy samples")
arguments = parser.parse_args()


def stretches(text, span):
    """Lowest and highest beats written and read per 1,000 cycles over any stretch of span cycles that starts
    at an occupancy sample inside the window, with the cycle that each starts at; or a list of problems."""
    start = START.search(text)
    if not start:
        return None, ["no line naming the warm-up and window"]
    first = int(start.group(1)) + int(start.group(2))
    last = first + int(start.group(3))
    samples = {}
    problems = []
    for match in SAMPLE.finditer(text):
        fields = SAMPLE_TEXT.match(match.group(2))
        if not fields:
            problems.append(f"unparsed occupancy line at cycle {match.group(1)}")
            continue
        samples[int(match.group(1))] = (int(fields.group(3)), int(fields.group(4)))
    inside = sorted(cycle for cycle in samples if first <= cycle <= last)
    if not inside or inside[0] != first or inside[-1] != last:
        problems.append(f"no occupancy sample at the window's edges, cycles {first} and {last}")
    elif len(inside) < 2:
        problems.append("fewer than two occupancy samples in the window")
    else:
        steps = {later - earlier for earlier, later in zip(inside, inside[1:])}
        if len(steps) != 1:
            problems.append(f"occupancy samples at uneven intervals: {sorted(steps)}")
        elif span % steps.pop() or span > last - first:
            problems.append(f"a stretch of {span} cycles is no whole number of sample intervals in the window")
    window = WINDOW.search(text)
    if not window:
        problems.append("no window count")
    elif not problems:
        counted = (int(window.group(2)), int(window.group(3)))
        sampled = tuple(samples[last][k] - samples[first][k] for k in (0, 1))
        if any(abs(a - b) > EDGE_TOLERANCE for a, b in zip(counted, sampled)):
            problems.append(f"occupancy samples give {sampled[0]} and {sampled[1]} beats over the window, "
                            f"the window's count {counted[0]} and {counted[1]}")
    if problems:
        return None, problems
    rates = []
    for cycle in inside:
        if cycle + span in samples and cycle + span <= last:
            rates.append(tuple((samples[cycle + span][k] - samples[cycle][k]) * 1000 // span for k in (0, 1))
                         + (cycle,))
    return {"written": (min(rate[0] for rate in rates), max(rate[0] for rate in rates)),
            "read": (min(rate[1] for rate in rates), max(rate[1] for rate in rates)),
            "lowest": min(rates), "count": len(rates)}, []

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
    if arguments.span and not problems:
        spread, spread_problems = stretches(text, arguments.span)
        problems.extend(spread_problems)
        figures["stretches"] = spread
    faults.extend(f"{log.name}: {problem}" for problem in problems)
    runs.setdefault(key, {})[seed] = None if problems else figures


def span(values):
    low = min(values)
    high = max(values)
    return str(low) if low == high else f"{low}-{high}"


header = ("workload", "manager", "written per seed", "read per seed", "lowest port read", "held at start",
          "held at end", "oldest cell", "no request", "request waiting", "empty", "dropped", "note")
if arguments.span:
    header = header[:4] + (f"written, {arguments.span}", f"read, {arguments.span}") + header[4:]
summary = {}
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
    steady = summary.setdefault(workload, {"runs": 0, "drifting": 0, "failed": 0, "window": [], "stretches": []})
    steady["drifting"] += len(drifting)
    steady["failed"] += len(failed)
    for seed, figures in good.items():
        if seed in drifting:
            continue
        steady["runs"] += 1
        steady["window"].append(figures["tm_write_beats_per_kcycle"])
        steady["window"].append(figures["tm_read_beats_per_kcycle"])
        if arguments.span:
            steady["stretches"].append((figures["stretches"], manager, seed))
        for figure in ("tm_write_beats_per_kcycle", "tm_read_beats_per_kcycle"):
            if figure not in lowest or figures[figure] < lowest[figure][0]:
                lowest[figure] = (figures[figure], workload, manager, seed)
    values = list(good.values())
    spread = ()
    if arguments.span:
        spread = tuple(f"{min(figures['stretches'][kind][0] for figures in values)}-"
                       f"{max(figures['stretches'][kind][1] for figures in values)}" for kind in ("written", "read"))
    rows.append((
        str(workload),
        manager,
        " ".join(str(figures["tm_write_beats_per_kcycle"]) for figures in values),
        " ".join(str(figures["tm_read_beats_per_kcycle"]) for figures in values),
    ) + spread + (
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
for workload, steady in sorted(summary.items()):
    if not steady["runs"]:
        print(f"workload {workload}: no steady run")
        continue
    line = (f"workload {workload}: {steady['runs']} steady runs ({steady['drifting']} drifting and "
            f"{steady['failed']} failed left out), written and read over the window "
            f"{min(steady['window'])} to {max(steady['window'])}")
    if arguments.span:
        count = sum(spread["count"] for spread, _, _ in steady["stretches"])
        low = min(min(spread["written"][0], spread["read"][0]) for spread, _, _ in steady["stretches"])
        high = max(max(spread["written"][1], spread["read"][1]) for spread, _, _ in steady["stretches"])
        spread, manager, seed = min(steady["stretches"], key=lambda entry: entry[0]["lowest"])
        line += (f"; over {count} stretches of {arguments.span} cycles {low} to {high}, lowest written "
                 f"{spread['lowest'][0]} from cycle {spread['lowest'][2]} ({manager}, seed {seed})")
    print(line)
for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(f"throughput_table: FAIL, {len(faults)} faults in {len(arguments.logs)} logs")
print(f"throughput_table: PASS, {len(arguments.logs)} runs")
