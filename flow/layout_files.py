"""Reading of LEF sizes and DEF layouts, shared by the layout checks."""

import re

from floorplan import ROW_HEIGHT


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "pins": {}, "width": 0.0, "height": 0.0, "block": False}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                master["width"], master["height"] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    outline = re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not outline or not components:
        raise SystemExit(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    layout["dbu"] = float(units.group(1))
    dbu = layout["dbu"]
    die = [float(value) / dbu for value in outline.groups()]
    layout["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups())
        layout["rows"].append((x / dbu, y / dbu, (x + count_x * step_x) / dbu, (y + (count_y - 1) * step_y) / dbu + ROW_HEIGHT))

    for statement in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", match.group(3))
        layout["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / dbu if place else None,
            "y": float(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        # the first port's first shape
        layer = re.search(r"LAYER\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)){2})?", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
        shape = None
        if layer and layer.group(2):
            shape = tuple(int(value) / dbu for value in re.findall(r"-?\d+", layer.group(2)))
        layout["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "shape": shape,
            "x": float(place.group(2)) / dbu if place else None,
            "y": float(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        layout["nets"][unescape(match.group(1))] = [(unescape(inst), unescape(pin)) for inst, pin in connections]
    return layout


def read_lef_sizes(paths):
    return {name: (master["width"], master["height"]) for name, master in read_lefs(paths).items()}
