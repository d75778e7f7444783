#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_vt_mix.py : SLVT share of the standard cells
# ----------------------------------------------------------------------------

import argparse
import sys
from collections import Counter

from netlist_reader import KIT_CELL, NetlistError, cell_kind, read_masters

SLVT_CAP = 0.28
VT_NAMES = (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or final DEF, or a flat Verilog netlist")
    args = parser.parse_args()

    try:
        masters = read_masters(args.design)
    except (NetlistError, OSError) as error:
        print("check_vt_mix: FAIL cannot check: %s" % error)
        return 1

    counts = Counter()
    unknown = set()
    for master in masters.values():
        kind = cell_kind(master)
        if kind == "cell":
            counts[KIT_CELL.match(master).group(1)] += 1
        elif kind is None:
            unknown.add(master)
    if unknown:
        print("check_vt_mix: FAIL cannot check: unknown masters %s" % ", ".join(sorted(unknown)[:4]))
        return 1
    total = sum(counts.values())
    if total == 0:
        print("check_vt_mix: FAIL cannot check: no standard cells in %s" % args.design)
        return 1

    for suffix, name in VT_NAMES:
        print("%-5s %7d  %5.1f%%" % (name, counts[suffix], 100.0 * counts[suffix] / total))
    share = counts["SL"] / total
    verdict = "PASS" if share <= SLVT_CAP else "FAIL"
    print("check_vt_mix: %s SLVT %.1f%% of %d standard cells, limit %d%%" % (verdict, 100 * share, total, round(100 * SLVT_CAP)))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
