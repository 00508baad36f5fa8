"""PIN STUBS OF RULED NETS AT PARTITION PINS, TAPERED
The detailed router can end a net under the trunk rule (0.4 um on Metal4) on a partition's
0.2 um clock pin at the rule's full width. The abstract's obstruction covers the partition's
Metal4 beside the pin, so the wide end touches it: sign-off's routing check of t12eco1 and
t12eco3 found six Metal4 shorts between u_group1 and u_group3 and net14286 at their clock pins,
while net14285 reached u_group0 and u_group2 on tapered stubs at the default width and was clean.

Each net under TAPER_RULE is read path by path; a ruled path of two points on one layer, no
longer than TAPER_REACH um, with an end inside the pin of an instance of TAPER_MASTER, is written
again without the rule (a TAPER path, at the layer's default width). Everything else in the wire
is written back as it was, and the rewritten wire is decoded again and compared with what was
meant, so that a wire the encoder changed in any other way stops the script.

openroad -python flow/common/taper_pins.py with TAPER_IN, TAPER_OUT (databases), TAPER_RULE,
TAPER_MASTER, TAPER_REACH; prints "TAPER FINISHED" and the stubs changed.
"""
import os
import sys

import odb

D = odb.dbWireDecoder
STARTS = (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE)


def decode(wire):
    """The wire as a list of operations with their data."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return ops
        item = {"op": op, "id": decoder.getJunctionId()}
        if op in STARTS:
            item["layer"] = decoder.getLayer()
            item["type"] = decoder.getWireType()
            if op != D.PATH:
                item["from"] = decoder.getJunctionValue()
        elif op == D.RULE:
            item["rule"] = decoder.getRule()
        elif op == D.POINT:
            item["point"] = tuple(decoder.getPoint())
        elif op == D.POINT_EXT:
            item["point"] = tuple(decoder.getPoint_ext())
        elif op == D.VIA:
            item["via"] = decoder.getVia()
        elif op == D.TECH_VIA:
            item["via"] = decoder.getTechVia()
        elif op == D.RECT:
            # The decoder's getRect has no Python form: a patch is its opcode's datum and the
            # three operands after it, offsets from the point before it.
            first = decoder.getJunctionId()
            item["rect"] = tuple(wire.getData(first + k) for k in range(4))
        elif op == D.ITERM:
            item["term"] = decoder.getITerm()
        elif op == D.BTERM:
            item["term"] = decoder.getBTerm()
        else:
            sys.exit(f"TAPER ERROR: operation {op} of {wire.getNet().getName()} is not handled")
        ops.append(item)


def paths(ops):
    """Index ranges [start, end) of each path."""
    starts = [i for i, item in enumerate(ops) if item["op"] in STARTS]
    return list(zip(starts, starts[1:] + [len(ops)]))


def inside(point, box, slack):
    return (box.xMin() - slack <= point[0] <= box.xMax() + slack
            and box.yMin() - slack <= point[1] <= box.yMax() + slack)


def stub(ops, start, end, pins, reach):
    """True for a ruled two-point path on one layer, at most reach long, ending in a pin."""
    body = ops[start + 1:end]
    if not body or body[0]["op"] != D.RULE:
        return False
    points = [item["point"] for item in body[1:] if item["op"] in (D.POINT, D.POINT_EXT)]
    others = [item for item in body[1:] if item["op"] not in (D.POINT, D.POINT_EXT)]
    if len(points) != 2 or others:
        return False
    (x0, y0), (x1, y1) = points[0][:2], points[1][:2]
    if x0 != x1 and y0 != y1:
        return False
    if abs(x1 - x0) + abs(y1 - y0) > reach:
        return False
    return any(inside(point, pin, 0) for point in points for pin in pins)


def encode(wire, ops, tapered):
    """Writes ops into wire, leaving out the RULE of the paths that start at the indices in tapered."""
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    ids = {}
    ranges = paths(ops)
    for start, end in ranges:
        head = ops[start]
        body = ops[start + 1:end]
        rule = None
        if body and body[0]["op"] == D.RULE:
            rule = body[0]["rule"]
            body = body[1:]
        if start in tapered:
            rule = None
        args = [] if rule is None else [rule]
        if head["op"] == D.PATH:
            encoder.newPath(head["layer"], head["type"], *args)
        elif head["op"] == D.JUNCTION:
            encoder.newPath(ids[head["from"]], head["type"], *args)
        elif head["op"] == D.SHORT:
            encoder.newPathShort(ids[head["from"]], head["layer"], head["type"], *args)
        else:
            encoder.newPathVirtualWire(ids[head["from"]], head["layer"], head["type"], *args)
        for item in body:
            op = item["op"]
            if op in (D.POINT, D.POINT_EXT):
                new = encoder.addPoint(*item["point"])
            elif op == D.VIA:
                new = encoder.addVia(item["via"])
            elif op == D.TECH_VIA:
                new = encoder.addTechVia(item["via"])
            elif op == D.RECT:
                encoder.addRect(*item["rect"])
                continue
            elif op == D.ITERM:
                encoder.addITerm(item["term"])
                continue
            elif op == D.BTERM:
                encoder.addBTerm(item["term"])
                continue
            else:
                sys.exit(f"TAPER ERROR: operation {op} inside a path of {wire.getNet().getName()}")
            ids[item["id"]] = new
    encoder.end()


def shape(ops):
    """What a wire means, without junction numbers: each path's head, rule and items."""
    out = []
    for start, end in paths(ops):
        head = ops[start]
        out.append((head["op"], head["layer"].getName(), head["type"]))
        for item in ops[start + 1:end]:
            if item["op"] == D.RULE:
                out.append(("rule", item["rule"].getName()))
            else:
                out.append((item["op"],) + tuple(item.get(key) for key in ("point", "rect"))
                           + ((item["via"].getName(),) if "via" in item else ())
                           + ((item["term"].getId(),) if "term" in item else ()))
    return out


