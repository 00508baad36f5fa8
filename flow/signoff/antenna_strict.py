#!/usr/bin/env python3
"""Judges the report of the stricter antenna deck on a level's GDS."""
import argparse
import re
import sys
import xml.etree.ElementTree as ET
from collections import defaultdict

METAL_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_SUMS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + \
    [f"Ant.{r}_{m}" for m in METAL_SUMS for r in "be"] + [f"Ant.{r}_{v}" for v in VIA_SUMS for r in "df"]


def fail(message):
    print(f"FAIL {message}")
    print("CHECK FAILED")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--margin", type=float, required=True, help="percent over a ratio limit that passes")
    parser.add_argument("--gds", help="the layout, to say in which instance of a block each gate lies")
    parser.add_argument("--blocks", nargs="*", default=[], help="cells of hardened blocks in the layout")
    parser.add_argument("--macros", nargs="*", default=[], help="cells of the kit's macros, whose gates are listed only")
    args = parser.parse_args()

    # DECK RUN
    try:
        log = open(args.log).read()
    except OSError as error:
        fail(f"no log of the deck: {error}")
    if "Executing rule Ant.i" not in log or re.search(r"\bERROR\b|Error:", log):
        fail(f"the deck did not run to its last rule ({args.log})")
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"unreadable report {args.report}: {error}")

    # LIMITS
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name", "").strip("'")
        found = re.search(r"= *([\d.]+)\.?$", category.findtext("description", "").strip())
        if name and found:
            limits[name] = float(found.group(1).rstrip("."))
    names = {category.findtext("name", "").strip("'") for category in root.iter("category")}
    missing = [rule for rule in RULES if rule not in names or ("_" in rule and rule not in limits)]
    if missing:
        fail(f"the report lacks rules or their limits: {' '.join(missing)}")

    # BLOCK AND MACRO INSTANCES
    # The kit's SRAM layouts are checked by the kit's own deck, so gates inside them are listed
    # and not judged here.
    regions, macros = [], []
    if args.gds and (args.blocks or args.macros):
        import klayout.db as db
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.top_cell()
        for instance in top.each_inst():
            if instance.cell.name in args.blocks:
                box = instance.dbbox()
                regions.append((f"{instance.cell.name} at ({box.left:.1f}, {box.bottom:.1f})",
                                box.left, box.bottom, box.right, box.top))
        targets = [cell.cell_index() for cell in layout.each_cell() if cell.name in args.macros]
        if targets:
            walk = top.begin_instances_rec()
            walk.targets = targets
            while not walk.at_end():
                box = (walk.trans() * walk.inst_trans()) * walk.inst_cell().bbox()
                macros.append((box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
                walk.next()
        print(f"{len(macros)} instances of the kit's macros, {len(regions)} of hardened blocks")

    def in_macro(x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros)

    def region(x, y):
        for name, x0, y0, x1, y1 in regions:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return name
        return "the top cell"

    # CELL FRAMES
    # A marker found inside a cell of the hierarchy stands in that cell's coordinates; its first
    # placement, composed up to the top cell, gives the place named here.
    parents = {}
    for cell in root.find("cells") or []:
        reference = cell.find("references/ref")
        if reference is not None:
            parents[cell.findtext("name")] = (reference.findtext("parent"), reference.findtext("trans"))

    def to_top(cell, x, y):
        for _ in range(len(parents) + 1):
            if cell not in parents:
                return x, y
            import klayout.db as db
            cell, trans = parents[cell]
            point = db.DCplxTrans.from_s(trans) * db.DPoint(x, y)
            x, y = point.x, point.y
        fail(f"the cell references of {args.report} form a loop")

    # MARKERS
    # Each marker is one gate; gates with the same ratios on one rule are taken as one net.
    nets = defaultdict(list)
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values, where = {}, None
        for value in item.iter("value"):
            text = value.text or ""
            number = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if number:
                values[number.group(1)] = float(number.group(2))
            elif where is None:
                corner = re.search(r"\(([-\d.]+),([-\d.]+)", text)
                if corner:
                    where = (float(corner.group(1)), float(corner.group(2)))
        if where is None:
            fail(f"a marker of {rule} has no location")
        where = to_top(cell, *where)
        kind, _, layer = rule.partition("_")
        key = METAL_SUMS.get(layer) if kind in ("Ant.b", "Ant.e") else VIA_SUMS.get(layer) if kind in ("Ant.d", "Ant.f") else None
        if kind in ("Ant.b", "Ant.e", "Ant.d", "Ant.f"):
            if key not in values:
                fail(f"a marker of {rule} at {where} carries no {key}")
            ratio = values[key]
        else:
            ratio = None
        layers = tuple(sorted((name, value) for name, value in values.items() if not name.startswith("sum_")))
        nets[(rule, layers)].append((where, ratio))

    # VERDICT
    over = defaultdict(list)
    listed = defaultdict(int)
    inside = defaultdict(list)
    for (rule, _), gates in nets.items():
        where, ratio = gates[0]
        allowed = limits.get(rule, 0.0) * (1 + args.margin / 100)
        if all(in_macro(*place) for place, _ in gates):
            inside[rule].append(ratio)
        elif ratio is None or ratio > allowed:
            over[rule].append((ratio, where, len(gates)))
        else:
            listed[rule] += 1
    for rule in RULES:
        if over.get(rule) or listed.get(rule):
            worst = max((ratio or 0.0 for ratio, _, _ in over.get(rule, [])), default=0.0)
            print(f"{rule}: {len(over.get(rule, []))} nets over {limits.get(rule, 0):g} x {1 + args.margin / 100:g}"
                  f"{f' (worst {worst:.1f})' if over.get(rule) else ''}, {listed.get(rule, 0)} within the margin")
    for rule in RULES:
        if inside.get(rule):
            print(f"{rule}: {len(inside[rule])} nets inside the kit's macros, listed only"
                  f" (worst {max(ratio or 0.0 for ratio in inside[rule]):.1f})")
    deepest = "Ant.b_TopMetal2"
    if over.get(deepest):
        places = defaultdict(int)
        for ratio, (x, y), _ in over[deepest]:
            places[region(x, y)] += 1
        print("nets over on " + deepest + " by place: " + ", ".join(f"{name} {count}" for name, count in sorted(places.items())))
        for ratio, (x, y), gates in sorted(over[deepest], reverse=True)[:10]:
            print(f"  ratio {ratio:.1f} at ({x:.2f}, {y:.2f}) in {region(x, y)}, {gates} gates")
    total = len({key for (rule, key), gates in nets.items() if (gates[0][1], gates[0][0], len(gates)) in over.get(rule, [])})
    if total:
        print(f"FAIL {total} nets over a limit by more than {args.margin:g}%")
        print("CHECK FAILED")
        sys.exit(1)
    print("CHECK PASSED")


if __name__ == "__main__":
    main()
