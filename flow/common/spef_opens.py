#!/usr/bin/env python3
"""Nets of a SPEF whose pins are not all joined by its resistor network, one a line."""
import argparse
import re
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.spef) as stream:
        text = stream.read()
    names = {}
    start = text.find("*NAME_MAP")
    if start >= 0:
        end = min((position for position in (text.find("*PORTS", start), text.find("*D_NET", start)) if position >= 0), default=len(text))
        for key, name in re.findall(r"^(\*\d+) (\S+)$", text[start:end], re.M):
            names[key] = name
    first = text.find("*D_NET")
    if first < 0:
        sys.exit(f"{options.spef}: no *D_NET section")

    checked, opens = 0, []
    for block in re.split(r"(?m)^(?=\*D_NET )", text[first:]):
        if not block.strip():
            continue
        if not block.rstrip().endswith("*END"):
            sys.exit(f"{options.spef}: net {block.split()[1]} has no *END")
        pins, parent, section = [], {}, ""
        for line in block.splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith("*") and not fields[0][1:].isdigit():
                section = fields[0]
                if section in ("*I", "*P") and len(fields) >= 2:
                    pins.append(fields[1])
                continue
            if section == "*RES":
                if len(fields) != 4:
                    sys.exit(f"{options.spef}: resistor line not read: {line}")
                parent[find(parent, fields[1])] = find(parent, fields[2])
        checked += 1
        if len({find(parent, pin) for pin in pins}) > 1:
            key = block.split()[1]
            opens.append(names.get(key, key))

    with open(options.out, "w") as stream:
        stream.writelines(f"{name}\n" for name in opens)
    print(f"{options.spef}: {checked} nets read, {len(opens)} with pins apart")


main()
