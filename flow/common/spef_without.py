#!/usr/bin/env python3
import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="one net name a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep", action="store_true", help="keep the listed nets and drop the others")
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
    with open(options.out, "w") as stream:
        stream.write(text[:first])
        stream.writelines(kept)
    print(f"{options.out}: {len(kept)} nets written, {dropped} dropped")


main()
