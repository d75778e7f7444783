#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# x_after_reset.py : file list and verdict of the X simulation
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

CLOCK_GATE_MODEL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"


def files(args):
    design = json.loads(Path(args.design).read_text())
    sources = list(design["files"])
    for swap in args.replace:
        original, replacement = swap.split("=", 1)
        if original not in sources:
            raise OSError("%s is not a source of %s" % (original, args.design))
        sources[sources.index(original)] = replacement
    sources += args.models + [str(Path(args.kit) / CLOCK_GATE_MODEL), args.bench]
    missing = [name for name in sources if not Path(name).is_file()]
    if missing:
        raise OSError("missing %s" % ", ".join(missing))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(sources) + "\n")
    return 0


def judge(args):
    text = Path(args.log).read_text()
    verdicts = re.findall(r"^X_AFTER_RESET (PASS|FAIL) (.*)$", text, re.M)
    problems = re.findall(r"^x_after_reset: (.*)$", text, re.M)
    if len(verdicts) != 1:
        print("x_after_reset: FAIL cannot check: %d verdicts in %s" % (len(verdicts), args.log))
        return 1
    verdict, detail = verdicts[0]
    if verdict == "FAIL":
        print("x_after_reset: FAIL %s, first: %s" % (detail, problems[0] if problems else "none printed"))
        return 1
    if args.status != 0:
        print("x_after_reset: FAIL simulation exited with %d, see %s" % (args.status, args.log))
        return 1
    print("x_after_reset: PASS no unknown control output after reset, %s" % detail)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    files_command = commands.add_parser("files")
    files_command.add_argument("--design", required=True, help="design description (design.json)")
    files_command.add_argument("--kit", required=True, help="folder of the kit's cell models")
    files_command.add_argument("--models", nargs="+", default=[], help="macro models")
    files_command.add_argument("--bench", required=True)
    files_command.add_argument("--replace", action="append", default=[], help="SOURCE=COPY")
    files_command.add_argument("--out", required=True)
    judge_command = commands.add_parser("judge")
    judge_command.add_argument("--log", required=True)
    judge_command.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    args = parser.parse_args()

    try:
        return files(args) if args.command == "files" else judge(args)
    except (OSError, KeyError, ValueError) as error:
        print("x_after_reset: FAIL cannot check: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
