#!/usr/bin/env python3
"""Checks a placed level and its settings against the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
import tomllib

from floorplan import base_name, bit_index, read_settings, tcl_words
from layout_files import read_def, read_lefs

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# the specification's targets for the partition
PARTITION_UTILIZATION = 0.48
CHANNEL_WIDTH = 10.0
PARTITION_CHAINS = {"clk": 4}
TOP_CHAINS = {"clk": 3, "reg_clk": 1}
CHAINS_PER_PARTITION = 4
CLOCK_CELLS = ("BUF", "INV", "ICG", "CKINV", "HB")
EDGE_TOLERANCE = 0.5


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, label, detail):
        print(f"{'PASS' if passed else 'FAIL'} {label}: {detail}")
        if not passed:
            self.failures += 1


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_edge(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_TOLERANCE else "inside"


def check_utilization(layout, masters, settings, target, report, region=None):
    macros = {name: c for name, c in layout["components"].items() if masters[c["master"]].get("block")}
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    if region:
        core = (region[0], core[1], region[1], core[3])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    for component in layout["components"].values():
        master = masters[component["master"]]
        if component["x"] is None:
            continue
        area = master["width"] * master["height"]
        centre_x = component["x"] + master["width"] / 2
        if not core[0] <= centre_x <= core[2]:
            continue
        if master.get("block"):
            low, high = max(core[0], component["x"]), min(core[2], component["x"] + master["width"])
            macro_area += max(0.0, high - low) * master["height"]
        elif not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += area
    utilization = cell_area / (core_area - macro_area)
    report.check(settings["fp_util_target"] <= target, "utilization setting",
                 f"{100 * settings['fp_util_target']:.0f}% (at most {100 * target:.0f}%)")
    report.check(utilization <= target, "utilization",
                 f"{cell_area:.1f} um2 of cells in {core_area - macro_area:.1f} um2 left by the macros: "
                 f"{100 * utilization:.1f}% (at most {100 * target:.0f}%)")
    return macros


def check_keepouts(layout, masters, macros, halo, report):
    boxes = []
    for name, macro in macros.items():
        left, bottom, right, top = box(macro, masters)
        boxes.append((name, (left - halo + 0.001, bottom - halo + 0.001, right + halo - 0.001, top + halo - 0.001)))
    inside = []
    for name, component in layout["components"].items():
        master = masters[component["master"]]
        if master.get("block") or component["x"] is None:
            continue
        cell = box(component, masters)
        inside += [(name, macro) for macro, keepout in boxes if overlaps(cell, keepout)]
    report.check(not inside, "keep-outs", f"{len(inside)} cells within {halo} um of a macro"
                 + (f", first {inside[0][0]} at {inside[0][1]}" if inside else ""))
    unplaced = [name for name, macro in macros.items() if macro["status"] != "FIXED"]
    report.check(not unplaced, "macros fixed", f"{len(macros) - len(unplaced)} of {len(macros)} fixed")


def check_macros_legal(layout, masters, macros, report):
    die = layout["die"]
    illegal = []
    for name, macro in macros.items():
        left, bottom, right, top = box(macro, masters)
        if left < die[0] or bottom < die[1] or right > die[2] or top > die[3]:
            illegal.append(f"{name} outside the die")
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(box(macros[first], masters), box(macros[second], masters)):
                illegal.append(f"{first} overlaps {second}")
    report.check(not illegal, "macros legal", f"{len(macros)} macros inside the die and apart"
                 if not illegal else "; ".join(illegal))



def check_layers(layout, settings, top_layer, report):
    report.check(settings["route_layer_max"] == top_layer, "routing layer setting",
                 f"{settings['route_layer_max']} (the level's top layer is {top_layer})")
    top = LAYER_ORDER.index(top_layer)
    high = sorted({pin["layer"] for pin in layout["pins"].values() if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > top})
    report.check(not high, "routing layers", f"pins up to {top_layer}" + (f", found {' '.join(high)}" if high else ""))


def clock_root(layout, masters, drivers, inst, pin):
    for _ in range(64):
        net = layout["component_pins"].get((inst, pin))
        if net is None:
            return "none"
        ports = [port for inst, port in layout["nets"][net] if inst == "PIN"]
        if ports:
            return ports[0]
        if net not in drivers:
            return "none"
        inst, _output = drivers[net]
        master = layout["components"][inst]["master"]
        if not master.startswith(CLOCK_CELLS):
            return "none"
        pin = "CLK" if "CLK" in masters[master]["pins"] else "A"
    return "none"


def buffered_loads(layout, net, wanted):
    """Loads on pin `wanted` of a net and of the buffer tree behind it, with every net reached."""
    loads, reached, queue = [], set(), [net]
    while queue:
        net = queue.pop()
        if net is None or net in reached:
            continue
        reached.add(net)
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                continue
            master = layout["components"][inst]["master"]
            if pin == wanted:
                loads.append(inst)
            elif pin == "A" and master.startswith(("BUF", "INV", "HB", "CKINV")):
                queue.append(layout["component_pins"].get((inst, "Y")))
    return loads, reached


def trace_chains(layout, masters, settings, report):
    drivers = {}
    layout["component_pins"] = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            layout["component_pins"][(inst, pin)] = net
            master = masters[layout["components"][inst]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
    flops = {name for name, c in layout["components"].items() if c["master"].startswith("SDF")}
    plain = [name for name, c in layout["components"].items()
             if re.match(r"DFF|DHL|DLL", c["master"]) and not matches(name, settings["scan_exempt"])]
    report.check(not plain, "scan flops", f"{len(flops)} scan flops, {len(plain)} flops without scan"
                 + (f", first {plain[0]}" if plain else ""))

    domains = settings["scan_domains"]
    first = int(settings["scan_first_chain"])
    seen = set()
    for index, domain in enumerate(domains):
        chain = first + index
        port = f"scan_in[{chain}]"
        if port not in layout["pins"]:
            report.check(False, f"chain {chain}", f"no port {port}")
            continue
        net = layout["pins"][port]["net"]
        members, clocks = [], set()
        while True:
            loads, reached = buffered_loads(layout, net, "SI")
            if len(loads) != 1 or loads[0] in members:
                break
            members.append(loads[0])
            clocks.add(clock_root(layout, masters, drivers, loads[0], "CLK"))
            net = layout["component_pins"].get((loads[0], "QN"))
        # the last QN reaches scan_out through at most one buffer
        reaches = layout["pins"].get(f"scan_out[{chain}]", {}).get("net") in buffered_loads(layout, net, "SI")[1]
        seen.update(members)
        report.check(bool(members) and reaches and clocks == {domain}, f"chain {chain}",
                     f"{len(members)} flops on {' '.join(sorted(clocks)) or 'nothing'} (wanted {domain}), "
                     f"{'reaches' if reaches else 'does not reach'} scan_out[{chain}]")
    left = flops - seen
    report.check(not left, "chain members", f"{len(left)} scan flops on no chain")

    wanted = TOP_CHAINS if "fp_partition" in settings else PARTITION_CHAINS
    counts = {domain: domains.count(domain) for domain in set(domains)}
    report.check(counts == wanted, "chain count",
                 f"{' '.join(f'{n} on {d}' for d, n in sorted(counts.items()))} "
                 f"(wanted {' '.join(f'{n} on {d}' for d, n in sorted(wanted.items()))})")

    # partition chains pass through the top's ports, chain 4k + j on u_group<k>'s bit j
    if "fp_partition" in settings:
        broken = []
        for index, inst in enumerate(settings["fp_partition_instances"]):
            for bit in range(CHAINS_PER_PARTITION):
                chain = index * CHAINS_PER_PARTITION + bit
                into = buffered_loads(layout, layout["pins"][f"scan_in[{chain}]"]["net"], f"scan_in[{bit}]")[0]
                out = buffered_loads(layout, layout["component_pins"].get((inst, f"scan_out[{bit}]")), "")[1]
                if inst not in into or layout["pins"][f"scan_out[{chain}]"]["net"] not in out:
                    broken.append(str(chain))
        report.check(not broken, "partition chains", f"{16 - len(broken)} of 16 reach their partition"
                     + (f", broken {' '.join(broken)}" if broken else ""))


def check_partition(layout, masters, settings, report):
    die = layout["die"]
    macros = check_utilization(layout, masters, settings, PARTITION_UTILIZATION, report)
    check_keepouts(layout, masters, macros, settings["fp_macro_halo"], report)
    check_macros_legal(layout, masters, macros, report)

    # banks west to east: mirrored, plain, mirrored, plain
    banks = sorted(macros.values(), key=lambda macro: macro["x"])
    wanted = ["FN" if index % 2 == 0 else "N" for index in range(len(banks))]
    found = [macro["orient"] for macro in banks]
    report.check(found == wanted, "macro orientation", f"{' '.join(found)} (wanted {' '.join(wanted)})")
    bank_middle = sum(box(macro, masters)[1] + box(macro, masters)[3] for macro in banks) / 2 / len(banks)

    pins = layout["pins"]
    ports = [name for name in pins if pins[name]["x"] is not None and pins[name]["layer"] not in (None,)]
    ports = [name for name in ports if name not in ("VDD", "VSS")]
    wrong = []
    for name in ports:
        if matches(name, settings["pin_north"]):
            wanted_edge = "north"
        elif matches(name, settings["pin_south"]):
            wanted_edge = "south"
        else:
            continue
        if pin_edge(pins[name], die) != wanted_edge:
            wrong.append(f"{name} {pin_edge(pins[name], die)}")
    # the track at the banks' middle belongs to the upper band, as the floorplan gives it
    for band, pairs in (("upper", settings["pin_pairs_upper"]), ("lower", settings["pin_pairs_lower"])):
        for pair in pairs:
            inner_name, outer_name = tcl_words(pair)
            inner = {bit_index(name): pins[name] for name in ports if base_name(name) == inner_name}
            outer = {bit_index(name): pins[name] for name in ports if base_name(name) == outer_name}
            for index, pin in inner.items():
                if pin_edge(pin, die) != "east" or (band == "upper") != (pin["y"] >= bank_middle):
                    wrong.append(f"{inner_name}[{index}] east {band}")
                if index in outer and abs(outer[index]["y"] - pin["y"]) > 0.001:
                    wrong.append(f"{inner_name}[{index}] not level with {outer_name}[{index}]")
            for index, pin in outer.items():
                if pin_edge(pin, die) != "west" or (band == "upper") != (pin["y"] >= bank_middle):
                    wrong.append(f"{outer_name}[{index}] west {band}")
    placed = [name for name in ports if any(matches(name, group) for group in (settings["pin_north"], settings["pin_south"]))
              or any(base_name(name) in tcl_words(pair) for pair in settings["pin_pairs_upper"] + settings["pin_pairs_lower"])]
    report.check(not wrong and len(placed) == len(ports), "pin sides",
                 f"{len(ports)} pins, {len(ports) - len(placed)} without a rule, {len(wrong)} misplaced"
                 + (f", first {wrong[0]}" if wrong else ""))
    clock = pins.get("clk")
    report.check(clock is not None and abs(clock["x"] - (die[0] + die[2]) / 2) < 1.0 and pin_edge(clock, die) == "north",
                 "clock pin", "clk at the middle of the north edge")


def check_top(layout, masters, settings, report):
    die = layout["die"]
    components = layout["components"]
    names = settings["fp_partition_instances"]
    partitions = [components[name] for name in names]
    boxes = [box(part, masters) for part in partitions]
    region = (boxes[1][2], boxes[2][0])
    macros = check_utilization(layout, masters, settings, settings["fp_util_target"], report, region)
    check_keepouts(layout, masters, {n: m for n, m in macros.items() if n not in names}, settings["fp_macro_halo"], report)
    check_keepouts(layout, masters, {n: m for n, m in macros.items() if n in names}, settings["fp_partition_halo"], report)
    check_macros_legal(layout, masters, macros, report)

    wanted = ["FN" if name in settings["fp_partition_mirrored"] else "N" for name in names]
    found = [part["orient"] for part in partitions]
    report.check(found == wanted, "partition orientation", f"{' '.join(found)} (wanted {' '.join(wanted)})")
    channels = [boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2]]
    report.check(max(channels) <= CHANNEL_WIDTH, "channels",
                 f"{channels[0]:.2f} and {channels[1]:.2f} um (at most {CHANNEL_WIDTH:.0f})")

    pins = layout["pins"]
    wrong = []
    for name, pin in pins.items():
        if name in ("VDD", "VSS") or pin["x"] is None:
            continue
        match = re.match(r"(wr|rd|dq)(\d)_", name)
        if matches(name, settings["pin_west"]):
            wanted_edge, span = "west", None
        elif match:
            wanted_edge = "north" if match.group(1) == "wr" else "south"
            span = boxes[int(match.group(2))][0::2]
        elif name == "clk":
            wanted_edge, span = "north", region
        elif matches(name, settings["pin_north_middle"]):
            wanted_edge, span = "north", region
        else:
            wrong.append(f"{name} without a rule")
            continue
        if pin_edge(pin, die) != wanted_edge or (span and not span[0] <= pin["x"] <= span[1]):
            wrong.append(f"{name} {pin_edge(pin, die)} at {pin['x']:.2f}")
    report.check(not wrong, "pin sides", f"{len(pins)} pins, {len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_lefs(arguments.lef)
    layout = read_def(arguments.layout)
    unknown = sorted({c["master"] for c in layout["components"].values()} - set(masters))
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {' '.join(unknown[:5])}")

    report = Report()
    if "fp_partition" in settings:
        check_top(layout, masters, settings, report)
    else:
        check_partition(layout, masters, settings, report)
    with open(arguments.limits, "rb") as limits:
        check_layers(layout, settings, tomllib.load(limits)["routing"]["top_layer"], report)
    trace_chains(layout, masters, settings, report)
    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
