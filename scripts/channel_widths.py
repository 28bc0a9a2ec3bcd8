#!/usr/bin/env python3
"""Widths of the channels between neighbouring partitions at the top."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from layout_files import read_def, read_lef_sizes

# the specification's limit, um
CHANNEL_WIDTH = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="placed DEF of the top")
parser.add_argument("--lef", required=True, help="LEF of the partition")
parser.add_argument("--master", default="pbuf_bank_group")
arguments = parser.parse_args()

sizes = read_lef_sizes([arguments.lef])
if arguments.master not in sizes:
    sys.exit(f"channel_widths: FAIL, no size for {arguments.master} in {arguments.lef}")
width, height = sizes[arguments.master]

partitions = []
for name, component in read_def(arguments.layout)["components"].items():
    if component["master"] != arguments.master:
        continue
    if component["x"] is None:
        sys.exit(f"channel_widths: FAIL, {name} is not placed")
    span = height if component["orient"] in ("E", "W", "FE", "FW") else width
    partitions.append((component["x"], component["x"] + span, name))
partitions.sort()
if len(partitions) != 4:
    sys.exit(f"channel_widths: FAIL, {len(partitions)} partitions where the slice has 4")

# P0 to P1 and P2 to P3; the top region lies between P1 and P2
failed = 0
for west, east in ((0, 1), (2, 3)):
    gap = partitions[east][0] - partitions[west][1]
    passed = 0.0 <= gap <= CHANNEL_WIDTH
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'} P{west} to P{east} ({partitions[west][2]} to {partitions[east][2]}): "
          f"{gap:.3f} um (at most {CHANNEL_WIDTH:.0f})")

print(f"channel_widths: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
