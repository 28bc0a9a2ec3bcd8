#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and macros."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[], help="masters that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so they are replaced by absolute ones.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    # placed masters, not the via cells that the DEF brings
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    masters = {layout.cell(index).name for index in top.each_child_cell()} & macros

    # cell layouts
    found = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in masters or cell.name in found:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            found.add(cell.name)

    black_box = re.compile("|".join(f"(?:{name})" for name in args.black_box)) if args.black_box else None
    missing = sorted(name for name in masters - found if not (black_box and black_box.fullmatch(name)))
    if missing:
        print(f"merge_gds: no layout for {len(missing)} masters: {' '.join(missing[:20])}")
        return 1

    # no date stamps, so that the same database always streams to the same file
    save = db.SaveLayoutOptions()
    save.set_format_from_filename(args.out)
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"merge_gds: {top.name}, {len(found)} masters with layouts, {len(masters - found)} black boxes, "
          f"{sum(1 for _ in top.each_inst())} instances")
    print(f"merge_gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
