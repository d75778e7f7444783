#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_eco.py : cells touched and moved by a timing ECO
# ----------------------------------------------------------------------------

import argparse
import math
import sys

from netlist_reader import NetlistError, cell_kind, read_def_places

TOUCHED_SHARE = 0.04
MOVE_LIMIT_UM = 5.0


def standard_cells(places):
    return {name: value for name, value in places.items() if cell_kind(value[0]) == "cell"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the frozen routed design")
    parser.add_argument("--eco", required=True, help="DEF after the ECO rounds")
    args = parser.parse_args()

    try:
        start_all = read_def_places(args.start)
        eco_all = read_def_places(args.eco)
    except (NetlistError, OSError) as error:
        print("check_eco: FAIL cannot check: %s" % error)
        return 1

    unknown = sorted({value[0] for value in list(start_all.values()) + list(eco_all.values()) if cell_kind(value[0]) is None})
    if unknown:
        print("check_eco: FAIL cannot check: unknown masters %s" % ", ".join(unknown[:4]))
        return 1
    start = standard_cells(start_all)
    eco = standard_cells(eco_all)
    if not start:
        print("check_eco: FAIL cannot check: no standard cells in %s" % args.start)
        return 1

    # Macros keep their places exactly
    macros_moved = [name for name, value in start_all.items()
                    if cell_kind(value[0]) == "macro" and eco_all.get(name) != value]

    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    resized = []
    moved = []
    worst_move = (0.0, None)
    for name in sorted(set(start) & set(eco)):
        start_master, start_x, start_y = start[name]
        eco_master, eco_x, eco_y = eco[name]
        if eco_master != start_master:
            resized.append(name)
        distance = math.hypot(eco_x - start_x, eco_y - start_y)
        if distance > 0:
            moved.append(name)
        if distance > worst_move[0]:
            worst_move = (distance, name)
    touched = set(added) | set(removed) | set(resized) | set(moved)
    share = len(touched) / len(start)

    print("standard cells at the start  %7d" % len(start))
    print("added                        %7d" % len(added))
    print("removed                      %7d" % len(removed))
    print("resized or swapped           %7d" % len(resized))
    print("moved                        %7d  (largest %.3f um, %s)" % (len(moved), worst_move[0], worst_move[1]))
    print("touched                      %7d  (%.2f%%)" % (len(touched), 100 * share))

    faults = []
    if share > TOUCHED_SHARE:
        faults.append("%.2f%% of the standard cells touched, limit %d%%" % (100 * share, round(100 * TOUCHED_SHARE)))
    if worst_move[0] > MOVE_LIMIT_UM:
        faults.append("%s moved %.3f um, limit %.0f um" % (worst_move[1], worst_move[0], MOVE_LIMIT_UM))
    if macros_moved:
        faults.append("macro %s moved or changed" % macros_moved[0])
    if faults:
        print("check_eco: FAIL " + "; ".join(faults))
        return 1
    print("check_eco: PASS %.2f%% touched, largest move %.3f um" % (100 * share, worst_move[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
