#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_revisions.py : before-and-after table of two signed-off revisions
# ----------------------------------------------------------------------------

# Reads each revision's sign-off report, its setup endpoint table at SS, its
# final DEF, its macro clock report at SS and the power check's instance
# table, and prints one RST table. A figure that one of them lacks stops the
# script.

import argparse
import csv
import json
import re
import sys
from collections import Counter

from netlist_reader import KIT_CELL, NetlistError, cell_kind, read_masters

HISTOGRAM = [(None, 0), (0, 25), (25, 50), (50, 100), (100, 200), (200, None)]


class Revision:
    def __init__(self, label, report, table, design, clocks, instances, added_mw):
        self.label = label
        with open(report) as source:
            self.figures = json.load(source)["figures"]
        self.slacks = read_slacks(table)
        self.masters = read_masters(design)
        self.clock_lines = open(clocks).read().splitlines()
        self.macro_mw = read_macro_power(instances)
        self.added_mw = added_mw

    def figure(self, name):
        if name not in self.figures:
            sys.exit(f"compare_revisions: {self.label} has no figure {name}")
        return self.figures[name]


def read_slacks(table):
    slacks = {}
    with open(table) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) != 7:
                sys.exit(f"compare_revisions: cannot read line {number} of {table}")
            value = float(fields[4]) * 1000.0
            slacks[fields[5]] = min(value, slacks.get(fields[5], value))
    if not slacks:
        sys.exit(f"compare_revisions: no setup slack in {table}")
    return slacks


def read_macro_power(path):
    totals = Counter()
    counts = Counter()
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            if row["cell"].startswith("fake"):
                totals[row["cell"]] += 1000.0 * float(row["total_w"])
                counts[row["cell"]] += 1
    if counts["fakeram_256x64"] != 16 or counts["fakeregfile_128x64"] != 8:
        sys.exit(f"compare_revisions: {path} does not list the 24 macros")
    return totals


def vt_share(masters):
    counts = Counter()
    for master in masters.values():
        if cell_kind(master) == "cell":
            counts[KIT_CELL.match(master).group(1)] += 1
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total, total


def hold_buffers(masters):
    return sum(1 for name in masters if re.fullmatch(r"hold\d+", name))


def macro_offsets(lines, label):
    offsets = []
    for line in lines:
        match = re.match(r"macro_clocks: SS \S+/(clk|rclk|wclk) [-\d.]+ ps, ([-+][\d.]+) ps from the registers' mean", line)
        if match:
            offsets.append(float(match.group(2)))
    if len(offsets) != 32:
        sys.exit(f"compare_revisions: {label} macro clock report has {len(offsets)} pins, not 32")
    return offsets


def histogram(slacks):
    cells = []
    for low, high in HISTOGRAM:
        count = sum(1 for value in slacks.values()
                    if (low is None or value >= low) and (high is None or value < high))
        cells.append(str(count))
    return cells


def main():
    parser = argparse.ArgumentParser()
    for side in ("before", "after"):
        parser.add_argument(f"--{side}", nargs=7, required=True,
                            metavar=("LABEL", "REPORT", "STA_TSV", "DEF", "CLOCKS_SS", "INSTANCES", "ADDED_MW"))
    args = parser.parse_args()
    try:
        revisions = [Revision(*values[:6], float(values[6])) for values in (args.before, args.after)]
    except (NetlistError, OSError, ValueError) as error:
        sys.exit(f"compare_revisions: {error}")

    rows = []

    def row(name, function):
        rows.append([name] + [function(revision) for revision in revisions])

    row("Core clock period (ps)", lambda r: f"{1000 * r.figure('period_clk_core_ns'):.1f}")
    row("Setup WNS, func, SS (ps)", lambda r: f"{1000 * r.figure('setup_slack_func_SS_ns'):+.1f}")
    row("Setup TNS, func, SS (ps)", lambda r: f"{sum(min(0.0, value) for value in r.slacks.values()):.1f}")
    row("Hold WNS, func and shift, FF (ps)", lambda r: f"{1000 * min(r.figure('hold_slack_func_FF_ns'), r.figure('hold_slack_shift_FF_ns')):+.1f}")
    row("Setup WNS, shift, SS (ps)", lambda r: f"{1000 * r.figure('setup_slack_shift_SS_ns'):+.1f}")
    for index, (low, high) in enumerate(HISTOGRAM):
        label = f"below {high}" if low is None else f"{low} and above" if high is None else f"{low} to {high}"
        row(f"Setup endpoints, slack {label} ps", lambda r, index=index: histogram(r.slacks)[index])
    row("Cells after synthesis", lambda r: f"{int(r.figure('synth_cells')):,}")
    row("Placed cells", lambda r: f"{int(r.figure('placed_cells')):,}")
    row("Cell area (um2)", lambda r: f"{r.figure('cell_area_um2'):,.0f}")
    row("Utilization (%)", lambda r: f"{r.figure('utilisation_pct'):.1f}")
    row("SLVT share of standard cells (%)", lambda r: f"{vt_share(r.masters)[0]:.1f}")
    row("Hold buffers", lambda r: f"{hold_buffers(r.masters):,}")
    row("Clock insertion, core, SS (ps)", lambda r: f"{1000 * r.figure('clock_latency_ns'):.1f}")
    row("Clock skew, core (ps)", lambda r: f"{1000 * r.figure('clock_skew_ns'):.1f}")
    row("Port-register skew, core (ps)", lambda r: f"{1000 * r.figure('port_skew_ns'):.1f}")
    row("Macro clock pins from the mean, SS (ps)",
        lambda r: "{:+.1f} to {:+.1f}".format(*(lambda o: (min(o), max(o)))(macro_offsets(r.clock_lines, r.label))))
    row("Power, workload at TT (mW)", lambda r: f"{r.figure('power_mw'):.1f}")
    row("Macros, Liberty (mW)", lambda r: f"{r.figure('macro_power_mw') - r.added_mw:.1f}")
    row("Banks, Liberty (mW)", lambda r: f"{r.macro_mw['fakeram_256x64']:.1f}")
    row("Table macros, Liberty (mW)", lambda r: f"{r.macro_mw['fakeregfile_128x64']:.1f}")
    row("Macros, added by sign-off (mW)", lambda r: f"{r.added_mw:.1f}")
    row("Standard cells, clock (mW)", lambda r: f"{r.figure('clock_power_mw'):.1f}")
    row("Standard cells, sequential (mW)", lambda r: f"{r.figure('sequential_power_mw'):.1f}")
    row("Standard cells, combinational (mW)", lambda r: f"{r.figure('combinational_power_mw'):.1f}")
    row("Leakage (mW)", lambda r: f"{r.figure('leakage_power_mw'):.1f}")
    row("Static drop, worst rail (%)", lambda r: f"{r.figure('ir_drop_pct'):.2f}")
    row("Wire length (m)", lambda r: f"{r.figure('wire_length_um') / 1e6:.3f}")

    header = ["Figure"] + [revision.label for revision in revisions]
    widths = [max(len(line[column]) for line in rows + [header]) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in rows:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
