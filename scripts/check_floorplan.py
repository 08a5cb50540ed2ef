#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tkinter
import tomllib
from pathlib import Path

# Utilization is specified on the routed database. The tree and timing repair
# added 4 to 8% to the placed cell area in the first routed builds, so a placed
# level is held to the target less that growth, within 5 points.
ROUTED_GROWTH = 1.06
PLACED_BAND = 0.05

PIN_SIDES = {
    "xpic_beam": [("beam_*", "north"), ("rb_*", "north"), ("dw_*", "north"),
                  ("dsk_*", "north"), ("fb_*", "south")],
    "xpic_top": [("tx_*", "west"), ("dac_*", "east"), ("reg_*", "north"), ("fb_*", "south")],
}
PARTITION = "xpic_beam"
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)")
UPRIGHT = {"E", "W", "FE", "FW"}
CHANNEL_LIMIT = 40.0
SPARE = re.compile(r"^spare_(\d+)_(\w+)_(\d+)$")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
SAMPLE_STEP = 5.0


class ParseError(Exception):
    pass


# LEF
def read_lef(path, layers, macros):
    macro = pin = None
    in_port = False
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "LAYER" and macro is None:
            layer = {"name": words[1], "routing": False, "direction": None}
            layers.append(layer)
        elif key == "TYPE" and layer is not None and macro is None:
            layer["routing"] = words[1] == "ROUTING"
        elif key == "DIRECTION" and layer is not None and macro is None:
            layer["direction"] = words[1]
        elif key == "MACRO":
            macro = {"name": words[1], "size": None, "block": False, "pins": {}}
            macros[words[1]] = macro
            layer = None
        elif macro is None:
            continue
        elif key == "CLASS" and pin is None:
            macro["block"] = words[1] == "BLOCK"
        elif key == "SIZE":
            match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
            if not match:
                raise ParseError(f"{path}:{number}: {line.strip()}")
            macro["size"] = (float(match[1]), float(match[2]))
        elif key == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
        elif key == "USE" and pin is not None:
            pin["use"] = words[1].rstrip(";")
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].rstrip(";")
        elif key == "PORT" and pin is not None:
            in_port = True
        elif key == "LAYER" and in_port:
            port_layer = words[1]
        elif key == "RECT" and in_port:
            numbers = re.findall(r"-?[\d.]+", line.split("RECT", 1)[1])
            if len(numbers) != 4:
                raise ParseError(f"{path}:{number}: {line.strip()}")
            pin["rects"].append((port_layer, *map(float, numbers)))
        elif key == "END" and len(words) > 1:
            if pin is not None and words[1] == pin["name"]:
                pin = None
                in_port = False
            elif words[1] == macro["name"]:
                if macro["size"] is None:
                    raise ParseError(f"{path}: macro {macro['name']} has no SIZE")
                macro = None
        elif key == "END" and in_port:
            in_port = False


# DEF
def statements(lines, start):
    text = ""
    for index in range(start, len(lines)):
        line = lines[index].strip()
        if line.startswith("END "):
            if text.strip():
                raise ParseError(f"statement not closed before line {index + 1}")
            return index
        text += " " + line
        while ";" in text:
            statement, text = text.split(";", 1)
            if statement.strip():
                yield statement.strip()
    raise ParseError("section not closed")


def read_def(path):
    lines = Path(path).read_text().splitlines()
    design = {"components": [], "pins": [], "rows": [], "wire_layers": set(), "units": None,
              "blockages": [], "connections": {}}
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        words = line.split()
        if not words:
            index += 1
            continue
        if words[0] == "DESIGN":
            design["name"] = words[1]
        elif words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = list(map(int, re.findall(r"-?\d+", line)))
            if len(numbers) != 4:
                raise ParseError(f"{path}:{index + 1}: {line}")
            design["die"] = numbers
        elif words[0] == "ROW":
            match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
            if not match:
                raise ParseError(f"{path}:{index + 1}: {line}")
            design["rows"].append(tuple(map(int, match.groups())))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            section = words[0]
            generator = statements(lines, index + 1)
            while True:
                try:
                    statement = next(generator)
                except StopIteration as end:
                    index = end.value
                    break
                parse_statement(design, section, statement)
        index += 1
    for key in ("name", "units", "die"):
        if key not in design:
            raise ParseError(f"{path}: no {key.upper()}")
    return design


