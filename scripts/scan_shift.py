#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : chain tracing and verdict of the shift simulation
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from netlist_reader import NetlistError, read_verilog

CHAINS       = 8
SCAN_FLOP    = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
KIT_FILES    = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                "asap7sc7p5t_SEQ_RVT_TT_220101.v")


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def trace_chains(netlist):
    """Each chain's flops from scan_in to scan_out, and whether scan_out is inverted."""
    instances, _, assigns = read_verilog(netlist)
    driver = {}
    for name, (master, pins) in instances.items():
        for pin in ("Y", "QN"):
            if pin in pins:
                driver[pins[pin]] = name

    chains = []
    for chain in range(CHAINS):
        net = assigns.get("scan_out[%d]" % chain, "scan_out[%d]" % chain)
        start = "scan_in[%d]" % chain
        flops = []
        inversions = 0
        steps = 0
        while net != start:
            steps += 1
            net = assigns.get(net, net)
            if net not in driver:
                raise NetlistError("chain %d: net %s has no driver on the way to %s" % (chain, net, start))
            name = driver[net]
            master, pins = instances[name]
            if SCAN_FLOP.match(master):
                flops.append(name)
                inversions += 1
                net = pins.get("SI")
            elif PASS_THROUGH.match(master):
                inversions += master.startswith("INV")
                net = pins.get("A")
            else:
                raise NetlistError("chain %d: %s (%s) drives the chain" % (chain, name, master))
            if net is None or steps > len(instances):
                raise NetlistError("chain %d: broken at %s" % (chain, name))
        if not flops:
            raise NetlistError("chain %d: no scan flop between %s and scan_out" % (chain, start))
        flops.reverse()
        chains.append((flops, inversions % 2 == 1))
    return chains


# ----------------------------------------------------------------------------
# Simulation inputs
# ----------------------------------------------------------------------------

def cell_models(kit_dir, out_dir):
    """The kit's models, which name the RVT cells only, copied for LVT and SLVT."""
    text = "".join((Path(kit_dir) / name).read_text() + "\n" for name in KIT_FILES)
    without_primitives = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
    files = []
    for flavour in ("R", "L", "SL"):
        body = text if flavour == "R" else re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, without_primitives)
        path = Path(out_dir) / ("cells_%s.v" % flavour)
        path.write_text(body)
        files.append(str(path))
    return files


def prepare(args):
    chains = trace_chains(args.netlist)
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    lines = [args.netlist] + cell_models(args.kit, out_dir) + args.models + [args.bench]
    for chain, (flops, inverted) in enumerate(chains):
        lines.append("+chain_length_%d=%d" % (chain, len(flops)))
        lines.append("+chain_inverted_%d=%d" % (chain, int(inverted)))
        print("chain %d  %5d flops  %s  first %s" % (chain, len(flops), "inverted" if inverted else "true    ", flops[0]))
    (out_dir / "files.f").write_text("\n".join(lines) + "\n")
    return 0


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def judge(args):
    text = Path(args.log).read_text()
    results = re.findall(r"^scan_shift: chain (\d+) (PASS|FAIL)(.*)$", text, re.M)
    passed = sorted(int(chain) for chain, verdict, _ in results if verdict == "PASS")
    failed = [(int(chain), detail.strip()) for chain, verdict, detail in results if verdict == "FAIL"]
    if args.status != 0 and not failed:
        print("scan_shift: FAIL simulation exited with %d, see %s" % (args.status, args.log))
        return 1
    if failed:
        print("scan_shift: FAIL chain %d %s" % failed[0])
        return 1
    if passed != list(range(CHAINS)):
        print("scan_shift: FAIL cannot check: results for chains %s only, see %s" % (passed, args.log))
        return 1
    lengths = [detail.split()[0] for _, verdict, detail in sorted(results, key=lambda result: int(result[0])) if verdict == "PASS"]
    print("scan_shift: PASS %d chains shifted, lengths %s" % (CHAINS, " ".join(lengths)))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_command = commands.add_parser("prepare")
    prepare_command.add_argument("--netlist", required=True)
    prepare_command.add_argument("--kit", required=True, help="folder of the kit's cell models")
    prepare_command.add_argument("--models", nargs="+", default=[], help="macro models")
    prepare_command.add_argument("--bench", required=True)
    prepare_command.add_argument("--out", required=True)
    judge_command = commands.add_parser("judge")
    judge_command.add_argument("--log", required=True)
    judge_command.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    args = parser.parse_args()

    try:
        return prepare(args) if args.command == "prepare" else judge(args)
    except (NetlistError, OSError) as error:
        print("scan_shift: FAIL cannot check: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
