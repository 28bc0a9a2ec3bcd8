#!/usr/bin/env python3
"""Writes the file list and the watched control outputs for the four-state reset simulation."""

import argparse
import re
from pathlib import Path

from scan_files import kit_models, write_file_list

KEYWORDS = r"(?!(?:input|output|inout)\b)"


def output_ports(paths, top):
    missing = [path for path in paths if not Path(path).is_file()]
    if missing:
        raise SystemExit(f"four_state: no file {' '.join(missing)}")
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        match = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, flags=re.S)
        if match:
            break
    else:
        raise SystemExit(f"four_state: no module {top} in the design files")

    ports = []
    declaration = (rf"\boutput\s+(?:(?:wire|logic|reg)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
                   rf"({KEYWORDS}[A-Za-z_]\w*(?:\s*,\s*{KEYWORDS}[A-Za-z_]\w*)*)")
    for found in re.finditer(declaration, match.group(1)):
        high, low, names = found.groups()
        for name in re.split(r"\s*,\s*", names.strip()):
            ports.append((name, None if high is None else (int(high), int(low))))
    if not ports:
        raise SystemExit(f"four_state: {top} has no output ports")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", required=True, nargs="+", help="RTL or netlists, the top's file among them")
    parser.add_argument("--exclude", nargs="*", default=[], help="outputs left unwatched")
    parser.add_argument("--instance", default="four_state_tb.dut")
    parser.add_argument("--cell-models", required=True, nargs="+")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # one watched bit a control output bit
    ports = output_ports(arguments.design, arguments.top)
    unknown = sorted(set(arguments.exclude) - {name for name, _ in ports})
    if unknown:
        raise SystemExit(f"four_state: excluded names that are no outputs of {arguments.top}: {' '.join(unknown)}")
    watched = []
    for name, bits in ports:
        if name in arguments.exclude:
            continue
        if bits is None:
            watched.append((name, f"{arguments.instance}.{name}"))
            continue
        for bit in range(min(bits), max(bits) + 1):
            watched.append((f"{name}[{bit}]", f"{arguments.instance}.{name}[{bit}]"))
    print(f"four_state: {len(watched)} control output bits of {arguments.top}, "
          f"{len(arguments.exclude)} outputs left out: {' '.join(arguments.exclude)}")

    names = ",\n    ".join(f'"{name}"' for name, _ in watched)
    values = ",\n    ".join(signal for _, signal in reversed(watched))
    (out / "four_state_outputs.sv").write_text(
        "package four_state_plan;\n"
        f"  localparam int CONTROLS = {len(watched)};\n"
        f"  localparam string NAME [CONTROLS] = '{{\n    {names}\n  }};\n"
        "endpackage\n\n"
        "module four_state_outputs (\n"
        "  output wire [four_state_plan::CONTROLS-1:0] value\n"
        ");\n"
        f"  assign value = {{\n    {values}\n  }};\n"
        "endmodule\n")

    files = kit_models(arguments.cell_models, out) + arguments.macro_models + [out / "four_state_outputs.sv"]
    write_file_list(out, files + arguments.design + [arguments.testbench])


if __name__ == "__main__":
    main()
