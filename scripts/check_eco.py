#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_eco.py : ECO cell budget, macros and power grid
# ----------------------------------------------------------------------------

import argparse
import math
import sys

from collections import Counter

from netlist_reader import NetlistError, cell_kind, read_def_macros, read_def_places, read_def_special_nets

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
        start_macros = read_def_macros(args.start)
        eco_macros = read_def_macros(args.eco)
        start_special = read_def_special_nets(args.start)
        eco_special = read_def_special_nets(args.eco)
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

    if not start_macros:
        print("check_eco: FAIL cannot check: no macros in %s" % args.start)
        return 1
    if not start_special:
        print("check_eco: FAIL cannot check: no power or ground wiring in %s" % args.start)
        return 1

    # Macros keep master, status, place and orientation exactly
    macros_changed = sorted(name for name in set(start_macros) | set(eco_macros)
                            if start_macros.get(name) != eco_macros.get(name))

    # Power and ground wiring stays shape for shape
    grid_changes = []
    for net in sorted(set(start_special) | set(eco_special)):
        if net not in eco_special or net not in start_special:
            grid_changes.append("%s %s" % (net, "removed" if net not in eco_special else "added"))
            continue
        start_header, start_shapes = start_special[net]
        eco_header, eco_shapes = eco_special[net]
        if start_header != eco_header:
            grid_changes.append("%s connections or use changed" % net)
        lost = Counter(start_shapes) - Counter(eco_shapes)
        gained = Counter(eco_shapes) - Counter(start_shapes)
        if lost or gained:
            grid_changes.append("%s %d shapes removed, %d added, first '%s'"
                                % (net, sum(lost.values()), sum(gained.values()), next(iter(lost or gained))))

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
    print("macros unchanged             %7d of %d" % (len(start_macros) - len(macros_changed), len(start_macros)))
    for net in sorted(start_special):
        print("%-28s %7d shapes at the start, %s" % ("special net " + net, len(start_special[net][1]),
              "changed" if any(change.startswith(net + " ") for change in grid_changes) else "unchanged"))

    faults = []
    if share > TOUCHED_SHARE:
        faults.append("%.2f%% of the standard cells touched, limit %d%%" % (100 * share, round(100 * TOUCHED_SHARE)))
    if worst_move[0] > MOVE_LIMIT_UM:
        faults.append("%s moved %.3f um, limit %.0f um" % (worst_move[1], worst_move[0], MOVE_LIMIT_UM))
    if macros_changed:
        faults.append("%d macros moved or changed, first %s" % (len(macros_changed), macros_changed[0]))
    if grid_changes:
        faults.append("power grid changed: " + ", ".join(grid_changes))
    if faults:
        print("check_eco: FAIL " + "; ".join(faults))
        return 1
    print("check_eco: PASS %.2f%% touched, largest move %.3f um, %d macros and %d special nets unchanged"
          % (100 * share, worst_move[0], len(start_macros), len(start_special)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