def parse_statement(design, section, statement):
    if section == "COMPONENTS":
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement)
        if not match:
            raise ParseError(f"component: {statement[:80]}")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match[3])
        if not place:
            raise ParseError(f"component not placed: {statement[:80]}")
        design["components"].append({"name": match[1].replace("\\", ""), "master": match[2],
                                     "x": int(place[2]), "y": int(place[3]), "orient": place[4],
                                     "status": place[1]})
    elif section == "PINS":
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$", statement)
        if not match:
            raise ParseError(f"pin: {statement[:80]}")
        rest = match[3]
        use = re.search(r"\+\s*USE\s+(\w+)", rest)
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        pin = {"name": match[1].replace("\\", ""), "use": use[1] if use else "SIGNAL"}
        if pin["use"] not in ("POWER", "GROUND"):
            if not layer or not place:
                raise ParseError(f"signal pin without layer or place: {statement[:80]}")
            pin.update(layer=layer[1], x=int(place[2]), y=int(place[3]))
        design["pins"].append(pin)
    elif section == "NETS":
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            design["wire_layers"].add(layer)
        name = statement.split()[1]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0]):
            if instance.startswith("spare_"):
                design["connections"][(instance, pin)] = name
    elif section == "BLOCKAGES":
        # A partial blockage only limits density, and its sites stay usable.
        if statement.split()[1] == "PLACEMENT" and "PARTIAL" not in statement:
            numbers = list(map(int, re.findall(r"-?\d+", statement)))
            if len(numbers) != 4:
                raise ParseError(f"blockage: {statement[:80]}")
            design["blockages"].append(tuple(numbers))


# GEOMETRY
def placed_point(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def placed_size(width, height, orient):
    return (height, width) if orient in UPRIGHT else (width, height)


def pin_side(macro, orient):
    points = []
    for pin in macro["pins"].values():
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        for _, x1, y1, x2, y2 in pin["rects"][:1]:
            points.append(placed_point((x1 + x2) / 2, (y1 + y2) / 2, *macro["size"], orient))
    if not points:
        return None
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    width, height = placed_size(*macro["size"], orient)
    distance = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distance, key=distance.get)


def box(component, macros, units):
    macro = macros[component["master"]]
    width, height = placed_size(*macro["size"], component["orient"])
    x = component["x"] / units
    y = component["y"] / units
    return (x, y, x + width, y + height)


def on_grid(value, pitch):
    return abs(value / pitch - round(value / pitch)) < 1e-3


