#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_outline.py : synthesized area against the frozen core
# ----------------------------------------------------------------------------

# The outline was sized at RTL freeze for a starting utilization of 56%, from
# the areas that it records. Later RTL keeps that outline, so the netlist is
# held only to the density at which the flow places.

import argparse
import os
import re
import sys
from pathlib import Path

from netlist_reader import NetlistError, cell_kind, read_masters

UTILIZATION = 0.56
TOLERANCE   = 0.01
SETTINGS    = Path(__file__).resolve().parent.parent / "flow" / "corridor_tm_settings.tcl"
LEF_FILES   = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
               "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef")


def lef_areas(lef_dir):
    areas = {}
    for name in LEF_FILES:
        macro = None
        for line in (Path(lef_dir) / name).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def outline_values(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+([-\d.]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    for needed in ("core_width", "core_height", "outline_cell_area", "outline_macro_area"):
        if needed not in values:
            raise NetlistError("%s: no %s" % (path, needed))
    return values


def outline_values_of(path, name):
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+%s\s+([-\d.]+)\s*$" % name, line)
        if match:
            return float(match.group(1))
    raise NetlistError("%s: no %s" % (path, name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--settings", default=str(SETTINGS), help="flow settings with place_density")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    try:
        outline = outline_values(args.outline)
        density = outline_values_of(args.settings, "place_density")
        areas = lef_areas(args.lef_dir)
        masters = read_masters(args.netlist)
    except (NetlistError, OSError, ValueError) as error:
        print("check_outline: FAIL cannot check: %s" % error)
        return 1

    cell_area = 0.0
    macro_area = 0.0
    for name, master in masters.items():
        kind = cell_kind(master)
        if master not in areas or kind is None:
            print("check_outline: FAIL cannot check: no size for %s (%s)" % (master, name))
            return 1
        if kind == "macro":
            macro_area += areas[master]
        elif kind == "cell":
            cell_area += areas[master]

    core_area = outline["core_width"] * outline["core_height"]
    frozen = (outline["outline_cell_area"] + outline["outline_macro_area"]) / core_area
    utilization = (cell_area + macro_area) / core_area
    print("cells   %10.1f um2" % cell_area)
    print("macros  %10.1f um2" % macro_area)
    print("core    %10.1f um2  (%.3f x %.3f um)" % (core_area, outline["core_width"], outline["core_height"]))
    print("frozen  %10.1f um2 of cells and %.1f um2 of macros at RTL freeze, %.1f%%"
          % (outline["outline_cell_area"], outline["outline_macro_area"], 100 * frozen))
    sized = abs(frozen - UTILIZATION) <= TOLERANCE
    fits = utilization <= density
    verdict = "PASS" if sized and fits else "FAIL"
    print("check_outline: %s utilization %.1f%% of the frozen core, at most the placement density %d%%; "
          "sized at RTL freeze for %.1f%%, target %d%% +- %d point"
          % (verdict, 100 * utilization, round(100 * density), 100 * frozen,
             round(100 * UTILIZATION), round(100 * TOLERANCE)))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
