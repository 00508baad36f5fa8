#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"handoff.py: {message}")


# CELL ANTENNA AREAS
def cell_antennas(paths):
    areas = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                    pin = None if words[1] == pin else pin
                    macro = None if words[1] == macro else macro
                elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    gate, diff = areas.get((macro, pin), (0.0, 0.0))
                    value = float(words[1])
                    if words[0] == "ANTENNAGATEAREA":
                        gate = max(gate, value)
                    else:
                        diff = max(diff, value)
                    areas[(macro, pin)] = (gate, diff)
    return areas


def pin_antennas(pins_file, cells):
    result = {}
    with open(pins_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            name, direction, loads = words[0], words[1], words[2:]
            gate = diff = 0.0
            for load in loads:
                master, term, _ = load.split("/")
                load_gate, load_diff = cells.get((master, term), (0.0, 0.0))
                gate += load_gate
                diff += load_diff
            result[name] = (direction, gate, diff, len(loads))
    return result


# ABSTRACT
def reserved_cut(rect, pitch, clear):
    """Splits a rectangle so that no part lies within clear of a track at a multiple of pitch."""
    x0, y0, x1, y1 = rect
    pieces = []
    track = int(y0 // pitch)
    low = y0
    while low < y1:
        centre = track * pitch
        band_low, band_high = centre - clear, centre + clear
        if band_high <= low:
            track += 1
            continue
        high = min(y1, band_low)
        if high - low > 1e-6:
            pieces.append((x0, low, x1, high))
        low = max(low, band_high)
        track += 1
    return pieces


def lef(args):
    with open(args.raw) as stream:
        text = stream.read()
    if "TopMetal2" in text:
        fail(f"{args.raw} has TopMetal2 shapes; the layer belongs to the chip")

    cells = cell_antennas(args.cells)
    antennas = pin_antennas(args.pins, cells)
    straps = {}
    with open(args.supplies) as stream:
        for line in stream:
            words = line.split()
            if words:
                straps.setdefault(words[0], (words[2], set()))[1].add(tuple(float(value) for value in words[3:7]))

    lines = text.split("\n")
    output = []
    pin = None
    seen = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words == ["PORT"] and pin in straps:
            # The abstract leaves out the top's straps over the partitions, so a supply pin takes
            # every strap of its net from the database instead.
            if pin not in seen:
                layer, rects = straps[pin]
                output.append("    PORT")
                output.append(f"      LAYER {layer} ;")
                for x0, y0, x1, y1 in sorted(rects):
                    output.append(f"        RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
                output.append("    END")
                seen.add(pin)
            while lines[index].split() != ["END"]:
                index += 1
            index += 1
            continue
        elif pin and words == ["USE", "SIGNAL", ";"]:
            if pin not in antennas:
                fail(f"pin {pin} of the abstract is missing from {args.pins}")
            direction, gate, diff, _ = antennas[pin]
            seen.add(pin)
            output.append(line)
            # Every input gets its gate area and every output its diffusion, zero included.
            if diff > 0 or direction == "OUTPUT":
                output.append(f"    ANTENNADIFFAREA {diff:.4f} ;")
            if gate > 0 or direction == "INPUT":
                output.append("    ANTENNAMODEL OXIDE1 ;")
                output.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
            index += 1
            continue
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        elif words == ["OBS"]:
            break
        output.append(line)
        index += 1
    missing = (set(antennas) | set(straps)) - seen
    if missing:
        fail(f"{len(missing)} pins of the database are not in the abstract, e.g. {sorted(missing)[0]}")

    # OBSTRUCTIONS
    # TopMetal1 is left open, because the only shapes there are the supply straps, and the chip's
    # straps run on over the block along the same lines.
    obstructions = {}
    layer = None
    for line in lines[index + 1:]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            obstructions[layer].append(tuple(float(value) for value in words[1:5]))
        elif words[:1] == ["END"]:
            break
    obstructions.pop("TopMetal1", None)
    if args.reserved_layer not in obstructions:
        fail(f"no {args.reserved_layer} obstruction in {args.raw}")
    strips = list(obstructions[args.reserved_layer])
    if not args.reserved_closed:
        strips = [strip for rect in strips for strip in reserved_cut(rect, args.reserved_pitch, args.reserved_clear)]
    obstructions[args.reserved_layer] = strips

    output.append("  OBS")
    for layer, rects in obstructions.items():
        output.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in rects:
            output.append(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    output.append("  END")
    output.append(f"END {args.cell}")
    output.append("END LIBRARY")
    with open(args.out, "w") as stream:
        stream.write("\n".join(output) + "\n")

    no_gate = [name for name, (direction, gate, _, _) in antennas.items() if direction == "INPUT" and gate == 0]
    no_diff = [name for name, (direction, _, diff, _) in antennas.items() if direction == "OUTPUT" and diff == 0]
    print(f"{args.out}: {len(seen - set(straps))} signal pins with antenna areas, "
          f"{sum(len(rects) for _, rects in straps.values())} supply straps, {len(strips)} {args.reserved_layer} strips")
    for name in no_gate:
        print(f"  input {name} drives no gate inside")
    for name in no_diff:
        print(f"  output {name} has no driver diffusion inside")


# TIMING VIEW
def block_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    fail("unbalanced braces in the Liberty view")


def clock_tree_path(text, clock, side, rise, fall):
    match = re.search(r"\n\s*pin\(\"%s\"\)\s*\{" % re.escape(clock), text)
    if not match:
        fail(f"no clock pin {clock} in the Liberty view")
    end = block_end(text, match.start())
    block = text[match.start():end]
    timing = re.search(r"timing\(\)\s*\{[^{}]*timing_type\s*:\s*%s_clock_tree_path\s*;" % side, block)
    if not timing:
        fail(f"no {side}_clock_tree_path on {clock}")
    timing_end = block_end(block, timing.start())
    group = block[timing.start():timing_end]
    for edge, value in (("rise", rise), ("fall", fall)):
        group, count = re.subn(r"(cell_%s\(scalar\)\s*\{\s*values\(\")[-\d.]+" % edge,
                               lambda found: found.group(1) + f"{float(value):.5f}", group)
        if count != 1:
            fail(f"no cell_{edge} in the {side}_clock_tree_path of {clock}")
    block = block[:timing.start()] + group + block[timing_end:]
    return text[:match.start()] + block + text[end:]


def lib(args):
    with open(args.raw) as stream:
        text = stream.read()
    with open(args.lef) as stream:
        abstract = stream.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", abstract, re.M)
    if not size:
        fail(f"no SIZE in {args.lef}")
    area = float(size.group(1)) * float(size.group(2))
    supplies = re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+\S+\s*;\s*\n\s*USE\s+(POWER|GROUND)", abstract, re.M)
    if not supplies:
        fail(f"no supply pins in {args.lef}")

    # The model gives the cells' area, and the chip's floorplan wants the outline's.
    text, count = re.subn(r"(cell\s*\(\s*\"?%s\"?\s*\)\s*\{\s*area\s*:\s*)[\d.]+[ \t]*;?" % re.escape(args.cell),
                          lambda match: f"{match.group(1)}{area:.4f};", text)
    if count != 1:
        fail(f"no area of cell {args.cell} in {args.raw}")

    # The supplies come out as signal inputs with no load. They become supply pins on the
    # corner's voltage.
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)\s*;", text)
    if not voltage:
        fail(f"no nom_voltage in {args.raw}")
    for name, use in supplies:
        match = re.search(r"\n(\s*)pin\(\"%s\"\)\s*\{" % re.escape(name), text)
        if not match:
            fail(f"no pin {name} in {args.raw}")
        end = block_end(text, match.start())
        indent = match.group(1)
        kind = "primary_power" if use == "POWER" else "primary_ground"
        text = (text[:match.start()] + f"\n{indent}pg_pin(\"{name}\") {{\n{indent}  voltage_name : {name};\n"
                f"{indent}  pg_type : {kind};\n{indent}}}" + text[end:])
    maps = "".join(f"  voltage_map ({name}, {voltage.group(1) if use == 'POWER' else '0.0'});\n"
                   for name, use in supplies)
    text = text.replace(voltage.group(0), voltage.group(0) + "\n" + maps.rstrip("\n"), 1)

    if args.insertion:
        with open(args.insertion) as stream:
            for line in stream:
                clock, side, rise, fall = line.split()
                text = clock_tree_path(text, clock, side, rise, fall)

    with open(args.out, "w") as stream:
        stream.write(f"/* {args.note}; area is the outline, {area:.4f} um2 */\n")
        stream.write(text)
    print(f"{args.out}: area {area:.4f}, supplies {' '.join(name for name, _ in supplies)} at {voltage.group(1)} V")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    abstract = commands.add_parser("lef")
    abstract.add_argument("--raw", required=True)
    abstract.add_argument("--out", required=True)
    abstract.add_argument("--cell", required=True)
    abstract.add_argument("--pins", required=True)
    abstract.add_argument("--supplies", required=True)
    abstract.add_argument("--cells", nargs="+", required=True)
    abstract.add_argument("--reserved-layer", default="Metal5")
    abstract.add_argument("--reserved-pitch", type=float, required=True)
    abstract.add_argument("--reserved-clear", type=float, required=True)
    # The top routes nothing over its partitions, so the view that it is built on keeps the
    # reserved tracks under the obstruction.
    abstract.add_argument("--reserved-closed", action="store_true")
    timing = commands.add_parser("lib")
    timing.add_argument("--raw", required=True)
    timing.add_argument("--out", required=True)
    timing.add_argument("--cell", required=True)
    timing.add_argument("--lef", required=True)
    timing.add_argument("--note", required=True)
    timing.add_argument("--insertion", help="clock, min or max, rise and fall insertion delay, a line each")
    args = parser.parse_args()
    {"lef": lef, "lib": lib}[args.command](args)


if __name__ == "__main__":
    main()
