#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# remap_compare.py : eqcheck job and changed points of the revision
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

VTS = ("LVT", "RVT", "SLVT")
GROUPS = ("INVBUF_{vt}_SS_nldm_220122.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
          "AO_{vt}_SS_nldm_211120.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
          "SEQ_{vt}_SS_nldm_220123.lib")
MACROS = ("fakeram_256x64.lib", "fakeregfile_128x64.lib")


def fail(message):
    print("remap_compare: FAIL " + message)
    sys.exit(1)


def write_job(args):
    nldm = Path(args.platform) / "lib" / "NLDM"
    files = [nldm / ("asap7sc7p5t_" + group.format(vt=vt)) for vt in VTS for group in GROUPS]
    files += [nldm / name for name in MACROS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail("missing libraries: " + ", ".join(missing))
    quoted = ", ".join("'%s'" % path for path in files)
    job = [
        "input_paths: ['inputs/released.v', 'inputs/revision.v']",
        "verilog_design1_top: corridor_tm",
        "verilog_design2_top: corridor_tm",
        "liberty_files: [%s]" % quoted,
        "registers: paired",
        "clock: [clk_core, clk_fabric]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "search: points",
        "max_reported_differences: 5000",
        "budget_wall_s: 1200",
        "threads: 8",
        "report_json: compare.json",
    ]
    (Path(args.folder) / "job.yaml").write_text("\n".join(job) + "\n")


# The report lists each point that differs once, by its register or gate and
# pin. The log's count of such points goes with the list, so that the patch
# can check that it has them all.
def write_points(args):
    folder = Path(args.folder)
    report = json.loads((folder / "compare.json").read_text())
    diagnosis = report.get("diagnosis", {})
    log = (folder / "compare.log").read_text()
    match = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", log)
    if not match:
        fail("no count of differing points in compare.log")
    if int(match.group(2)) != 0:
        fail("%s points not decided" % match.group(2))
    points = sorted({item["candidate"].rsplit(":", 1)[0] for item in diagnosis.get("failing", [])})
    if not points:
        fail("no differing points in compare.json")
    (folder / "changed.txt").write_text("".join(point + "\n" for point in points))
    (folder / "differ_count.txt").write_text(match.group(1) + "\n")
    print("remap_compare: %s points differ, %d listed by register or gate" % (match.group(1), len(points)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["job", "points"])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--platform")
    args = parser.parse_args()
    if args.command == "job":
        write_job(args)
    else:
        write_points(args)


if __name__ == "__main__":
    main()
