#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_excerpt.py : short excerpt of a sign-off report for a run record
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

# Items shown under each check, besides every item that did not pass
MAIN_ITEMS = {
    "lvs":      [r"^shorts$", r"^opens$"],
    "equiv":    [r"^registers$"],
    "rtl":      [r"^registers$"],
    "coverage": [r"^lines$", r"^branches$"],
    "slack":    [r"^setup/func/SS$", r"^output_setup/func/SS$", r"^hold/func/FF$",
                 r"^setup/shift/SS$", r"^hold/shift/FF$"],
    "power":    [r"^total$"],
    "ir":       [r"^drop/"],
    "clocks":   [r"^tree/func$", r"^port_skew/func/SS/", r"^slew/func/TT$"],
    "routing":  [r"^opens$", r"^rules$", r"^shorts$", r"^top_layer$"],
    "drc":      [r"^deck$"],
    "mutants":  [r"^all$", r"^control$"],
    "goals":    [r"^bench_"],
    "frozen":   [r".*"],
    "record":   [r"^run$"],
}

FIGURES = ["synth_cells", "registers", "die_area_um2", "die_width_um", "die_height_um",
           "core_area_um2", "placed_cells", "cell_area_um2", "macro_area_um2",
           "utilisation_pct", "wire_length_um", "router_violations", "power_mw",
           "ir_drop_pct", "drc_violations", "setup_slack_ns", "hold_slack_ns",
           "clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps",
           "cells_added", "cells_removed", "cells_resized", "cells_moved"]

WIDTH = 110


def shorten(text):
    return text if len(text) <= WIDTH else text[:WIDTH]


def main():
    parser = argparse.ArgumentParser(description="short excerpt of a sign-off report.json")
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--title", required=True, help="first line of the excerpt")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        checks = report["checks"]
        verdict = report["verdict"]
        figures = report["figures"]
        name = report["name"]
    except (OSError, ValueError, KeyError) as error:
        print(f"signoff_excerpt: cannot read {args.report}: {error}", file=sys.stderr)
        return 1

    lines = [f"# {args.title}, taken from its report.json by scripts/signoff_excerpt.py",
             f"# Items are shortened to {WIDTH} characters; only the main items of each check are shown.",
             ""]

    # Checks in the order they finished
    for check_name, check in sorted(checks.items(), key=lambda entry: entry[1].get("seconds", 0.0)):
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = check["status"].upper()
        lines.append(f"{status:<6} {check_name:<12} {passed} of {len(items)} items passed, {check.get('seconds', 0):.0f} s")
        patterns = MAIN_ITEMS.get(check_name, [])
        for item in items:
            shown = item.get("status") != "pass" or any(re.search(pattern, item["name"]) for pattern in patterns)
            if shown:
                lines.append(shorten(f"         {item['name']:<28} {item.get('text', '')}"))

    # Main figures
    chosen = [f"{key}={figures[key]:g}" if isinstance(figures[key], float) else f"{key}={figures[key]}"
              for key in FIGURES if key in figures]
    text = "figures: "
    for entry in chosen:
        if len(text) + len(entry) + 1 > 100:
            lines.append(text.rstrip())
            text = "         "
        text += entry + " "
    lines.append(text.rstrip())
    lines.append(f"verdict: SIGNOFF {verdict} {name}")
    if report.get("not_run"):
        lines.append("not run: " + ", ".join(report["not_run"]))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
