#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib

import klayout.db as db

CORNERS = ("slow", "typ", "fast")
GDS_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1",
              134: "TopMetal2"}
LABEL_TYPE = 25
BOUNDARY = (189, 4)
OBSTRUCTED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"
EPSILON = 0.0015

# PIN SIDES
# First match wins.
SIDES = {
    "lbf_group": [("*", "south", {"Metal2", "Metal4"})],
    "lbf_top": [("m_axi_*", "north", {"Metal2", "Metal4"}),
                ("smp*", "west", {"Metal3"}),
                ("fidx*", "west", {"Metal3"}),
                ("fout_*", "east", {"Metal3"}),
                ("*", "south", {"Metal2", "Metal4"})],
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read(path):
    with open(path) as stream:
        return stream.read()


# LEF
def parse_lef(text, cell):
    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (cell, cell), text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {cell}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, block = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"USE\s+(\w+)", block)
        gate = re.search(r"ANTENNAGATEAREA\s+([\d.]+)", block)
        diff = re.search(r"ANTENNADIFFAREA\s+([\d.]+)", block)
        shapes = []
        layer = None
        for line in block.split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(float(value) for value in words[1:5])))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL",
                      "gate": float(gate.group(1)) if gate else None,
                      "diff": float(diff.group(1)) if diff else None,
                      "shapes": shapes}
    obstructions = {}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(tuple(float(value) for value in words[1:5]))
    return {"size": (float(size.group(1)), float(size.group(2))) if size else None,
            "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
            "pins": pins, "obstructions": obstructions}


def side_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    sides = []
    if abs(y0) < EPSILON:
        sides.append("south")
    if abs(y1 - height) < EPSILON:
        sides.append("north")
    if abs(x0) < EPSILON:
        sides.append("west")
    if abs(x1 - width) < EPSILON:
        sides.append("east")
    return sides


