#!/usr/bin/env python3
"""Share of super-low threshold cells in each placed level and in the whole slice."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from layout_files import read_def

# the specification's limit
SLVT_SHARE = 0.28
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True, help="DEF of the partition")
parser.add_argument("--partition-master", default="pbuf_bank_group")
parser.add_argument("--top", required=True, help="DEF of the top")
arguments = parser.parse_args()


def count(layout):
    cells = 0
    slvt = 0
    for component in layout["components"].values():
        match = CELL.search(component["master"])
        if not match or component["master"].startswith(PHYSICAL):
            continue
        cells += 1
        slvt += match.group(1) == "SL"
    return cells, slvt


partition = read_def(arguments.partition)
top = read_def(arguments.top)
copies = sum(component["master"] == arguments.partition_master for component in top["components"].values())
if copies == 0:
    sys.exit(f"slvt_share: FAIL, no {arguments.partition_master} instance in {arguments.top}")

levels = {"partition": count(partition), "top": count(top)}
levels["slice"] = (copies * levels["partition"][0] + levels["top"][0], copies * levels["partition"][1] + levels["top"][1])

# Fill, tap and decap cells have no threshold flavour that matters, so they are left out of both counts.
failed = 0
for level, (cells, slvt) in levels.items():
    if cells == 0:
        print(f"FAIL {level}: no standard cells")
        failed += 1
        continue
    share = slvt / cells
    passed = share <= SLVT_SHARE
    failed += not passed
    label = f" ({copies} partitions and the top)" if level == "slice" else ""
    print(f"{'PASS' if passed else 'FAIL'} {level}{label}: {slvt} of {cells} cells SLVT, "
          f"{100 * share:.1f}% (at most {100 * SLVT_SHARE:.0f}%)")

print(f"slvt_share: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
