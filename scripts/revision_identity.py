#!/usr/bin/env python3
"""Compares the outline, pins and macro placement of two layouts of one level."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from layout_files import read_def, read_lef_sizes

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="DEF of the earlier revision")
parser.add_argument("candidate", help="DEF of the later revision")
parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF of every macro master the level holds")
parser.add_argument("--shown", type=int, default=10, help="differences printed a group")
arguments = parser.parse_args()

macro_masters = set(read_lef_sizes(arguments.macro_lef))
reference = read_def(arguments.reference)
candidate = read_def(arguments.candidate)


def pin_table(layout):
    return {name: (pin["layer"], pin["shape"], pin["x"], pin["y"], pin["orient"]) for name, pin in layout["pins"].items()}


def macro_table(layout):
    return {name: (component["master"], component["x"], component["y"], component["orient"])
            for name, component in layout["components"].items() if component["master"] in macro_masters}


def compare(label, first, second):
    differences = []
    for name in sorted(set(first) | set(second)):
        if name not in second:
            differences.append(f"{name} only in the reference")
        elif name not in first:
            differences.append(f"{name} only in the candidate")
        elif first[name] != second[name]:
            differences.append(f"{name}: {first[name]} against {second[name]}")
    print(f"{'PASS' if not differences else 'FAIL'} {label}: {len(first)} and {len(second)}, "
          f"{len(differences)} differ")
    for line in differences[:arguments.shown]:
        print(f"  {line}")
    return len(differences)


failed = 0
failed += compare("outline", {"DIEAREA": tuple(reference["die"])}, {"DIEAREA": tuple(candidate["die"])})
failed += compare("pins", pin_table(reference), pin_table(candidate))
macros = macro_table(reference)
if not macros:
    print(f"FAIL macros: none of {sorted(macro_masters)} in {arguments.reference}")
    failed += 1
failed += compare("macros", macros, macro_table(candidate))

print(f"revision_identity: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