def check_lef(abstract, design, pitch, clear, reserved_layer, netlist_loads):
    width, height = abstract["size"]
    signals = {name: pin for name, pin in abstract["pins"].items() if pin["use"] == "SIGNAL"}
    supplies = {name: pin for name, pin in abstract["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    print(f"LEF: {width} x {height} um, {len(signals)} signal pins, supplies {' '.join(sorted(supplies))}")
    if abstract["origin"] != (0.0, 0.0):
        fail(f"LEF origin {abstract['origin']} is not 0 0")
    if not supplies:
        fail("LEF has no supply pins")

    misplaced = []
    for name, pin in sorted(signals.items()):
        rule = next(rule for rule in SIDES[design] if fnmatch.fnmatchcase(name, rule[0]))
        if not pin["shapes"]:
            misplaced.append(f"{name} has no shape")
            continue
        for shape in pin["shapes"]:
            if shape[0] not in rule[2] or rule[1] not in side_of(shape, width, height):
                misplaced.append(f"{name} on {shape[0]} at {shape[1]:.2f} {shape[2]:.2f}, "
                                 f"specified {rule[1]} on {'/'.join(sorted(rule[2]))}")
    if misplaced:
        fail(f"{len(misplaced)} signal pins off their specified edge or layer, e.g. {misplaced[0]}")

    for name, pin in sorted(supplies.items()):
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            fail(f"supply pin {name} on {' '.join(sorted(layers))}, not on {SUPPLY_LAYER} alone")

    no_area = []
    for name, pin in sorted(signals.items()):
        if pin["direction"] == "INPUT":
            if pin["gate"] is None:
                no_area.append(f"input {name} has no ANTENNAGATEAREA")
            elif pin["gate"] == 0 and netlist_loads.get(name, 0) > 0:
                no_area.append(f"input {name} has gate area 0 and {netlist_loads[name]} loads in the netlist")
        elif pin["direction"] == "OUTPUT":
            if not pin["diff"]:
                no_area.append(f"output {name} has no ANTENNADIFFAREA")
        else:
            no_area.append(f"{name} is {pin['direction']}")
    if no_area:
        fail(f"{len(no_area)} signal pins without their antenna area, e.g. {no_area[0]}")

    # Obstructions
    for layer in OBSTRUCTED:
        if not abstract["obstructions"].get(layer):
            fail(f"LEF has no obstruction on {layer}")
    for layer in (SUPPLY_LAYER, FREE_LAYER):
        if layer in abstract["obstructions"]:
            fail(f"LEF obstructs {layer}")
    if any(shape[0] == FREE_LAYER for pin in abstract["pins"].values() for shape in pin["shapes"]):
        fail(f"LEF has pins on {FREE_LAYER}")
    blocked = []
    covered = 0.0
    for x0, y0, x1, y1 in abstract["obstructions"].get(reserved_layer, []):
        first = int((y0 - clear) // pitch)
        for track in range(first, int((y1 + clear) // pitch) + 2):
            centre = track * pitch
            if y0 < centre + clear - EPSILON and y1 > centre - clear + EPSILON:
                blocked.append(centre)
        covered += (x1 - x0) * (y1 - y0)
    tracks = int(height / pitch + EPSILON) + 1
    band = sum(min(height, track * pitch + clear) - max(0.0, track * pitch - clear) for track in range(tracks))
    open_area = width * (height - band)
    if blocked:
        fail(f"{len(set(blocked))} reserved {reserved_layer} tracks obstructed in the LEF, "
             f"first at y {min(blocked):.2f}")
    if covered < open_area - 1.0:
        fail(f"LEF {reserved_layer} obstruction covers {covered:.0f} um2 of the {open_area:.0f} um2 "
             f"off the reserved tracks")
    print(f"LEF: {tracks} reserved {reserved_layer} tracks at {pitch} um, "
          f"obstruction {covered:.0f} um2 of {open_area:.0f} um2 off them")
    return signals, supplies


# LIBERTY
def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError("unbalanced braces")


def parse_lib(text, cell):
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % cell, text)
    if not match:
        raise ValueError(f"no cell {cell}")
    body = text[match.start():group_end(text, match.start())]
    area = re.search(r"^\s*area\s*:\s*([\d.]+)", body, re.M)
    pins, supplies, clocks = {}, set(), {}
    for pin in re.finditer(r"\b(pg_pin|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", body):
        kind, name = pin.group(1), pin.group(2)
        block = body[pin.start():group_end(body, pin.start())]
        if kind == "pg_pin":
            supplies.add(name)
            continue
        direction = re.search(r"direction\s*:\s*(\w+)", block)
        pins[name] = direction.group(1) if direction else None
        if re.search(r"\bclock\s*:\s*true", block):
            latency = {}
            for timing in re.finditer(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;(.*?)\}\s*\}", block, re.S):
                values = [float(value) for value in re.findall(r"values\(\"([-\d.]+)\"\)", timing.group(2))]
                latency[timing.group(1)] = values
            clocks[name] = latency
    return {"area": float(area.group(1)) if area else None, "pins": pins, "supplies": supplies, "clocks": clocks}


# VERILOG
def parse_verilog(text, cell):
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % cell, text, re.M | re.S)
    if not match:
        raise ValueError(f"no module {cell}")
    body = match.group(2)
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", body, re.M):
        kind, _, high, low, name = declaration.groups()
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[kind]
        if high is None:
            ports[name] = direction
        else:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
    loads = {}
    for connection in re.finditer(r"\.\w+\(\s*([^()]*?)\s*\)", body):
        loads[connection.group(1)] = loads.get(connection.group(1), 0) + 1
    return ports, loads


# SPEF
def parse_spef_ports(path):
    design, ports = None, {}
    with open(path) as stream:
        section = None
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*D_NET"):
                break
            elif line.startswith("*"):
                section = line.split()[0]
            elif section == "*PORTS" and line.strip():
                name, direction = line.split()[:2]
                ports[name] = {"I": "INPUT", "O": "OUTPUT", "B": "INOUT"}[direction]
    return design, ports


# GDS
def check_gds(path, design, abstract, pitch, clear, reserved_layer, merged):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(f"GDS top cells {tops}, expected {design} alone")
        return None
    top = layout.top_cell()
    width, height = abstract["size"]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index

    boundary = db.Box()
    if BOUNDARY in layers:
        for shape in top.shapes(layers[BOUNDARY]).each():
            boundary += shape.bbox()
    outline = boundary.to_dtype(layout.dbu)
    print(f"GDS: top cell {design}, boundary {outline}")
    if boundary.empty() or abs(outline.left) > EPSILON or abs(outline.bottom) > EPSILON \
            or abs(outline.right - width) > EPSILON or abs(outline.top - height) > EPSILON:
        fail(f"GDS boundary {outline} differs from the LEF outline 0 0 {width} {height}")

    labels = {}
    for (number, datatype), index in layers.items():
        if datatype != LABEL_TYPE or number not in GDS_LAYERS:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append(
                    (GDS_LAYERS[number], shape.text_dpos.x, shape.text_dpos.y))
    astray = []
    for name, places in labels.items():
        pin = abstract["pins"].get(name)
        if not pin:
            continue
        for layer, x, y in places:
            if not any(shape[0] == layer and shape[1] - EPSILON <= x <= shape[3] + EPSILON
                       and shape[2] - EPSILON <= y <= shape[4] + EPSILON for shape in pin["shapes"]):
                astray.append(f"{name} on {layer} at {x:.3f} {y:.3f}")
    if astray:
        fail(f"{len(astray)} GDS labels off their LEF pin shape, e.g. {astray[0]}")

    # Layers left to the chip
    free = [number for number, datatype in layers if GDS_LAYERS.get(number) == FREE_LAYER
            and not db.Region(top.begin_shapes_rec(layers[(number, datatype)])).is_empty()]
    if free:
        fail(f"GDS has {FREE_LAYER} shapes")
    dbu = layout.dbu
    bands = db.Region()
    track = 0
    while track * pitch <= height + EPSILON:
        centre = track * pitch
        bands.insert(db.DBox(0, centre - clear + 0.0005, width, centre + clear - 0.0005).to_itype(dbu))
        track += 1
    metal5 = db.Region()
    number = next(number for number, name in GDS_LAYERS.items() if name == reserved_layer)
    for (layer, datatype), index in layers.items():
        if layer == number and datatype != LABEL_TYPE:
            metal5.insert(top.begin_shapes_rec(index))
    intruders = metal5 & bands
    if not intruders.is_empty():
        box = intruders.bbox().to_dtype(dbu)
        fail(f"GDS has {intruders.count()} {reserved_layer} shapes on reserved tracks, within {box}")
    straps = db.Region()
    for pin in abstract["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            for layer, x0, y0, x1, y1 in pin["shapes"]:
                straps.insert(db.DBox(x0, y0, x1, y1).to_itype(dbu))
    number = next(number for number, name in GDS_LAYERS.items() if name == SUPPLY_LAYER)
    supply_shapes = db.Region()
    for (layer, datatype), index in layers.items():
        if layer == number and datatype != LABEL_TYPE:
            supply_shapes.insert(top.begin_shapes_rec(index))
    outside = supply_shapes - straps
    if not outside.is_empty():
        fail(f"GDS has {SUPPLY_LAYER} outside the LEF supply pins, which the LEF leaves unobstructed, "
             f"within {outside.bbox().to_dtype(dbu)}")
    print(f"GDS: {metal5.count()} {reserved_layer} shapes, {supply_shapes.count()} {SUPPLY_LAYER} shapes")

    # Merged partitions
    for name, expected in merged:
        cell = layout.cell(name)
        if cell is None:
            fail(f"GDS has no cell {name}, the partition's layout is not merged")
            continue
        placed = sum(instance.na * instance.nb if instance.is_regular_array() else 1
                     for instance in top.each_inst() if instance.cell.name == name)
        shapes = own_shapes(layout, cell)
        print(f"GDS: {placed} instances of {name}, {sum(shapes.values())} shapes in it")
        if not placed:
            fail(f"GDS places no {name}")
        if sum(count for key, count in shapes.items() if key != "instances" and key[0] in (8, 10, 30, 50)) == 0:
            fail(f"GDS cell {name} is empty below Metal5")
        if expected:
            if shapes != expected:
                differing = sorted((key for key in set(shapes) | set(expected) if shapes.get(key) != expected.get(key)),
                                   key=str)
                key = differing[0]
                fail(f"GDS cell {name} is not the partition's GDS: {key} has {shapes.get(key, 0)} "
                     f"against {expected.get(key, 0)}")
    return labels


def own_shapes(layout, cell):
    """Shape count of each layer in the cell itself and its count of instances: a fingerprint."""
    shapes = {"instances": cell.child_instances()}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if cell.shapes(index).size():
            shapes[(info.layer, info.datatype)] = cell.shapes(index).size()
    return shapes


def cell_shapes(path, name):
    layout = db.Layout()
    layout.read(path)
    return own_shapes(layout, layout.cell(name))


def compare(what, reference, other, directions=True):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    if missing:
        fail(f"{what}: {len(missing)} pins of the LEF missing, e.g. {missing[0]}")
    if extra:
        fail(f"{what}: {len(extra)} pins not in the LEF, e.g. {extra[0]}")
    if directions:
        turned = sorted(name for name in set(reference) & set(other)
                        if (reference[name] or "").upper() != (other[name] or "").upper())
        if turned:
            fail(f"{what}: {len(turned)} pins with another direction, e.g. {turned[0]} "
                 f"{reference[turned[0]]} against {other[turned[0]]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--reserved-layer", default="Metal5")
    parser.add_argument("--reserved-pitch", type=float, required=True)
    parser.add_argument("--reserved-clear", type=float, required=True)
    parser.add_argument("--merged", nargs="*", default=[], help="CELL or CELL=GDS of a partition merged in")
    parser.add_argument("--edit", help="Python file whose edit(views) changes the text views first")
    args = parser.parse_args()
    design, folder = args.design, args.views

    files = {"lef": f"{design}.lef", "verilog": f"{design}.v", "pg_verilog": f"{design}.pg.v",
             "spef": f"{design}.spef", "gds": f"{design}.gds", "limits": f"{design}.limits.toml",
             "func_sdc": f"constraints/{design}_func.sdc", "shift_sdc": f"constraints/{design}_shift.sdc"}
    files.update({f"lib_{corner}": f"{design}_{corner}.lib" for corner in CORNERS})
    paths = {key: os.path.join(folder, name) for key, name in files.items()}
    for key, path in paths.items():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
    if failures:
        print("VIEWS CHECK FAILED")
        sys.exit(1)

    views = {key: read(paths[key]) for key in ("lef", "verilog", "pg_verilog") + tuple(f"lib_{c}" for c in CORNERS)}
    if args.edit:
        scope = {}
        exec(compile(read(args.edit), args.edit, "exec"), scope)
        scope["edit"](views)
        print(f"edited by {args.edit}")

    tomllib.loads(read(paths["limits"]))
    abstract = parse_lef(views["lef"], design)
    if not abstract["size"]:
        fail("LEF has no SIZE")
        print("VIEWS CHECK FAILED")
        sys.exit(1)
    ports, loads = parse_verilog(views["verilog"], design)
    signals, supplies = check_lef(abstract, design, args.reserved_pitch, args.reserved_clear,
                                  args.reserved_layer, loads)
    lef_pins = {name: pin["direction"] for name, pin in signals.items()}
    width, height = abstract["size"]

    # Netlists and parasitics
    compare("netlist", lef_pins, ports)
    pg_ports, _ = parse_verilog(views["pg_verilog"], design)
    compare("supply netlist", {**lef_pins, **{name: "INOUT" for name in supplies}},
            {name: ("INOUT" if name in supplies else direction) for name, direction in pg_ports.items()})
    spef_design, spef_ports = parse_spef_ports(paths["spef"])
    if spef_design != design:
        fail(f"SPEF is of design {spef_design}")
    compare("SPEF", lef_pins, spef_ports)
    print(f"netlist: {len(ports)} ports, supply netlist {len(pg_ports)}, SPEF {len(spef_ports)}")

    # Timing views
    for corner in CORNERS:
        timing = parse_lib(views[f"lib_{corner}"], design)
        compare(f"Liberty {corner}", lef_pins, {name: direction for name, direction in timing["pins"].items()})
        if timing["supplies"] != set(supplies):
            fail(f"Liberty {corner}: supply pins {sorted(timing['supplies'])}, LEF {sorted(supplies)}")
        if timing["area"] is None or abs(timing["area"] - width * height) > 0.01:
            fail(f"Liberty {corner}: area {timing['area']} against the outline's {width * height:.4f} um2")
        if not timing["clocks"]:
            fail(f"Liberty {corner}: no clock pin")
        for clock, latency in sorted(timing["clocks"].items()):
            if set(latency) != {"min", "max"}:
                fail(f"Liberty {corner}: clock {clock} without min and max clock-tree paths")
                continue
            print(f"Liberty {corner}: {clock} insertion {min(latency['min']):.3f} to {max(latency['max']):.3f} ns")

    # Layout
    merged = []
    for item in args.merged:
        name, _, gds = item.partition("=")
        merged.append((name, cell_shapes(gds, name) if gds else None))
    labels = check_gds(paths["gds"], design, abstract, args.reserved_pitch, args.reserved_clear,
                       args.reserved_layer, merged)
    if labels is not None:
        compare("GDS labels", {**lef_pins, **{name: None for name in supplies}},
                {name: None for name in labels}, directions=False)
        print(f"GDS: {len(labels)} pin labels")

    print("VIEWS CHECK FAILED" if failures else "VIEWS CHECK PASSED")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