def main():
    source, target = os.environ["TAPER_IN"], os.environ["TAPER_OUT"]
    rule_name = os.environ.get("TAPER_RULE", "lbf_trunk")
    master = os.environ.get("TAPER_MASTER", "lbf_group")
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    reach = int(float(os.environ.get("TAPER_REACH", "5")) * block.getDbUnitsPerMicron())
    changed = 0
    ruled = 0
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None or rule.getName() != rule_name or net.getWire() is None:
            continue
        ruled += 1
        pins = []
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().getName() == master:
                box = iterm.getBBox()
                pins.append(box)
        if not pins:
            continue
        wire = net.getWire()
        ops = decode(wire)
        tapered = {start for start, end in paths(ops) if stub(ops, start, end, pins, reach)}
        if not tapered:
            continue
        meant = shape([item for index, item in enumerate(ops)
                       if not (item["op"] == D.RULE and index - 1 in tapered)])
        odb.dbWire.destroy(wire)
        wire = odb.dbWire.create(net)
        encode(wire, ops, tapered)
        if shape(decode(wire)) != meant:
            sys.exit(f"TAPER ERROR: the rewritten wire of {net.getName()} differs from the one meant")
        for start in sorted(tapered):
            points = [item["point"][:2] for item in ops[start:] if item["op"] in (D.POINT, D.POINT_EXT)][:2]
            print(f"tapered {net.getName()} {ops[start]['layer'].getName()} "
                  f"({points[0][0] / 1000:.3f} {points[0][1] / 1000:.3f}) ({points[1][0] / 1000:.3f} {points[1][1] / 1000:.3f})")
            changed += 1
    odb.write_db(db, target)
    print(f"{ruled} nets under {rule_name}, {changed} pin stubs tapered")
    print("TAPER FINISHED")


if __name__ == "__main__":
    main()
