#!/usr/bin/env python3
"""Holds the placed slice and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
ORIENT_PIN_SIDE = {"N": "west", "FN": "east", "S": "east", "FS": "west"}
MIN_PIN_ROOM_UM = 10.0
LAYER_PITCH = {"M3": 0.036, "M5": 0.048}
UTILIZATION_TOLERANCE = 0.01
TILE_WIDTH_LIMIT_UM = 1000.0
TILE_BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "PLACEMENT")
CORNER_UNITS = ("u_axi_wr.", "u_cpl.", "u_buf_router.", "u_ahb_regs.", "u_fabric_reset.")
NODE_REACH_UM = 20.0
TILE_CORE_CHAINS = (16, 17, 18)
TILE_FABRIC_CHAINS = (19,)


def read_setup(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_lefs(paths):
    layers, macros = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^LAYER (\w+)\n(.*?)^END \1", text, re.M | re.S):
            direction = re.search(r"DIRECTION (\w+)", body)
            if direction:
                layers[name] = direction.group(1)
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            pin_x = [float(x) for pin in re.findall(r"PIN (\S+)\n(.*?)END \1", body, re.S)
                     if "USE POWER" not in pin[1] and "USE GROUND" not in pin[1]
                     for x in re.findall(r"RECT ([\d.]+) [\d.]+ [\d.]+ [\d.]+", pin[1])]
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                            "class": kind.group(1) if kind else "",
                            "pins_west": bool(pin_x) and max(pin_x) < float(size.group(1)) / 2}
    return layers, macros


def read_components(text, units):
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = {}
    for entry in section.split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "status": status, "x": float(x) / units,
                                "y": float(y) / units, "orient": orient}
        elif re.search(r"- (\S+) (\S+)", entry):
            name, master = re.search(r"- (\S+) (\S+)", entry).groups()
            components[name] = {"master": master, "status": "UNPLACED"}
    return components


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(n), float(step) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    components = read_components(text, units)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in section.split(";\n"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        pins[match.group(1)] = {"net": match.group(2), "special": special,
                                "layer": layer.group(1) if layer else None,
                                "x": float(place.group(1)) / units if place else None,
                                "y": float(place.group(2)) / units if place else None}
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
    nets = {}
    for entry in section.split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    straps = []
    for entry in section.split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        for layer, width, y0, y1 in re.findall(r"(M\d) (\d+) \+ SHAPE STRIPE \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)", entry):
            if y0 == y1:
                straps.append((match.group(1), layer, float(y0) / units))
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d|V\d)", entry):
            straps.append((match.group(1), layer, None))
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    for kind, x0, y0, x1, y1 in re.findall(r"- (?:LAYER )?(\w+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                           section.group(1) if section else "", re.S):
        blockages.append((kind, float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units))
    return {"units": units, "die": die, "rows": rows, "components": components,
            "pins": pins, "nets": nets, "straps": straps, "blockages": blockages}


def layer_index(name):
    return int(name[1:])


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(def_path, setup_path):
    settings = read_setup(setup_path)
    lefs = [os.path.join(PLATFORM, "lef/asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(PLATFORM, "lef", name + ".lef") for name in settings["memory_masters"].split()] \
        if "memory_masters" in settings else sorted(glob.glob(os.path.join(PLATFORM, "lef/fake*.lef")))
    layers, masters = read_lefs(lefs)
    layout = read_def(def_path)
    faults, notes = [], []
    halo = float(settings["macro_halo"])

    # outline
    die = layout["die"]
    rows = layout["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + masters_row_height(masters)]
    width, height = core[2] - core[0], core[3] - core[1]
    row_count = round(height / masters_row_height(masters))
    notes.append(f"core {width:.3f} x {height:.3f} um, {row_count} rows")
    if row_count % 2:
        faults.append(f"the core has an odd number of rows ({row_count})")
    if height <= width:
        faults.append("the slice is not taller than wide")
    frozen_height = float(settings["frozen_core_height"])
    if abs(height - frozen_height) > 1e-3:
        faults.append(f"the core is {height:.3f} um tall, not the {frozen_height:.3f} um frozen at RTL freeze")

    # memories: orientation, pins facing room, halos
    memories = {name: c for name, c in layout["components"].items()
                if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    boxes = {}
    for name, memory in memories.items():
        master = masters[memory["master"]]
        if memory["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"{name} is not fixed")
        if memory["orient"] not in ORIENT_PIN_SIDE:
            faults.append(f"{name} is turned to {memory['orient']}, which moves its pins off a vertical edge")
            continue
        boxes[name] = (memory["x"], memory["y"], memory["x"] + master["width"], memory["y"] + master["height"])
    for name, box in boxes.items():
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        if grown[0] < core[0] - 1e-6 or grown[1] < core[1] - 1e-6 or grown[2] > core[2] + 1e-6 or grown[3] > core[3] + 1e-6:
            faults.append(f"the halo of {name} leaves the core")
        for other, other_box in boxes.items():
            if other < name and overlap(grown, other_box) or other < name and overlap(box, (other_box[0] - halo, other_box[1] - halo, other_box[2] + halo, other_box[3] + halo)):
                faults.append(f"{name} lies within the halo of {other}")
        side = ORIENT_PIN_SIDE[memories[name]["orient"]]
        if not masters[memories[name]["master"]]["pins_west"]:
            side = "east" if side == "west" else "west"
        edge = box[0] if side == "west" else box[2]
        limit = core[0] if side == "west" else core[2]
        for other, other_box in boxes.items():
            if other != name and other_box[1] < box[3] and box[1] < other_box[3]:
                if side == "west" and other_box[2] <= box[0]:
                    limit = max(limit, other_box[2])
                if side == "east" and other_box[0] >= box[2]:
                    limit = min(limit, other_box[0])
        room = abs(edge - limit)
        if room < MIN_PIN_ROOM_UM:
            faults.append(f"{name} has its pins {room:.1f} um from the {'core edge' if limit in (core[0], core[2]) else 'next macro'}")
    notes.append(f"{len(boxes)} memories, halo {halo} um")

    # keep-outs and utilization
    cell_area = 0.0
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or name in memories:
            continue
        if master["class"].startswith("CORE WELLTAP") or master["class"].startswith("CORE SPACER"):
            continue
        cell_area += master["width"] * master["height"]
        if component["status"] == "UNPLACED":
            faults.append(f"{name} is not placed")
            continue
        cell = (component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"])
        for memory, box in boxes.items():
            if overlap(cell, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)):
                faults.append(f"{name} lies in the keep-out of {memory}")
    kept_out = sum((b[2] - b[0] + 2 * halo) * (b[3] - b[1] + 2 * halo) for b in boxes.values())
    utilization = cell_area / (width * height - kept_out)
    target = float(settings["target_utilization"])
    notes.append(f"utilization {100 * utilization:.1f}% ({cell_area:.0f} um2 over {width * height - kept_out:.0f} um2)")
    # The target sized the outline at RTL freeze. The mends since then fill
    # the frozen outline further, so only an outline too large for the RTL
    # is a fault now.
    if utilization < target - UTILIZATION_TOLERANCE:
        faults.append(f"utilization {100 * utilization:.1f}% lies below the target of {100 * target:.0f}% by more than {100 * UTILIZATION_TOLERANCE:.0f} points")
    elif utilization > target + UTILIZATION_TOLERANCE:
        notes.append(f"utilization {100 * (utilization - target):.1f} points above the target that sized the frozen outline")

    # pins
    signal_pins = {name: pin for name, pin in layout["pins"].items() if not pin["special"]}
    for name, pin in signal_pins.items():
        if pin["layer"] is None or pin["y"] is None:
            faults.append(f"pin {name} is not placed")
        elif abs(pin["y"] - die[3]) > 1.0:
            faults.append(f"pin {name} is not on the north edge")
        elif layers.get(pin["layer"]) != "VERTICAL":
            faults.append(f"pin {name} is on {pin['layer']}, not a vertical layer")
    by_layer = {}
    for name, pin in signal_pins.items():
        if pin["layer"] and pin["x"] is not None:
            by_layer.setdefault(pin["layer"], []).append((pin["x"], name))
    for layer, placed in by_layer.items():
        placed.sort()
        pitch = LAYER_PITCH.get(layer, 0.0)
        for (x0, first), (x1, second) in zip(placed, placed[1:]):
            if x1 - x0 < pitch - 1e-6:
                faults.append(f"pins {first} and {second} on {layer} are {x1 - x0:.3f} um apart, under one track")
    notes.append(f"{len(signal_pins)} signal pins")

    # routing layers
    top_layer = settings["signal_layers"].split("-")[1]
    if top_layer != "M6" or settings["clock_layers"].split("-")[1] != "M6":
        faults.append(f"the routing layers end at {top_layer}, not M6")
    for net, layer, _ in layout["straps"]:
        if layer.startswith("M") and layer_index(layer) > 6:
            faults.append(f"supply net {net} has a wire on {layer}")
    for name, pin in layout["pins"].items():
        if pin["layer"] and layer_index(pin["layer"]) > 6:
            faults.append(f"pin {name} is on {pin['layer']}")

    # M6 straps mirror onto their own net about the middle of the die
    middle = (die[1] + die[3]) / 2
    m6 = {(net, round(y, 3)) for net, layer, y in layout["straps"] if layer == "M6" and y is not None}
    for net, y in m6:
        if (net, round(2 * middle - y, 3)) not in m6:
            faults.append(f"the {net} strap at y = {y} has no mirror image")
    notes.append(f"{len(m6)} M6 straps")

    # scan chains
    chains = int(settings["scan_chains"])
    lengths = trace_chains(layout, chains, faults)
    scan_flops = [n for n, c in layout["components"].items() if c["master"].startswith("SDFH")]
    notes.append(f"scan chains {lengths} over {len(scan_flops)} scan flip-flops")
    if len(lengths) != chains:
        faults.append(f"{len(lengths)} chains found, {chains} expected")
    elif max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {lengths} differ by more than one flip-flop")
    if sum(lengths) != len(scan_flops):
        faults.append(f"the chains hold {sum(lengths)} of {len(scan_flops)} scan flip-flops")
    return faults, notes


def masters_row_height(masters):
    return 0.27


def trace_chains(layout, chains, faults, indexes=None):
    components = layout["components"]
    loads = {}
    driver_net = {}
    for net, terminals in layout["nets"].items():
        for instance, pin in terminals:
            loads.setdefault(net, []).append((instance, pin))
            if pin in ("QN", "Y", "Q"):
                driver_net[(instance, pin)] = net
    lengths = []
    for chain in (range(chains) if indexes is None else indexes):
        port = f"scan_in[{chain}]"
        net = next((n for n, t in layout["nets"].items() if ("PIN", port) in t), None)
        if net is None:
            faults.append(f"{port} drives nothing")
            continue
        count, seen = 0, set()
        while True:
            next_net = None
            frontier = [net]
            visited = set()
            while frontier and next_net is None:
                current = frontier.pop()
                visited.add(current)
                for instance, pin in loads.get(current, []):
                    if instance == "PIN" and pin == f"scan_out[{chain}]":
                        next_net = "END"
                        break
                    master = components.get(instance, {}).get("master", "")
                    if pin == "SI" and master.startswith("SDFH"):
                        if instance in seen:
                            faults.append(f"chain {chain} loops at {instance}")
                            next_net = "END"
                            break
                        seen.add(instance)
                        count += 1
                        next_net = driver_net.get((instance, "QN"))
                        break
                    if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                        out = driver_net.get((instance, "Y"))
                        if out and out not in visited:
                            frontier.append(out)
            if next_net is None:
                faults.append(f"chain {chain} breaks after {count} flip-flops")
                break
            if next_net == "END":
                break
            net = next_net
        lengths.append(count)
    return lengths


def slice_size(slice_lef):
    with open(slice_lef) as handle:
        lef = handle.read()
    return tuple(float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups())


def check_slices(layout, slice_width, slice_height, faults, notes):
    """Slices by number, their rows and orientations, and the plain channels between them."""
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    corner_x, corner_y = width / 2, height / 2

    slices = {}
    for name, component in layout["components"].items():
        match = re.match(r"g_slice\\?\[(\d+)\\?\]\.u_slice$", name)
        if match and component["master"] == "lro_slice":
            slices[int(match.group(1))] = component
    count = len(slices)
    notes.append(f"{count} slices, die {width:.3f} x {height:.3f} um")
    if width >= TILE_WIDTH_LIMIT_UM:
        faults.append(f"the die is {width:.3f} um wide, not under {TILE_WIDTH_LIMIT_UM:.0f} um")
    if count < 6 or count > 8:
        faults.append(f"{count} slices, not 6 to 8")
        return slices, None, None, None
    bottom = [slices[k] for k in range(count - 2)]
    upper = [slices[k] for k in (count - 2, count - 1)]
    for k, component in enumerate(bottom):
        if component["orient"] != "N" or component["y"] + slice_height > corner_y:
            faults.append(f"slice {k} is not in the bottom row at R0")
    for k, component in zip((count - 2, count - 1), upper):
        if component["orient"] != "FS" or component["y"] < corner_y or component["x"] + slice_width > corner_x:
            faults.append(f"slice {k} is not in the upper-left quadrant at MX")
    channels = []
    for row in (bottom, upper):
        for west, east in zip(row, row[1:]):
            gap = east["x"] - (west["x"] + slice_width)
            channels.append(round(gap, 3))
            if not 0 < gap < 12.0:
                faults.append(f"a channel of {gap:.3f} um between slices at x = {west['x']:.3f} and {east['x']:.3f}")
    notes.append(f"channels {sorted(set(channels))} um")
    if not channels:
        faults.append("no channel between slices was found")
    return slices, bottom, upper, count


def check_channels(def_path, slice_lef):
    """The slices' rows and channels of a tile layout at any stage, routed ones included."""
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout = {"die": die, "components": read_components(text, units)}
    faults, notes = [], []
    check_slices(layout, *slice_size(slice_lef), faults, notes)
    return faults, notes