# SETTINGS
def read_cfg(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")

    def get(name):
        return tcl.eval(f"set {name}")

    def number(name):
        return float(get(name))

    def lists(name):
        return [list(tcl.splitlist(item)) for item in tcl.splitlist(get(name))]

    return {
        "target": number("target_utilization"),
        "strips": lists("macro_strips"),
        "channel": number("excluded_channel"),
        "excludes": list(tcl.splitlist(get("utilization_excludes"))),
        "pitch_x": number("track_pitch_x"),
        "pitch_y": number("track_pitch_y"),
        "signal_layers": get("signal_layers"),
        "clock_layers": get("clock_layers"),
        "spare_mix": dict(zip(tcl.splitlist(get("spare_mix"))[0::2], map(int, tcl.splitlist(get("spare_mix"))[1::2]))),
        "spare_islands": lists("spare_islands"),
        "spare_reach": number("spare_reach"),
        "spare_tie_fanout": int(number("spare_tie_fanout")),
        "spare_clock_pin": get("spare_clock_pin"),
    }


# CHECKS
def check_utilization(design, macros, cfg, units, routed=False):
    rows = design["rows"]
    if not rows:
        return False, "no rows"
    core_x1 = min(r[0] for r in rows) / units
    core_x2 = max(r[0] + r[2] * r[4] for r in rows) / units
    site_height = macros_site_height(macros)
    core_y1 = min(r[1] for r in rows) / units
    core_y2 = max(r[1] for r in rows) / units + site_height
    cells = sram = 0.0
    excluded_top = core_y1
    for component in design["components"]:
        macro = macros[component["master"]]
        area = macro["size"][0] * macro["size"][1]
        if component["master"] in cfg["excludes"]:
            excluded_top = max(excluded_top, box(component, macros, units)[3] + cfg["channel"])
        elif macro["block"]:
            sram += area
        elif not NOT_COUNTED.match(component["master"]):
            cells += area
    core = (core_x2 - core_x1) * (core_y2 - excluded_top)
    value = (cells + sram) / core
    # A routed level is held at the target or up to one band over it.
    if routed:
        low = cfg["target"]
        high = cfg["target"] + PLACED_BAND
        band = "routed band"
    else:
        low = cfg["target"] / ROUTED_GROWTH - PLACED_BAND
        high = cfg["target"] / ROUTED_GROWTH + PLACED_BAND
        band = "placed band"
    message = (f"{100 * value:.1f}% (cells {cells:.0f} um2, SRAMs {sram:.0f} um2, core {core:.0f} um2), "
               f"{band} {100 * low:.1f} to {100 * high:.1f}% for {100 * cfg['target']:.0f}% routed")
    return low <= value <= high, message


def macros_site_height(macros):
    return macros["sg13g2_inv_1"]["size"][1]


def check_keepouts(design, macros, cfg, units):
    placed = [(c, box(c, macros, units)) for c in design["components"]]
    cells = [(c, b) for c, b in placed if not macros[c["master"]]["block"]]
    faults = []
    checked = 0
    for master, _, _, _, halo, pin_keepout in cfg["strips"]:
        for component, outline in placed:
            if component["master"] != master:
                continue
            checked += 1
            side = pin_side(macros[master], component["orient"])
            margin = {s: float(halo) for s in ("west", "east", "south", "north")}
            if side:
                margin[side] = float(pin_keepout)
            x1 = outline[0] - margin["west"]
            y1 = outline[1] - margin["south"]
            x2 = outline[2] + margin["east"]
            y2 = outline[3] + margin["north"]
            for cell, cell_box in cells:
                if cell_box[0] < x2 - 1e-3 and cell_box[2] > x1 + 1e-3 and cell_box[1] < y2 - 1e-3 and cell_box[3] > y1 + 1e-3:
                    faults.append(f"{cell['name']} in the keep-out of {component['name']}")
    if checked == 0:
        return False, "no macro of the strips found"
    if faults:
        return False, f"{len(faults)} cells inside macro keep-outs, first {faults[0]}"
    return True, f"{checked} macros, no cell inside a keep-out"


def edge_of(pin, die, units):
    x = pin["x"] / units
    y = pin["y"] / units
    distance = {"west": x - die[0] / units, "east": die[2] / units - x,
                "south": y - die[1] / units, "north": die[3] / units - y}
    return min(distance, key=distance.get)


def check_pin_sides(design, macros, units):
    rules = PIN_SIDES.get(design["name"])
    if rules is None:
        return False, f"no pin rules for {design['name']}"
    partitions = {c["name"]: c for c in design["components"] if c["master"] == PARTITION}
    faults = []
    counted = 0
    for pin in design["pins"]:
        if "x" not in pin:
            continue
        for pattern, side in rules:
            if not fnmatch.fnmatchcase(pin["name"], pattern):
                continue
            counted += 1
            if edge_of(pin, design["die"], units) != side:
                faults.append(f"{pin['name']} not on the {side} edge")
            elif partitions and pattern == "fb_*":
                fault = check_under_partition(pin, partitions, macros, units)
                if fault:
                    faults.append(fault)
            break
    if counted == 0:
        return False, "no pin matches the rules"
    if faults:
        return False, f"{len(faults)} pins misplaced, first {faults[0]}"
    return True, f"{counted} pins on their edges"


def check_under_partition(pin, partitions, macros, units):
    match = re.match(r"^(fb_[a-z_]+?)(\d)(\[\d+\])?$", pin["name"])
    if not match:
        return f"{pin['name']} names no lane"
    partition = partitions.get(f"u_beam{match[2]}")
    if partition is None:
        return f"{pin['name']}: no partition u_beam{match[2]}"
    macro = macros[PARTITION]
    inner = macro["pins"].get(match[1] + (match[3] or ""))
    if inner is None or not inner["rects"]:
        return f"{pin['name']}: partition has no pin {match[1]}{match[3] or ''}"
    _, x1, y1, x2, y2 = inner["rects"][0]
    x, _ = placed_point((x1 + x2) / 2, (y1 + y2) / 2, *macro["size"], partition["orient"])
    target = partition["x"] / units + x
    if abs(pin["x"] / units - target) > 0.5:
        return f"{pin['name']} at x {pin['x'] / units:.2f}, lane pin at {target:.2f}"
    return None


def check_orientations(design, macros, units):
    die_centre = (design["die"][0] + design["die"][2]) / 2 / units
    faults = []
    checked = 0
    for component in design["components"]:
        macro = macros[component["master"]]
        if not macro["block"] or component["master"] == PARTITION:
            continue
        checked += 1
        side = pin_side(macro, component["orient"])
        outline = box(component, macros, units)
        if design["name"] == PARTITION:
            inward = "east" if (outline[0] + outline[2]) / 2 < die_centre else "west"
            if component["orient"] not in UPRIGHT or side != inward:
                faults.append(f"{component['name']} {component['orient']} pins {side}, wanted upright with pins {inward}")
        elif side != "south":
            faults.append(f"{component['name']} {component['orient']} pins {side}, wanted south")
    if checked == 0:
        return False, "no SRAM found"
    if faults:
        return False, "; ".join(faults)
    return True, f"{checked} SRAMs oriented"


def check_layers(design, cfg, layers, limits):
    order = [layer["name"] for layer in layers if layer["routing"]]
    top = limits["routing"]["top_layer"]
    if top not in order:
        return False, f"top layer {top} not in the technology"
    highest = order.index(top)
    faults = []
    for setting in ("signal_layers", "clock_layers"):
        upper = cfg[setting].split("-")[-1]
        if upper not in order or order.index(upper) > highest:
            faults.append(f"{setting} {cfg[setting]}")
    for pin in design["pins"]:
        if "layer" in pin and (pin["layer"] not in order or order.index(pin["layer"]) > highest):
            faults.append(f"pin {pin['name']} on {pin['layer']}")
    for layer in design["wire_layers"]:
        if layer not in order or order.index(layer) > highest:
            faults.append(f"wires on {layer}")
    if faults:
        return False, f"above {top}: " + ", ".join(faults[:5])
    return True, f"signal pins and settings within {order[0]} to {top}"


def check_tracks(design, macros, cfg, layers, units):
    direction = {layer["name"]: layer["direction"] for layer in layers if layer["routing"]}
    faults = []
    checked = 0

    def on_track(name, layer, x, y):
        nonlocal checked
        checked += 1
        vertical = direction.get(layer) == "VERTICAL"
        value, pitch = (x, cfg["pitch_x"]) if vertical else (y, cfg["pitch_y"])
        if not on_grid(value, pitch):
            faults.append(f"{name} on {layer} at {value:.3f}")

    for pin in design["pins"]:
        if "layer" in pin:
            on_track(pin["name"], pin["layer"], pin["x"] / units, pin["y"] / units)
    for component in design["components"]:
        if component["master"] != PARTITION:
            continue
        macro = macros[PARTITION]
        for pin in macro["pins"].values():
            if pin["use"] not in ("SIGNAL", "CLOCK") or not pin["rects"]:
                continue
            layer, x1, y1, x2, y2 = pin["rects"][0]
            x, y = placed_point((x1 + x2) / 2, (y1 + y2) / 2, *macro["size"], component["orient"])
            on_track(f"{component['name']}/{pin['name']}", layer,
                     component["x"] / units + x, component["y"] / units + y)
    if faults:
        return False, f"{len(faults)} of {checked} pins off the tracks, first {faults[0]}"
    return True, f"{checked} pins on the {cfg['pitch_x']} / {cfg['pitch_y']} um tracks"


def check_channels(design, macros, units):
    partitions = sorted((box(c, macros, units) for c in design["components"] if c["master"] == PARTITION),
                        key=lambda outline: outline[0])
    if not partitions:
        return False, f"no instance of {PARTITION}"
    widths = [right[0] - left[2] for left, right in zip(partitions, partitions[1:])]
    partition_top = max(outline[3] for outline in partitions)
    span = (partitions[0][0], partitions[-1][2])
    above = [box(c, macros, units)[1] for c in design["components"]
             if not macros[c["master"]]["block"] and not NOT_COUNTED.match(c["master"])]
    above = [y for y in above if y >= partition_top - 1e-3]
    if not above:
        return False, "no cell above the partitions"
    widths.append(min(above) - partition_top)
    faults = [f"{width:.2f} um" for width in widths if width > CHANNEL_LIMIT + 1e-3 or width < 0]
    message = (f"across {', '.join(f'{width:.2f}' for width in widths[:-1])} um, "
               f"up {widths[-1]:.2f} um, limit {CHANNEL_LIMIT:.2f} um")
    if faults:
        return False, f"channel over the limit: {message}"
    return True, message


def count_cells(design, macros, netlist):
    # Instances of the synthesized netlist keep their names through layout, so
    # every other standard cell was added by scan, the trees or repair.
    synthesized = set()
    for line in Path(netlist).read_text().splitlines():
        match = re.match(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", line)
        if match:
            synthesized.add(match[2].lstrip("\\"))
    if not synthesized:
        return False, f"no cell in {netlist}"
    logic = added = spares = blocks = 0
    for component in design["components"]:
        if macros[component["master"]]["block"]:
            blocks += 1
        elif NOT_COUNTED.match(component["master"]):
            continue
        elif component["name"].replace("\\", "") in synthesized:
            logic += 1
        elif SPARE.match(component["name"]):
            spares += 1
        else:
            added += 1
    return True, (f"{logic + added + spares} standard cells placed, fill left out: {logic} from synthesis, "
                  f"{added} added in layout, {spares} spare; {blocks} macros")


def check_spares(design, macros, cfg, units):
    islands = {}
    for component in design["components"]:
        match = SPARE.match(component["name"])
        if match:
            islands.setdefault(match[1], []).append(component)
    faults = []
    if len(islands) != len(cfg["spare_islands"]):
        faults.append(f"{len(islands)} islands for {len(cfg['spare_islands'])} planned")
    if not islands:
        return False, "no spare island"

    # Mix, ties and placement of each island
    totals = {}
    tie_counts = set()
    for number, cells in sorted(islands.items()):
        kinds = {}
        for cell in cells:
            kinds[cell["master"]] = kinds.get(cell["master"], 0) + 1
            totals[cell["master"]] = totals.get(cell["master"], 0) + 1
            if cell["status"] != "FIXED":
                faults.append(f"{cell['name']} is {cell['status']}, not fixed")
        logic = {master: count for master, count in kinds.items() if master not in TIES}
        if logic != cfg["spare_mix"]:
            faults.append(f"island {number} holds {logic}")
        tie_counts.add(tuple(kinds.get(tie, 0) for tie in TIES))
        if any(kinds.get(tie, 0) == 0 for tie in TIES):
            faults.append(f"island {number} lacks a tie cell of its own")

        # Inputs on the island's own ties or the clock, outputs open
        ties = {c["name"] for c in cells if c["master"] in TIES}
        tie_nets = {}
        for tie in ties:
            for (instance, pin), net in design["connections"].items():
                if instance == tie:
                    tie_nets[net] = 0
        for cell in cells:
            if cell["master"] in TIES:
                continue
            for pin in macros[cell["master"]]["pins"].values():
                if pin["use"] not in ("SIGNAL", "CLOCK"):
                    continue
                net = design["connections"].get((cell["name"], pin["name"]))
                if pin.get("direction") == "OUTPUT" and net is not None:
                    faults.append(f"{cell['name']}/{pin['name']} drives {net}")
                elif pin.get("direction") == "INPUT" and pin["name"] == cfg["spare_clock_pin"]:
                    if net is None or net in tie_nets:
                        faults.append(f"{cell['name']}/{pin['name']} is not on the clock")
                elif pin.get("direction") == "INPUT":
                    if net not in tie_nets:
                        faults.append(f"{cell['name']}/{pin['name']} is not tied in its island")
                    else:
                        tie_nets[net] += 1
        for net, loads in tie_nets.items():
            if loads > cfg["spare_tie_fanout"]:
                faults.append(f"{net} ties {loads} pins, over {cfg['spare_tie_fanout']}")
    if len(tie_counts) > 1:
        faults.append(f"tie cells differ between islands: {sorted(tie_counts)}")

    # Distance from every standard-cell site to the nearest island
    centres = []
    for cells in islands.values():
        boxes = [box(c, macros, units) for c in cells]
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    blockages = [tuple(v / units for v in b) for b in design["blockages"]]
    height = macros_site_height(macros)
    worst = (0.0, None)
    for x0, y0, count, _, step, _ in design["rows"]:
        x_start = x0 / units
        x_end = (x0 + count * step) / units
        y = y0 / units + height / 2
        samples = [x_start + SAMPLE_STEP * index for index in range(int((x_end - x_start) / SAMPLE_STEP) + 1)] + [x_end]
        for x in samples:
            if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blockages):
                continue
            distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
            if distance > worst[0]:
                worst = (distance, (x, y))
    if worst[0] > cfg["spare_reach"]:
        faults.append(f"site at {worst[1][0]:.1f} {worst[1][1]:.1f} um lies {worst[0]:.1f} um from the nearest island, "
                      f"over {cfg['spare_reach']:.0f}")
    counts = ", ".join(f"{count} {master.replace('sg13g2_', '')}" for master, count in sorted(totals.items()))
    summary = (f"{len(islands)} islands, {sum(totals.values())} cells ({counts}); "
               f"farthest site {worst[0]:.1f} um from an island (limit {cfg['spare_reach']:.0f})")
    if faults:
        return False, f"{summary}; {len(faults)} faults, first: {'; '.join(faults[:3])}"
    return True, summary


def check_scan(design):
    scan = sum(1 for c in design["components"] if SCAN_FLOP.match(c["master"]))
    plain = [c["name"] for c in design["components"]
             if PLAIN_FLOP.match(c["master"]) and not SPARE.match(c["name"])]
    if plain:
        return False, f"{len(plain)} flip-flops without scan, first {plain[0]}"
    if scan == 0:
        return False, "no scan flip-flop"
    return True, f"{scan} scan flip-flops, none without scan"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cfg", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--netlist", help="synthesized netlist, to count the cells that layout added")
    args = parser.parse_args()

    try:
        for path in [args.def_file, args.cfg, args.limits, *args.lef]:
            if not Path(path).is_file():
                raise ParseError(f"missing file {path}")
        layers = []
        macros = {}
        for lef in args.lef:
            read_lef(lef, layers, macros)
        cfg = read_cfg(args.cfg)
        limits = tomllib.loads(Path(args.limits).read_text())
        design = read_def(args.def_file)
        unknown = sorted({c["master"] for c in design["components"]} - macros.keys())
        if unknown:
            raise ParseError(f"masters without a LEF: {', '.join(unknown[:5])}")
    except (ParseError, OSError, tkinter.TclError, tomllib.TOMLDecodeError, KeyError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 2

    units = design["units"]
    results = [
        ("utilization", check_utilization(design, macros, cfg, units, args.routed)),
        ("keep-outs", check_keepouts(design, macros, cfg, units)),
        ("pin sides", check_pin_sides(design, macros, units)),
        ("macro orientations", check_orientations(design, macros, units)),
        ("routing layers", check_layers(design, cfg, layers, limits)),
        ("tracks", check_tracks(design, macros, cfg, layers, units)),
        ("scan", check_scan(design)),
        ("spare cells", check_spares(design, macros, cfg, units)),
    ]
    if args.netlist:
        results.append(("cells", count_cells(design, macros, args.netlist)))
    if any(c["master"] == PARTITION for c in design["components"]) or design["name"] != PARTITION:
        results.append(("channels", check_channels(design, macros, units)))
    failed = 0
    for item, (passed, message) in results:
        print(f"{'PASS' if passed else 'FAIL'} {design['name']} {item}: {message}")
        failed += not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
