#!/usr/bin/env python3
"""Writes the file list and chain plan for a gate-level simulation of a netlist."""

import argparse
import re
from pathlib import Path

CLOCKS = ("clk", "reg_clk")
TOPS = ("pbuf_bank_group", "pbuf_slice")


def chain_lengths(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"set scan_chain\((\d+)\) \[list (.*)\]\s*$", line)
        if match:
            lengths[int(match.group(1))] = len(re.findall(r"\{[^}]*\}|\S+", match.group(2)))
    if not lengths:
        raise SystemExit(f"scan_files: no numbered chains in {path}")
    return lengths


def kit_models(paths, out):
    # The kit ships models of the regular threshold cells only. The other flavours have the same function, so
    # we copy the modules under their names and leave out the primitives, which are shared.
    models = []
    for path in paths:
        models.append(Path(path).resolve())
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", Path(path).read_text(), flags=re.M | re.S)
        for flavour in ("L", "SL"):
            copy = out / f"{Path(path).stem}_{flavour}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(copy.resolve())
    return models


def write_file_list(out, files):
    for path in files:
        if not Path(path).is_file():
            raise SystemExit(f"scan_files: no file {path}")
    (out / "files.f").write_text("".join(f"{Path(path).resolve()}\n" for path in files))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain plan written by the scan stitch stage")
    parser.add_argument("--partition-chains", help="the partition's chain plan, for a top that holds partitions")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--chain-clock", action="append", default=[], metavar="CHAIN=CLOCK",
                        help=f"clock of a chain other than {CLOCKS[0]}")
    parser.add_argument("--top", choices=TOPS, default=TOPS[0])
    parser.add_argument("--netlist", required=True, nargs="+")
    parser.add_argument("--cell-models", required=True, nargs="+")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # chain lengths, top chain 4k+j running through chain j of partition k
    lengths = chain_lengths(arguments.chains)
    if arguments.partition_chains:
        inner = chain_lengths(arguments.partition_chains)
        for partition in range(arguments.partitions):
            for chain, length in inner.items():
                number = partition * len(inner) + chain
                if number in lengths:
                    raise SystemExit(f"scan_files: chain {number} is in both plans")
                lengths[number] = length
    if sorted(lengths) != list(range(len(lengths))):
        raise SystemExit(f"scan_files: chains are not numbered 0 to {len(lengths) - 1}: {sorted(lengths)}")

    # clock of each chain, as an index into CLOCKS
    clocks = [0] * len(lengths)
    for setting in arguments.chain_clock:
        chain, _, clock = setting.partition("=")
        if not chain.isdigit() or int(chain) not in lengths or clock not in CLOCKS:
            raise SystemExit(f"scan_files: bad chain clock {setting}")
        clocks[int(chain)] = CLOCKS.index(clock)

    values = ", ".join(str(lengths[index]) for index in sorted(lengths))
    define = "`define SCAN_SLICE\n" if arguments.top == "pbuf_slice" else ""
    (out / "scan_chain_plan.sv").write_text(
        define +
        "package scan_chain_plan;\n"
        f"  localparam int CHAINS = {len(lengths)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{values}}};\n"
        f"  localparam int CLOCK [CHAINS] = '{{{', '.join(str(clock) for clock in clocks)}}};\n"
        "endpackage\n")
    print("scan_files: chain lengths " + " ".join(
        f"{index}:{lengths[index]}" + (f"@{CLOCKS[clocks[index]]}" if clocks[index] else "") for index in sorted(lengths)))

    files = kit_models(arguments.cell_models, out) + arguments.macro_models + [out / "scan_chain_plan.sv"]
    write_file_list(out, files + arguments.netlist + [arguments.testbench])


if __name__ == "__main__":
    main()
