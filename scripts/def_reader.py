"""DEF reading shared by the layout checks: outline, pins and placed components."""

import re


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {
        "path": path,
        "die": [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))],
        "components": {},
        "pins": {},
    }

    # components
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        layout["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    # pins: the first port's first shape
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)){2})", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        shape = None
        if layer:
            corners = re.findall(r"-?\d+", layer.group(2))
            shape = tuple(int(value) / scale for value in corners)
        layout["pins"][unescape(match.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "shape": shape,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    return layout


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[:2] == ["END", master]:
                master = None
    return sizes