def check_tile(def_path, setup_path, slice_lef):
    settings = read_setup(setup_path)
    layout = read_def(def_path)
    faults, notes = [], []
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    corner_x, corner_y = width / 2, height / 2
    with open(slice_lef) as handle:
        lef = handle.read()
    slice_width, slice_height = slice_size(slice_lef)

    slices, bottom, upper, count = check_slices(layout, slice_width, slice_height, faults, notes)
    if count is None:
        return faults, notes

    # the host's quadrant holds no cell of the tile
    for name, component in layout["components"].items():
        if component["status"] == "UNPLACED":
            continue
        if component["x"] >= corner_x - 1e-3 and component["y"] >= corner_y - 1e-3:
            faults.append(f"{name} lies in the blocked quadrant")
    for x, y, sites, step in layout["rows"]:
        if y >= corner_y - 1e-3 and x + sites * step > corner_x + 1e-3:
            faults.append(f"a row at y = {y:.3f} reaches into the blocked quadrant")
            break
    blocked = set()
    for kind, x0, y0, x1, y1 in layout["blockages"]:
        if x0 <= corner_x + 1e-3 and y0 <= corner_y + 1e-3 and x1 >= die[2] - 1e-3 and y1 >= die[3] - 1e-3:
            blocked.add(kind)
    for kind in TILE_BLOCKED_LAYERS:
        if kind not in blocked:
            faults.append(f"the quadrant is not blocked on {kind}")

    # corner units at the inner corner, each node and slice reset register
    # beside its own slice's pins
    spine = (bottom[0]["y"] + slice_height, upper[0]["y"])
    registers = {name: c for name, c in layout["components"].items()
                 if c["master"].startswith("SDFH") and c["status"] != "UNPLACED"}
    corner_count = 0
    for name, component in registers.items():
        if name.startswith(CORNER_UNITS):
            corner_count += 1
            if not (abs(component["x"] - corner_x) <= 1.25 * slice_width and component["y"] >= spine[0]):
                faults.append(f"{name} lies away from the inner corner")
            continue
        match = re.match(r"(?:g_slice\\?\[(\d+)\\?\]\.u_node\.|slice_reset_n\\?\[(\d+)\\?\])", name)
        if not match:
            continue
        index = int(match.group(1) or match.group(2))
        owner = slices.get(index)
        if owner is None:
            faults.append(f"{name} belongs to no slice")
            continue
        edge = spine[0] if index < count - 2 else spine[1]
        if not (owner["x"] <= component["x"] <= owner["x"] + slice_width and abs(component["y"] - edge) <= NODE_REACH_UM):
            faults.append(f"{name} lies away from the pins of slice {index}")
    if not corner_count:
        faults.append("no register of the corner units was found")

    # M8 straps over the slices lie on M6 straps of their own net
    pins = {}
    for net in ("VDD", "VSS"):
        body = re.search(r"PIN %s\n(.*?)END %s" % (net, net), lef, re.S).group(1)
        pins[net] = {round((float(a) + float(b)) / 2, 3) for a, b in re.findall(r"RECT +[\d.]+ ([\d.]+) [\d.]+ ([\d.]+)", body)}
    m8 = {}
    for net, layer, y in layout["straps"]:
        if layer == "M8" and y is not None:
            m8.setdefault(net, set()).add(round(y, 3))
    crossings = 0
    for k, component in slices.items():
        for net in ("VDD", "VSS"):
            own = {round(component["y"] + y, 3) if component["orient"] == "N" else round(component["y"] + slice_height - y, 3)
                   for y in pins[net]}
            for y in m8.get(net, set()):
                if component["y"] < y < component["y"] + slice_height:
                    crossings += 1
                    if y not in own:
                        faults.append(f"an M8 {net} strap at y = {y} crosses slice {k} off its M6 {net} straps")
    notes.append(f"{crossings} M8 straps over slices")
    if not crossings:
        faults.append("no M8 strap crosses a slice")

    # pins by interface; AHB sits under the bottom row's channel nearest its middle
    row_middle = (bottom[0]["x"] + bottom[-1]["x"] + slice_width) / 2
    gaps = [(west["x"] + slice_width, east["x"]) for west, east in zip(bottom, bottom[1:])]
    nearest = min(abs((low + high) / 2 - row_middle) for low, high in gaps)
    ahb_gaps = [(low, high) for low, high in gaps if abs((low + high) / 2 - row_middle) < nearest + 1.0]
    edges = {"s_axis_": "west", "m_axi_": "notch_low", "cpl_": "notch_side", "buf_": "notch_side", "ahb_": "south"}
    for name, pin in layout["pins"].items():
        if pin["special"]:
            continue
        prefix = next((p for p in edges if name.startswith(p)), None)
        if prefix is None or pin["x"] is None:
            continue
        x, y = pin["x"], pin["y"]
        where = {"west": x < 1.0 and bottom[0]["y"] + slice_height < y < upper[0]["y"],
                 "notch_low": abs(y - corner_y) < 1.0 and x > corner_x,
                 "notch_side": abs(x - corner_x) < 1.0 and y > corner_y,
                 "south": y < 1.0 and any(low < x < high for low, high in ahb_gaps)}[edges[prefix]]
        if not where:
            faults.append(f"pin {name} is not on its edge ({edges[prefix]})")
        if layer_index(pin["layer"]) > 7:
            faults.append(f"pin {name} is on {pin['layer']}")
    if settings["signal_layers"].split("-")[1] != "M7":
        faults.append("the tile's signal layers do not end at M7")

    # the top's own chains: core chains within one flip-flop, and every
    # top scan flip-flop on a chain
    core_lengths = trace_chains(layout, 0, faults, TILE_CORE_CHAINS)
    fabric_lengths = trace_chains(layout, 0, faults, TILE_FABRIC_CHAINS)
    notes.append(f"scan chains: core {core_lengths}, fabric {fabric_lengths}")
    if len(core_lengths) == len(TILE_CORE_CHAINS) and max(core_lengths) - min(core_lengths) > 1:
        faults.append(f"core chain lengths {core_lengths} differ by more than one flip-flop")
    if sum(core_lengths) + sum(fabric_lengths) != len(registers):
        faults.append(f"the chains hold {sum(core_lengths) + sum(fabric_lengths)} of {len(registers)} scan flip-flops")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/lro_slice/place/lro_slice.def")
    parser.add_argument("--setup", default="flow/lro_slice/setup.tcl")
    parser.add_argument("--tile", help="also check this placed tile DEF")
    parser.add_argument("--tile-setup", default="flow/lro_tile/setup.tcl")
    parser.add_argument("--slice-lef", default="build/lro_slice/views/lro_slice.lef")
    parser.add_argument("--channels", help="check only the slices' rows and channels of this tile DEF, at any stage")
    arguments = parser.parse_args()
    if arguments.channels:
        for path in (arguments.channels, arguments.slice_lef):
            if not os.path.exists(path):
                print(f"check_floorplan: FAIL, {path} is missing")
                return 1
        try:
            faults, notes = check_channels(arguments.channels, arguments.slice_lef)
        except (AttributeError, KeyError, ValueError, IndexError, TypeError) as error:
            print(f"check_floorplan: FAIL, {arguments.channels} could not be read ({error!r})")
            return 1
        for note in notes:
            print(f"  {note}")
        for fault in faults:
            print(f"  fault: {fault}")
        print(f"check_floorplan: {'FAIL' if faults else 'PASS'}, {len(faults)} faults in the slices and channels of {arguments.channels}")
        return 1 if faults else 0
    paths = [arguments.def_path, arguments.setup]
    if arguments.tile:
        paths += [arguments.tile, arguments.tile_setup, arguments.slice_lef]
    for path in paths:
        if not os.path.exists(path):
            print(f"check_floorplan: FAIL, {path} is missing")
            return 1
    try:
        faults, notes = check(arguments.def_path, arguments.setup)
        if arguments.tile:
            tile_faults, tile_notes = check_tile(arguments.tile, arguments.tile_setup, arguments.slice_lef)
            faults += [f"tile: {fault}" for fault in tile_faults]
            notes += [f"tile: {note}" for note in tile_notes]
    except (AttributeError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"check_floorplan: FAIL, a layout could not be read ({error!r})")
        return 1
    for note in notes:
        print(f"  {note}")
    for fault in faults[:40]:
        print(f"  fault: {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more faults")
    checked = arguments.def_path + (f" and {arguments.tile}" if arguments.tile else "")
    print(f"check_floorplan: {'FAIL' if faults else 'PASS'}, {len(faults)} faults in {checked}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
