#!/usr/bin/env python3
import argparse
import sys


def read_slacks(path):
    """Endpoint slacks by check, from an endpoint table that ends with an 'end' line."""
    checks = {"setup": {}, "hold": {}}
    ended = False
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            if len(fields) < 6 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                sys.exit(f"FAIL {path}:{number}: unparsed line")
            role, port, slack, pin = fields[2], fields[3], fields[4], fields[5]
            if role not in checks or port == "1":
                continue
            try:
                checks[role][pin] = float(slack)
            except ValueError:
                sys.exit(f"FAIL {path}:{number}: unparsed slack {slack}")
    if not ended:
        sys.exit(f"FAIL {path}: no closing line, the session did not finish")
    if not checks["setup"] or not checks["hold"]:
        sys.exit(f"FAIL {path}: no setup or no hold endpoint")
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--worst", type=int, default=10)
    options = parser.parse_args()

    flow = read_slacks(options.flow)
    signoff = read_slacks(options.signoff)
    failures = []
    for check in ("setup", "hold"):
        ours, theirs = flow[check], signoff[check]
        wns = (min(ours.values()), min(theirs.values()))
        tns = (sum(min(s, 0) for s in ours.values()), sum(min(s, 0) for s in theirs.values()))
        misses = (sum(s < 0 for s in ours.values()), sum(s < 0 for s in theirs.values()))
        print(f"{options.corner} {check}: WNS flow {wns[0]:.3f} sign-off {wns[1]:.3f} ns,"
              f" TNS flow {tns[0]:.3f} sign-off {tns[1]:.3f} ns,"
              f" endpoints missing {misses[0]} / {misses[1]}")
        if abs(wns[0] - wns[1]) > options.tolerance:
            failures.append(f"{check} WNS differs by {abs(wns[0] - wns[1]):.3f} ns")
        worst = sorted(theirs, key=theirs.get)[:options.worst]
        for pin in worst:
            if pin not in ours:
                failures.append(f"{check} endpoint {pin} is not timed by the flow")
                continue
            difference = ours[pin] - theirs[pin]
            print(f"  {pin:70s} {ours[pin]:8.3f} {theirs[pin]:8.3f} {difference:+.3f}")
            if abs(difference) > options.tolerance:
                failures.append(f"{check} endpoint {pin} differs by {difference:+.3f} ns")
    for failure in failures:
        print(f"FAIL {options.corner}: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {options.corner}: within {options.tolerance * 1000:.0f} ps")


main()
