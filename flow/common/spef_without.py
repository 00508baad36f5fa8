#!/usr/bin/env python3
import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


UNITS = {"MOHM": 1e6, "KOHM": 1e3, "OHM": 1.0}


def resistance_unit(text, path):
    found = re.search(r"^\*R_UNIT\s+(\S+)\s+(\S+)", text, re.M)
    if not found or found.group(2) not in UNITS:
        sys.exit(f"{path}: no resistance unit that can be read")
    return float(found.group(1)) * UNITS[found.group(2)]


def appended(path, unit):
    """The nets of another SPEF, resistances scaled to the given unit. Capacitances are left as
    written, so they take the first file's capacitance unit and with it its corner scale."""
    with open(path) as stream:
        text = stream.read()
    if "*NAME_MAP" in text:
        sys.exit(f"{path}: a name map cannot be appended")
    scale = resistance_unit(text, path) / unit
    first = text.find("*D_NET")
    if first < 0:
        return []
    blocks = []
    for block in re.split(r"(?m)^(?=\*D_NET )", text[first:]):
        if not block.strip():
            continue
        lines, section = [], ""
        for line in block.splitlines():
            if line.startswith("*"):
                section = line.split()[0]
            elif section == "*RES" and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * scale:.6g}"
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
    added = appended(options.add, resistance_unit(text, options.spef)) if options.add else []
    with open(options.out, "w") as stream:
        stream.write(text[:first])
        stream.writelines(kept)
        stream.writelines(added)
    print(f"{options.out}: {len(kept)} nets written, {dropped} dropped, {len(added)} added")


main()
