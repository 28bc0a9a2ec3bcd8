#!/usr/bin/env python3
"""Writes the file list and chain lengths for the scan shift simulation of a netlist."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="chain plan written by the scan stitch stage")
parser.add_argument("--netlist", required=True)
parser.add_argument("--cell-models", required=True, nargs="+")
parser.add_argument("--macro-models", nargs="*", default=[])
parser.add_argument("--testbench", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

# chain lengths from the plan
lengths = {}
for line in open(arguments.chains):
    match = re.match(r"set scan_chain\((\d+)\) \[list (.*)\]\s*$", line)
    if match:
        lengths[int(match.group(1))] = len(re.findall(r"\{[^}]*\}|\S+", match.group(2)))
if not lengths or sorted(lengths) != list(range(len(lengths))):
    raise SystemExit(f"scan_files: no numbered chains in {arguments.chains}")
values = ", ".join(str(lengths[index]) for index in sorted(lengths))
(out / "scan_chain_plan.sv").write_text(
    "package scan_chain_plan;\n"
    f"  localparam int CHAINS = {len(lengths)};\n"
    f"  localparam int LENGTH [CHAINS] = '{{{values}}};\n"
    "endpackage\n")
print("scan_files: chain lengths " + " ".join(f"{index}:{lengths[index]}" for index in sorted(lengths)))

# kit models for the low and super-low threshold cells
# The kit ships models of the regular threshold cells only. The other flavours have the same function, so
# we copy the modules under their names and leave out the primitives, which are shared.
models = []
for path in arguments.cell_models:
    models.append(Path(path).resolve())
    text = re.sub(r"^primitive\b.*?^endprimitive\b", "", Path(path).read_text(), flags=re.M | re.S)
    for flavour in ("L", "SL"):
        copy = out / f"{Path(path).stem}_{flavour}.v"
        copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        models.append(copy.resolve())

files = models + [Path(path).resolve() for path in arguments.macro_models]
files += [(out / "scan_chain_plan.sv").resolve(), Path(arguments.netlist).resolve(), Path(arguments.testbench).resolve()]
(out / "files.f").write_text("".join(f"{path}\n" for path in files))
