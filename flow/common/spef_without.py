#!/usr/bin/env python3
import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


UNITS = {"R_UNIT": {"MOHM": 1e6, "KOHM": 1e3, "OHM": 1.0},
         "C_UNIT": {"PF": 1e-12, "FF": 1e-15}}


def unit(text, path, kind):
    found = re.search(rf"^\*{kind}\s+(\S+)\s+(\S+)", text, re.M)
    if not found or found.group(2) not in UNITS[kind]:
        sys.exit(f"{path}: no {kind} that can be read")
    return float(found.group(1)) * UNITS[kind][found.group(2)]


def appended(path, resistance, capacitance):
    """The nets of another SPEF, scaled to the given units. The estimates carry their corner's
    capacitance scale in their values, and sign-off's files carry it in C_UNIT (1.12 PF at slow),
    so a net appended without conversion would be scaled twice."""
    with open(path) as stream:
        text = stream.read()
    if "*NAME_MAP" in text:
        sys.exit(f"{path}: a name map cannot be appended")
    scale = unit(text, path, "R_UNIT") / resistance
    cap_scale = unit(text, path, "C_UNIT") / capacitance
    first = text.find("*D_NET")
    if first < 0:
        return []
    blocks = []
    for block in re.split(r"(?m)^(?=\*D_NET )", text[first:]):
        if not block.strip():
            continue
        lines, section = [], ""
        for line in block.splitlines():
            if line.startswith("*D_NET "):
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * cap_scale:.6g}"
                line = " ".join(fields)
            if line.startswith("*"):
                section = line.split()[0]
            elif section in ("*RES", "*CAP") and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * (scale if section == '*RES' else cap_scale):.6g}"
                line = " ".join(fields)
            lines.append(line)
        blocks.append("\n".join(lines) + "\n")
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="one net name a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep", action="store_true", help="keep the listed nets and drop the others")
    parser.add_argument("--add", help="a SPEF whose nets are appended, with its resistance in the first file's unit")
    options = parser.parse_args()

    with open(options.nets) as stream:
        listed = {plain(line.strip()) for line in stream if line.strip()}
    with open(options.spef) as stream:
        text = stream.read()

    names = {}
    start = text.find("*NAME_MAP")
    if start >= 0:
        end = min(position for position in (text.find("*PORTS", start), text.find("*D_NET", start)) if position >= 0)
        for key, name in re.findall(r"^(\*\d+) (\S+)$", text[start:end], re.M):
            names[key] = plain(name)

    first = text.find("*D_NET")
    if first < 0:
        sys.exit(f"{options.spef}: no *D_NET section")
    kept, dropped = [], 0
    for block in re.split(r"(?m)^(?=\*D_NET )", text[first:]):
        if not block.strip():
            continue
        key = block.split(None, 2)[1]
        if (names.get(key, plain(key)) in listed) != options.keep:
            dropped += 1
        else:
            kept.append(block)
    added = appended(options.add, unit(text, options.spef, "R_UNIT"), unit(text, options.spef, "C_UNIT")) if options.add else []
    with open(options.out, "w") as stream:
        stream.write(text[:first])
        stream.writelines(kept)
        stream.writelines(added)
    print(f"{options.out}: {len(kept)} nets written, {dropped} dropped, {len(added)} added")


main()
