#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# figure_changes.py : sign-off figures that differ between two runs
# ----------------------------------------------------------------------------

# Compares the verdict and every figure of pairs of sign-off reports
# (report.json), leaving out the run times (figures named *_s).

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("LABEL", "BEFORE", "AFTER"), help="two report.json files")
    args = parser.parse_args()
    for label, before_path, after_path in args.pair:
        try:
            before, after = (json.load(open(path)) for path in (before_path, after_path))
            old, new = before["figures"], after["figures"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"figure_changes: {label}: {error}")
        names = sorted(set(old) | set(new))
        changed = [name for name in names if not name.endswith("_s") and old.get(name) != new.get(name)]
        line = f"{label:10} verdict {before['verdict']} then {after['verdict']}; {len(names)} figures, {len(changed)} differ"
        if changed:
            line += ": " + ", ".join(f"{name} {old.get(name)} -> {new.get(name)}" for name in changed)
        print(line)


if __name__ == "__main__":
    main()
