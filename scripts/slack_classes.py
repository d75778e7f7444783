#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slack_classes.py : failing endpoints by register class, port paths
# ----------------------------------------------------------------------------

# Reads the endpoint table that a sign-off timing run writes for one mode and
# corner (timing/MODE/CORNER/sta.tsv) and sums it up for a run record.

import argparse
import re
import sys
from collections import defaultdict

INTERFACES = ["pdcp_", "discard_", "rlc_", "mac_", "ahb_", "scan_", "test_mode", "rst_"]


def register_class(pin):
    """u_scheduler.credit[192]$_DFF_P_/D -> u_scheduler.credit"""
    name = pin.rsplit("/", 1)[0] if "$_" in pin else pin
    name = re.sub(r"\$_.*$", "", name)
    if "/" in name:
        instance, port = name.rsplit("/", 1)
        return instance + "/" + re.sub(r"\[\d+\]$", "", port)
    return re.sub(r"\[\d+\]", "", name)


def interface(name):
    for prefix in INTERFACES:
        if name.startswith(prefix):
            return prefix.rstrip("_")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    parser.add_argument("--below", type=float, default=0.0, help="slack bound in ps (default 0)")
    parser.add_argument("--classes", type=int, default=20, help="classes listed")
    args = parser.parse_args()

    endpoints = {}
    ports = defaultdict(lambda: [0, None])
    rows = 0
    with open(args.table) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"slack_classes: cannot read line {number}: {line.strip()}")
            kind, check, _, slack, end, start = fields[1:]
            if kind != "max":
                continue
            try:
                slack_ps = float(slack) * 1000.0
            except ValueError:
                sys.exit(f"slack_classes: cannot read the slack on line {number}: {line.strip()}")
            rows += 1
            endpoints[end] = min(slack_ps, endpoints.get(end, slack_ps))
            side = "output" if check == "output setup" else "input" if interface(start) else None
            port = end if side == "output" else start
            if side and interface(port):
                key = (interface(port), side)
                ports[key][0] += 1
                ports[key][1] = slack_ps if ports[key][1] is None else min(ports[key][1], slack_ps)
    if not rows:
        sys.exit(f"slack_classes: no setup slack found in {args.table}")

    failing = {end: slack for end, slack in endpoints.items() if slack < args.below}
    classes = defaultdict(list)
    for end, slack in failing.items():
        classes[register_class(end)].append(slack)

    print(f"slack_classes: {len(endpoints)} setup endpoints, {len(failing)} below {args.below:+.1f} ps, "
          f"worst {min(endpoints.values()):+.1f} ps")
    print(f"{'class':60} {'endpoints':>9} {'worst ps':>9}")
    ranked = sorted(classes.items(), key=lambda item: min(item[1]))
    for name, slacks in ranked[:args.classes]:
        print(f"{name:60} {len(slacks):9d} {min(slacks):+9.1f}")
    if len(ranked) > args.classes:
        rest = [slack for _, slacks in ranked[args.classes:] for slack in slacks]
        print(f"{'(' + str(len(ranked) - args.classes) + ' more classes)':60} {len(rest):9d} {min(rest):+9.1f}")
    print()
    print(f"{'port paths':20} {'side':6} {'paths':>6} {'worst ps':>9}")
    for (name, side), (count, worst) in sorted(ports.items()):
        print(f"{name:20} {side:6} {count:6d} {worst:+9.1f}")


if __name__ == "__main__":
    main()
