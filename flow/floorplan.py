#!/usr/bin/env python3
"""Outline, macro places and pins of one level, written as a Tcl plan."""

import fnmatch
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# track offset and pitch across each pin layer's direction (the platform's make_tracks)
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}
LAYER_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032}


def tcl_words(text):
    words, depth, word = [], 0, ""
    for char in text.strip():
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*)$", line)
        if not match:
            continue
        value = match.group(2).strip()
        if value.startswith("{"):
            settings[match.group(1)] = tcl_words(value[1:-1])
        else:
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def snap(value, grid, origin=0.0, up=False):
    steps = (value - origin) / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(origin + steps * grid, 3)


def base_name(port):
    return port.split("[")[0]


def bit_index(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else 0


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def natural(port):
    return (base_name(port), bit_index(port))


def scan_area(facts):
    area = 0.0
    for master in facts["masters"].values():
        area += master["count"] * (master["twin_area"] or master["area"])
    return area


def track_slots(layers, low, high, step, blocked):
    slots = []
    for layer in layers:
        offset, pitch = TRACKS[layer]
        position = snap(low, pitch, offset, up=True)
        while position <= high:
            if not any(abs(position - centre) < half for centre, half in blocked.get(layer, [])):
                slots.append((position, layer))
            position = round(position + step * pitch, 3)
    return sorted(slots)


def spread(slots, count, label):
    if count > len(slots):
        sys.exit(f"floorplan: {count} pins of {label} need more than the {len(slots)} free tracks")
    if count == 0:
        return []
    return [slots[int(i * len(slots) / count + len(slots) / count / 2)] for i in range(count)]


# the grid's offset gives the centre of the first strap of a pair
def strap_keepouts(start, end, offset, pitch, width, pair_spacing, clearance=0.1):
    keepouts, position = [], start + offset
    while position <= end:
        for strap in (position, position + width + pair_spacing):
            keepouts.append((strap, width / 2 + clearance))
        position += pitch
    return keepouts


class Plan:
    def __init__(self):
        self.lines = []

    def add(self, line=""):
        self.lines.append(line)

    def pin(self, name, layer, x, y, edge, depth):
        width = LAYER_WIDTH[layer]
        size = f"{depth} {width}" if edge in ("west", "east") else f"{width} {depth}"
        self.add(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -pin_size {{{size}}}")


def partition_plan(facts, settings, plan):
    ports = sorted((port["name"] for port in facts["ports"]), key=natural)
    banks = sorted(facts["macros"], key=lambda macro: macro["name"])
    bank_width = banks[0]["width"]
    bank_height = banks[0]["height"]
    macro_area = sum(macro["width"] * macro["height"] for macro in banks)

    # outline: the bank row sets the width, and the height holds the later netlist at its utilization
    # The routed layout holds more cell area than the netlist (port, clock, repair and hold buffers), so the
    # netlist's area is scaled by the growth that the routed a0 partition measured.
    margin = settings["fp_core_margin"]
    cell_area = scan_area(facts)
    later_area = cell_area * (1 + settings["fp_later_cells"] / facts["cell_count"])
    layout_area = later_area * settings["fp_layout_growth"]
    halo = settings["fp_macro_halo"]
    edge = settings["fp_edge_margin"]
    gap = settings["fp_middle_gap"]
    # a channel holds the hold buffers of both banks' inputs, which face it
    hold_area = 2 * banks[0]["inputs"] * settings["fp_hold_buffers_per_input"] * settings["fp_hold_buffer_area"]
    least_channel = 2 * halo + hold_area / settings["fp_channel_density"] / bank_height
    least_width = len(banks) * bank_width + 2 * edge + gap + 2 * least_channel
    core_width = snap(least_width, SITE_WIDTH, up=True)
    # the die width is an odd number of half M5 pitches, so that a mirrored copy keeps its north pins on track
    width = snap(core_width + 2 * margin - 0.024, 0.048, up=True) + 0.024
    width = round(width, 3)
    if "fp_frozen_width" in settings:
        print(f"floorplan: derived die width {width:.3f} um, frozen at {settings['fp_frozen_width']:.3f}")
        width = settings["fp_frozen_width"]
        core_width = snap(width - 2 * margin, SITE_WIDTH)
    core_needed = (layout_area / settings["fp_util_target"] + macro_area) / core_width
    rows = max(math.ceil(core_needed / ROW_HEIGHT - 1e-9),
               math.floor((settings["fp_least_height"] - 2 * margin) / ROW_HEIGHT + 1e-9))
    height = round(rows * ROW_HEIGHT + 2 * margin, 3)
    if "fp_frozen_height" in settings:
        print(f"floorplan: derived die height {height:.3f} um, frozen at {settings['fp_frozen_height']:.3f}")
        height = settings["fp_frozen_height"]
        rows = math.floor((height - 2 * margin) / ROW_HEIGHT + 1e-9)
    core_height = round(rows * ROW_HEIGHT, 3)
    left = margin
    channel = (core_width - len(banks) * bank_width - 2 * edge - gap) / 2

    # bank row, pin edges facing a channel in each pair
    north_area = sum(area for unit, area in facts["units"].items() if matches(unit, settings["fp_north_units"]))
    south_area = sum(area for unit, area in facts["units"].items() if matches(unit, settings["fp_south_units"]))
    north_share = north_area / (north_area + south_area) if north_area + south_area > 0 else 0.5
    north_share = min(max(north_share, 0.35), 0.65)
    spare = core_height - bank_height
    bank_y = snap(margin + spare * (1 - north_share), 2.16, 0.0)
    if "fp_frozen_bank_y" in settings:
        print(f"floorplan: derived bank y {bank_y:.2f} um, frozen at {settings['fp_frozen_bank_y']:.2f}")
        bank_y = settings["fp_frozen_bank_y"]
    positions = []
    x = left + edge
    for index, bank in enumerate(banks):
        orientation = "MY" if index % 2 == 0 else "R0"
        positions.append((bank["name"], snap(x, SITE_WIDTH, left), bank_y, orientation))
        x += bank_width + (channel if index % 2 == 0 else gap)

    free_area = core_width * core_height - macro_area
    print(f"floorplan: cells {facts['cell_count']}, area {facts['cell_area']:.1f} um2, with scan flops {cell_area:.1f}, "
          f"later netlist {later_area:.1f}, routed later netlist {layout_area:.1f}")
    print(f"floorplan: die {width:.3f} x {height:.3f} um, core {core_width:.3f} x {core_height:.3f}, "
          f"utilization {cell_area / free_area:.3f} now, {later_area / free_area:.3f} later, "
          f"routed {cell_area * settings['fp_layout_growth'] / free_area:.3f} now, {layout_area / free_area:.3f} later")
    print(f"floorplan: banks at y {bank_y:.2f}, north share {north_share:.2f}, channels {channel:.2f} um "
          f"(at least {least_channel:.2f} for {hold_area:.1f} um2 of hold buffers), edges {edge:.2f}, middle {gap:.2f}")

    plan.add("# outline")
    plan.add(f"initialize_floorplan -die_area {{0 0 {width} {height}}} "
             f"-core_area {{{left} {margin} {round(left + core_width, 3)} {round(margin + core_height, 3)}}} -site asap7sc7p5t")
    plan.add("source $platform_dir/openRoad/make_tracks.tcl")
    plan.add()
    plan.add("# banks")
    for name, x, y, orientation in positions:
        plan.add(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact")
    plan.add()
    plan.add("# rows cut around the banks")
    plan.add(f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R "
             f"-halo_width_x {halo} -halo_width_y {halo}")
    plan.add()

    # pins clear of the supply straps on their layers
    # At the east and west edges the M6 straps end in supply pins with vias below them, and the top's wires
    # to lane pins close beside them broke end-of-line and spacing rules on M4 and M6, so both layers keep
    # a wider clearance there.
    edge_straps = strap_keepouts(margin, height, settings["pdn_m6_offset"], settings["pdn_m6_pitch"],
                                 settings["pdn_m6_width"], settings["pdn_m6_spacing"], settings["pin_strap_clearance"])
    blocked = {
        "M5": strap_keepouts(left, width, settings["pdn_m5_offset"], settings["pdn_m5_pitch"],
                             settings["pdn_m5_width"], settings["pdn_m5_spacing"]),
        "M4": edge_straps,
        "M6": edge_straps,
    }
    depth = settings["pin_depth"]
    placed = set()

    plan.add("# north and south pins")
    for edge_name, patterns, y in (("north", settings["pin_north"], height - depth / 2), ("south", settings["pin_south"], depth / 2)):
        group = [port for port in ports if matches(port, patterns)]
        middle = [port for port in group if matches(port, settings["pin_middle"])]
        rest = [port for port in group if port not in middle]
        centre = width / 2
        slots = track_slots(settings["pin_layers_vertical"], left + edge, left + core_width - edge, 2, blocked)
        near = sorted(slots, key=lambda slot: abs(slot[0] - centre))
        for port, slot in zip(middle, near):
            plan.pin(port, slot[1], slot[0], y, edge_name, depth)
            slots.remove(slot)
        # other strip pins beside the clock, then the data ports spread over the edge
        strip = [port for port in rest if not matches(port, ["wr_*", "rd_*", "dq_*"])]
        data = [port for port in rest if port not in strip]
        near = sorted(slots, key=lambda slot: abs(slot[0] - centre))[: len(strip)]
        for port, slot in zip(strip, sorted(near)):
            plan.pin(port, slot[1], slot[0], y, edge_name, depth)
            slots.remove(slot)
        for port, slot in zip(data, spread(slots, len(data), edge_name)):
            plan.pin(port, slot[1], slot[0], y, edge_name, depth)
        placed.update(group)

    # lanes and buses: an inner pin sits at the height of the outer pin that it meets in the neighbour
    bank_middle = bank_y + bank_height / 2
    # the lower band stops short of the middle, so that a track there does not go to both bands
    bands = (("upper", settings["pin_pairs_upper"], bank_middle, margin + core_height - 1.0),
             ("lower", settings["pin_pairs_lower"], margin + 1.0, bank_middle - 0.001))
    for band, pairs, low, high in bands:
        plan.add()
        plan.add(f"# {band} lanes, inner edge east and outer edge west")
        columns = []
        for pair in pairs:
            inner_name, outer_name = tcl_words(pair)
            inner = sorted((port for port in ports if base_name(port) == inner_name), key=bit_index)
            outer = sorted((port for port in ports if base_name(port) == outer_name), key=bit_index)
            for index in range(max(len(inner), len(outer))):
                columns.append((inner[index] if index < len(inner) else None, outer[index] if index < len(outer) else None))
        slots = track_slots(settings["pin_layers_horizontal"], low, high, 2, blocked)
        if len(columns) > len(slots):
            slots = track_slots(settings["pin_layers_horizontal"], low, high, 1, blocked)
        for (inner, outer), (y, layer) in zip(columns, spread(slots, len(columns), band)):
            if inner:
                plan.pin(inner, layer, width - depth / 2, y, "east", depth)
                placed.add(inner)
            if outer:
                plan.pin(outer, layer, depth / 2, y, "west", depth)
                placed.add(outer)

    missing = [port for port in ports if port not in placed]
    if missing:
        sys.exit(f"floorplan: no pin rule for {len(missing)} ports: {' '.join(missing[:20])}")
    return {"width": width, "height": height}


def top_plan(facts, settings, plan):
    ports = sorted((port["name"] for port in facts["ports"]), key=natural)
    partitions = {macro["name"]: macro for macro in facts["macros"] if macro["master"] == settings["fp_partition"]}
    regfiles = sorted((macro for macro in facts["macros"] if macro["master"] != settings["fp_partition"]),
                      key=lambda macro: macro["name"])
    names = settings["fp_partition_instances"]
    if sorted(partitions) != sorted(names):
        sys.exit(f"floorplan: partitions {sorted(partitions)} differ from {names}")
    part_width = partitions[names[0]]["width"]
    part_height = partitions[names[0]]["height"]

    margin = settings["fp_margin"]
    channel = settings["fp_channel"]
    part_y = snap(margin, 0.192, up=True)
    height = snap(part_y + part_height + settings["fp_strip"], ROW_HEIGHT, up=True)

    # top region from the later netlist as routed, over the rows of the die's height that the register files
    # leave, as the floorplan check measures it
    cell_area = scan_area(facts)
    later_area = cell_area * (1 + settings["fp_later_cells"] / facts["cell_count"])
    layout_area = later_area * settings["fp_layout_growth"]
    halo = settings["fp_macro_halo"]
    regfile_area = sum(macro["width"] * macro["height"] for macro in regfiles)
    region_width = (layout_area / settings["fp_util_target"] + regfile_area) / height
    region_width = snap(region_width, 0.432, up=True)
    if "fp_frozen_region_width" in settings:
        print(f"floorplan: derived top region width {region_width:.3f} um, frozen at {settings['fp_frozen_region_width']:.3f}")
        region_width = settings["fp_frozen_region_width"]
    x = snap(margin, 0.048, up=True)
    places = {}
    for index, name in enumerate(names):
        places[name] = (x, "MY" if name in settings["fp_partition_mirrored"] else "R0")
        x += part_width
        if index == 1:
            region_left = x
            x = snap(x + region_width, 0.048, up=True)
            region_right = x
        elif index < len(names) - 1:
            x = snap(x + channel, 0.048, up=True)
    width = snap(x + margin, 0.432, up=True)

    print(f"floorplan: top cells {facts['cell_count']}, area {facts['cell_area']:.1f} um2, with scan flops {cell_area:.1f}, "
          f"later netlist {later_area:.1f}, routed later netlist {layout_area:.1f}, register files {regfile_area:.1f}")
    print(f"floorplan: die {width:.3f} x {height:.3f} um, top region {region_left:.3f} to {region_right:.3f} "
          f"({region_right - region_left:.3f} um), channels {channel}")

    plan.add("# outline, rows over the whole die")
    plan.add(f"initialize_floorplan -die_area {{0 0 {width} {height}}} -core_area {{0 0 {width} {height}}} -site asap7sc7p5t")
    plan.add("source $platform_dir/openRoad/make_tracks.tcl")

    # register files back to back in the middle of the top region, pins facing out
    plan.add()
    plan.add("# register files first, so that only their rows are cut wide")
    rf_width = regfiles[0]["width"]
    rf_height = regfiles[0]["height"]
    centre = (region_left + region_right) / 2
    column = math.ceil(len(regfiles) / 2)
    gap = settings["fp_macro_gap"]
    stack = column * rf_height + (column - 1) * gap
    bottom = part_y + (part_height - stack) / 2
    # A file's own M6 straps reach M7 only where a top strap crosses the file, and the M7 straps alternate
    # VDD and VSS at half their pitch. With a file narrower than the pitch, both columns are moved along by the
    # least amount that puts a strap of each net over each file, at least a micron inside it.
    def column_x(centre, side):
        return snap(centre - halo / 2 - rf_width if side == 0 else centre + halo / 2, SITE_WIDTH)

    straps = settings["pdn_m7_pitch"] / 2
    inside = 1.0

    def crossed(x):
        first = settings["pdn_m7_offset"] + math.ceil((x + inside - settings["pdn_m7_offset"]) / straps) * straps
        return first + straps <= x + rf_width - inside

    # half a strap spacing either way reaches every position of the files against the straps
    reach = math.ceil(straps / 2 / SITE_WIDTH)
    shifts = sorted((step * SITE_WIDTH for step in range(-reach, reach + 1)), key=lambda shift: (abs(shift), shift))
    shift = next((shift for shift in shifts if crossed(column_x(centre + shift, 0)) and crossed(column_x(centre + shift, 1))), None)
    if shift is None:
        sys.exit("floorplan: no place for the register files that puts an M7 strap of each net over each file")
    centre += shift
    print(f"floorplan: register files moved by {shift:+.3f} um, so that M7 straps of both nets cross each file")
    for index, macro in enumerate(regfiles):
        side, row = divmod(index, column)
        x = column_x(centre, side)
        y = snap(bottom + row * (rf_height + gap), 2.16)
        plan.add(f"place_macro -macro_name {{{macro['name']}}} -location {{{x:.3f} {y:.3f}}} "
                 f"-orientation {'R0' if side == 0 else 'MY'} -exact")
    plan.add(f"cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x {halo} -halo_width_y {halo}")
    plan.add()

    # a narrow cut at the partitions keeps rows in the margins and channels for tie cells and port buffers
    plan.add("# partitions, the east pair mirrored, then their rows cut")
    for name in names:
        plan.add(f"place_macro -macro_name {name} -location {{{places[name][0]:.3f} {part_y:.3f}}} -orientation {places[name][1]} -exact")
    part_halo = settings["fp_partition_halo"]
    plan.add(f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R "
             f"-halo_width_x {part_halo} -halo_width_y {part_halo}")
    plan.add()

    # West and east of the top region the strip, the margins and the channels are kept from the global placer.
    # Without this it spread 4,400 top cells along the strip and some into the far margins, and their wires then
    # filled the only way east and west. The blockages are soft, so that port buffers, ties and repair buffers
    # can still be legalized there, next to their pins.
    plan.add("# outside the top region, soft blockages")
    plan.add(f"create_blockage -region {{0 0 {region_left:.3f} {height:.3f}}} -soft")
    plan.add(f"create_blockage -region {{{region_right:.3f} 0 {width:.3f} {height:.3f}}} -soft")
    plan.add()

    # pins: strip signals by name, the rest straight above or below the partition pin they meet
    depth = settings["pin_depth"]
    # the top's own M5 straps run through the strip and the south margin, so the edge pins keep clear of them
    blocked = {"M5": strap_keepouts(0.0, width, settings["pdn_m5_offset"], settings["pdn_m5_pitch"],
                                    settings["pdn_m5_width"], settings["pdn_m5_spacing"], clearance=0.15)}
    plan.add("# register port on the west edge, in the strip")
    strip_low = part_y + part_height + 0.5
    west = [port for port in ports if matches(port, settings["pin_west"])]
    slots = track_slots(settings["pin_layers_horizontal"], strip_low, height - 0.5, 2, blocked)
    if len(west) > len(slots):
        slots = track_slots(settings["pin_layers_horizontal"], strip_low, height - 0.5, 1, blocked)
    for port, (y, layer) in zip(west, spread(slots, len(west), "west")):
        plan.pin(port, layer, depth / 2, y, "west", depth)
    placed = set(west)

    plan.add()
    plan.add("# clock, resets and scan above the top region")
    middle = [port for port in ports if matches(port, settings["pin_north_middle"]) and port not in placed]
    slots = track_slots(settings["pin_layers_vertical"], region_left + 1.0, region_right - 1.0, 2, blocked)
    centre_slots = sorted(slots, key=lambda slot: abs(slot[0] - centre))
    first = [port for port in middle if matches(port, settings["pin_middle"])]
    for port, slot in zip(first + [port for port in middle if port not in first], centre_slots):
        plan.pin(port, slot[1], slot[0], height - depth / 2, "north", depth)
    placed.update(middle)

    plan.add()
    plan.add("# ports above and below their partition pins, on the nearest track clear of the top's straps")
    facts_ports = {port["name"]: port for port in facts["ports"]}
    layer = settings["pin_layers_vertical"][0]
    free = {edge: set(x for x, _ in track_slots([layer], 0.5, width - 0.5, 1, blocked)) for edge in ("north", "south")}
    for port in ports:
        if port in placed:
            continue
        peers = [peer for peer in facts_ports[port]["peers"] if peer["inst"] in places]
        if len(peers) != 1:
            continue
        peer = peers[0]
        origin, orientation = places[peer["inst"]]
        x = origin + (part_width - peer["x"] if orientation == "MY" else peer["x"])
        edge = "north" if peer["y"] > part_height / 2 else "south"
        if not free[edge]:
            sys.exit(f"floorplan: no free {layer} track on the {edge} edge for {port}")
        x = min(free[edge], key=lambda track: (abs(track - x), track))
        free[edge].discard(x)
        plan.pin(port, layer, x, height - depth / 2 if edge == "north" else depth / 2, edge, depth)
        placed.add(port)

    missing = [port for port in ports if port not in placed]
    if missing:
        sys.exit(f"floorplan: no pin rule for {len(missing)} ports: {' '.join(missing[:20])}")
    return {"width": width, "height": height}


def read_facts(path):
    facts = {"masters": {}, "units": {}, "macros": [], "ports": []}
    ports = {}
    for line in open(path):
        words = tcl_words(line)
        kind = words[0]
        if kind == "design":
            facts["design"] = words[1]
        elif kind == "macro":
            facts["macros"].append({"name": words[1], "master": words[2], "width": float(words[3]), "height": float(words[4]),
                                    "inputs": int(words[5])})
        elif kind == "unit":
            facts["units"][words[1]] = float(words[2])
        elif kind == "master":
            facts["masters"][words[1]] = {"count": int(words[2]), "area": float(words[3]), "twin_area": float(words[4])}
        elif kind == "port":
            ports[words[1]] = {"name": words[1], "direction": words[2], "peers": []}
            facts["ports"].append(ports[words[1]])
        elif kind == "peer":
            ports[words[1]]["peers"].append({"inst": words[2], "pin": words[3], "x": float(words[4]), "y": float(words[5])})
    facts["cell_count"] = sum(master["count"] for master in facts["masters"].values())
    facts["cell_area"] = sum(master["count"] * master["area"] for master in facts["masters"].values())
    return facts


def main():
    facts = read_facts(sys.argv[1])
    settings = read_settings(sys.argv[2])
    # the frozen outline, where there is one
    if len(sys.argv) > 4:
        settings.update(read_settings(sys.argv[4]))
    plan = Plan()
    if "fp_partition" in settings:
        top_plan(facts, settings, plan)
    else:
        partition_plan(facts, settings, plan)
    with open(sys.argv[3], "w") as out:
        out.write("\n".join(plan.lines) + "\n")


if __name__ == "__main__":
    main()
