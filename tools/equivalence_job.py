#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equivalence_job.py : eqcheck job for the placed netlist
# ----------------------------------------------------------------------------

import argparse
import re
import shutil
import sys
from pathlib import Path

VTS = ("LVT", "RVT", "SLVT")
GROUPS = ("INVBUF_{vt}_SS_nldm_220122.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
          "AO_{vt}_SS_nldm_211120.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
          "SEQ_{vt}_SS_nldm_220123.lib")
MACROS = ("fakeram_256x64.lib", "fakeregfile_128x64.lib")
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def libraries(platform):
    nldm = Path(platform) / "lib" / "NLDM"
    files = [nldm / ("asap7sc7p5t_" + group.format(vt=vt)) for vt in VTS for group in GROUPS]
    files += [nldm / name for name in MACROS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit("missing libraries: " + ", ".join(missing))
    return [str(path) for path in files]


# The reference has no scan_out port, so the netlist copy keeps it as a wire.
def without_scan_outputs(text):
    header = re.search(r"module\s+corridor_tm\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no corridor_tm module header in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit("the netlist has no scan_out port")
    ports.remove("scan_out")
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[7:0\]\s+)scan_out\s*;", r"wire \1scan_out;", text)
    if count != 1:
        sys.exit("no single scan_out declaration in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    inputs = folder / "inputs"
    netlist = without_scan_outputs(Path(args.netlist).read_text())
    (inputs / "netlist.v").write_text(netlist)
    shutil.copytree(args.stages, inputs / "hints")

    # Unknowns of the RTL may take any value only where the reference has them.
    findings = inputs / "findings.txt"
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()} if findings.is_file() else set()
    golden_x = "dont_care" if kinds & LOOSE_FINDINGS else "free"

    quoted = ", ".join("'%s'" % path for path in libraries(args.platform))
    job = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        "verilog_design1_top: corridor_tm",
        "verilog_design2_top: corridor_tm",
        "liberty_files: [%s]" % quoted,
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: [clk_core, clk_fabric]",
        "control_rule: off",
        "clock_gates: as_enables",
        "constants: {scan_en: 0}",
        "hints: ['inputs/hints']",
        "report_json: report.json",
        "budget_wall_s: 1800",
        "threads: 8",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
