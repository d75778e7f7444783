#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION     = 0.56
UTILIZATION_TOL = 0.005
ASPECT          = 1.4
ASPECT_TOL      = 0.01
SLVT_CAP        = 0.28
CHAINS          = 8
TOP_SIGNAL      = 7
MACRO_ORIENTS   = {"N", "FN"}
WEST_PORTS      = ("pdcp_", "discard_")
EAST_PORTS      = ("rlc_", "mac_")
CLOCK_PORTS     = ("clk_core", "clk_fabric", "rst_core_n", "rst_fabric_n")
FLOP            = re.compile(r"^SDFHx\d_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP      = re.compile(r"^(DFF|DHL|DLL)")
PASS_THROUGH    = {"A": "Y"}
HOP_NETS        = 4096
LEF_FILES       = ("lef/asap7sc7p5t_28_R_1x_220121a.lef", "lef/asap7sc7p5t_28_L_1x_220121a.lef",
                   "lef/asap7sc7p5t_28_SL_1x_220121a.lef", "lef/fakeram_256x64.lef",
                   "lef/fakeregfile_128x64.lef")


class Fault(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def tcl_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def lef_sizes(platform):
    sizes = {}
    for name in LEF_FILES:
        macro = None
        for line in (Path(platform) / name).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [part.strip() for part in match.group(2).split(";") if part.strip()]
    return found


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Fault("%s: no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]
    design["rows"] = []
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, rows, step_x, _ = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step_x) / scale))
    parts = sections(text)
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in parts:
            raise Fault("%s: no %s section" % (path, needed))

    design["components"] = {}
    for statement in parts["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Fault("unread component: %s" % statement[:80])
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        status, x, y, orient = (place.group(1), int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else ("UNPLACED", 0.0, 0.0, "N")
        design["components"][name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}

    design["pins"] = {}
    for statement in parts["PINS"]:
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            raise Fault("unread pin: %s" % statement[:80])
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        design["pins"][match.group(1).replace("\\", "")] = {
            "net": match.group(2),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "layer": layer.group(1) if layer else None,
        }

    design["nets"] = {}
    design["net_layers"] = set()
    for statement in parts["NETS"]:
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Fault("unread net: %s" % statement[:80])
        name, rest = match.groups()
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", rest))

    design["special_layers"] = set()
    for statement in parts.get("SPECIALNETS", []):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))

    design["blockages"] = []
    for statement in parts.get("BLOCKAGES", []):
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if statement.startswith("- PLACEMENT") and rect:
            box = [int(value) / scale for value in rect.groups()]
            design["blockages"].append({"soft": "+ SOFT" in statement, "box": box})
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def check_outline(design, outline, settings, report):
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    report("die is the frozen outline", abs(width - float(outline["die_width"])) < 0.001 and abs(height - float(outline["die_height"])) < 0.001,
           "%.3f x %.3f um, outline %s x %s um" % (width, height, outline["die_width"], outline["die_height"]))
    report("aspect ratio %.1f" % ASPECT, abs(width / height - ASPECT) <= ASPECT * ASPECT_TOL and float(settings["aspect_ratio"]) == ASPECT,
           "die %.4f, setting %s" % (width / height, settings["aspect_ratio"]))
    core_area = float(outline["core_width"]) * float(outline["core_height"])
    start = (float(outline["outline_cell_area"]) + float(outline["outline_macro_area"])) / core_area
    report("starting utilization %d%%" % round(100 * UTILIZATION), abs(start - UTILIZATION) <= UTILIZATION_TOL and float(settings["utilization"]) == UTILIZATION,
           "%.2f%% of %.1f um2, setting %s" % (100 * start, core_area, settings["utilization"]))
    return core_area


def check_macros(design, sizes, settings, report):
    macros = {name: part for name, part in design["components"].items() if part["master"].startswith("fake")}
    report("24 macros", len(macros) == 24, "%d found" % len(macros))
    wrong = [name for name, part in macros.items() if part["orient"] not in MACRO_ORIENTS]
    report("macro orientation R0 or MY", not wrong, ", ".join(wrong[:4]) or "all N or FN")
    loose = [name for name, part in macros.items() if part["status"] != "FIXED"]
    report("macros fixed", not loose, ", ".join(loose[:4]) or "all FIXED")
    banks = {}
    for name, part in macros.items():
        match = re.search(r"gen_bank\\?\[(\d+)\\?\]", name)
        if match:
            banks[int(match.group(1))] = part
    facing = [index for index, part in banks.items() if part["orient"] != ("FN" if index % 2 == 0 else "N")]
    report("bank columns face their quad channel", len(banks) == 16 and not facing,
           "%d banks, wrong: %s" % (len(banks), facing[:4]))

    halo = float(settings["macro_halo"])
    boxes = [box_of(part, sizes) for part in macros.values()]
    near = []
    for name, part in design["components"].items():
        if part["master"] in sizes and not part["master"].startswith("fake") and part["status"] != "UNPLACED":
            cell = box_of(part, sizes)
            for box in boxes:
                if overlaps(cell, (box[0] - halo + 0.001, box[1] - halo + 0.001, box[2] + halo - 0.001, box[3] + halo - 0.001)):
                    near.append(name)
                    break
    report("macro halo of %.1f um kept free" % halo, not near, "%d cells inside, first %s" % (len(near), near[:2]) if near else "no cell inside")

    soft = [blockage["box"] for blockage in design["blockages"] if blockage["soft"]]
    channels = []
    for quad in range(4):
        if all(index in banks for index in (4 * quad, 4 * quad + 1)):
            left = box_of(banks[4 * quad], sizes)[2]
            right = banks[4 * quad + 1]["x"]
            middle = ((left + right) / 2, box_of(banks[4 * quad], sizes)[3] - 1.0)
            channels.append(any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in soft))
    report("soft blockages in the quad channels", len(channels) == 4 and all(channels) and len(soft) >= 7,
           "%d soft blockages, quads covered %s" % (len(soft), channels))


def check_pins(design, settings, report):
    left, bottom, right, top = design["die"]
    span = float(settings["clock_pin_span"])
    wrong = []
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            wrong.append(name + " unplaced")
            continue
        if name.startswith(WEST_PORTS):
            good = abs(pin["x"] - left) < 0.5
        elif name.startswith(EAST_PORTS):
            good = abs(pin["x"] - right) < 0.5
        elif name in ("VDD", "VSS"):
            good = True
        else:
            good = abs(pin["y"] - bottom) < 0.5
            if name in CLOCK_PORTS:
                good = good and abs(pin["x"] - (left + right) / 2) <= span / 2 + 0.5
        if not good:
            wrong.append(name)
    report("pin sides", not wrong, "%d wrong, first %s" % (len(wrong), wrong[:3]) if wrong else "%d pins" % len(design["pins"]))


def check_layers(design, settings, report):
    signal = re.match(r"M(\d+)-M(\d+)", settings["routing_layers"])
    top = int(signal.group(2)) if signal else 99
    routed = sorted(int(layer[1:]) for layer in design["net_layers"])
    report("signal layers M1 to M%d" % TOP_SIGNAL, signal is not None and top <= TOP_SIGNAL and (not routed or routed[-1] <= TOP_SIGNAL),
           "setting %s, routed up to %s" % (settings["routing_layers"], "M%d" % routed[-1] if routed else "none"))
    report("supply straps on M8 and M9", {"M8", "M9"} <= design["special_layers"], "special layers %s" % sorted(design["special_layers"]))


def check_vt(design, report):
    counts = defaultdict(int)
    for part in design["components"].values():
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", part["master"])
        if match and not part["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    share = counts["SL"] / total if total else 1.0
    report("SLVT at most %d%% of cells" % round(100 * SLVT_CAP), total > 0 and share <= SLVT_CAP,
           "%.1f%% of %d (LVT %d, RVT %d, SLVT %d)" % (100 * share, total, counts["L"], counts["R"], counts["SL"]))


def check_chains(design, settings, report):
    components = design["components"]
    loads = defaultdict(list)
    driver = {}
    pin_net = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            if instance == "PIN":
                pin_net[pin.replace("\\", "")] = net
                continue
            master = components.get(instance, {}).get("master", "")
            if pin in ("QN", "Y", "Q", "GCLK", "H", "L"):
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    net_of = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            net_of[(instance, pin)] = net

    plain = [name for name, part in components.items() if PLAIN_FLOP.match(part["master"])]
    report("every flop is a scan flop", not plain, "%d plain flops, first %s" % (len(plain), plain[:2]) if plain else "none left")

    def clock_port(instance):
        pin = "CLK"
        for _ in range(16):
            net = net_of.get((instance, pin))
            if net is None:
                return None
            ports = [name for name, known in pin_net.items() if known == net]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            instance, out = driver[net]
            pin = "CLK" if out == "GCLK" else "A"
        return None

    def source(instance):
        net = net_of.get((instance, "D"))
        for _ in range(4):
            if net is None:
                return None, None
            ports = [name for name, known in pin_net.items() if known == net]
            if ports:
                return "port", ports[0]
            if net not in driver:
                return None, None
            origin, out = driver[net]
            if FLOP.match(components[origin]["master"]):
                return "flop", origin
            inputs = [pin for (name, pin) in net_of if name == origin and pin not in ("Y",)]
            if len(inputs) != 1:
                return None, None
            net = net_of.get((origin, inputs[0]))
        return None, None

    flops = {name for name, part in components.items() if FLOP.match(part["master"])}
    domain = {name: clock_port(name) for name in flops}

    def next_hop(net, end):
        # Through repair buffers and inverters to the next SI pin or the scan
        # output. A functional ECO's repair can put a scan link behind a
        # buffer tree of its flop's loads (over 100 nets in one remap layout),
        # so the search visits each net once, up to HOP_NETS of them.
        queue = [net]
        visited = set()
        while len(visited) < HOP_NETS:
            if not queue:
                return None
            net = queue.pop(0)
            if net in visited:
                continue
            visited.add(net)
            if net == end:
                return "end"
            step = [instance for instance, pin in loads[net] if pin == "SI" and instance in flops]
            if len(step) > 1:
                return None
            if step:
                return step[0]
            for instance, pin in loads[net]:
                if pin == "A" and re.match(r"^(BUF|HB|INV)", components[instance]["master"]):
                    queue.append(net_of.get((instance, "Y")))
        return None

    fabric_chain = int(settings["fabric_chain"])
    seen = set()
    faults = []
    lengths = []
    for chain in range(CHAINS):
        end = pin_net.get("scan_out[%d]" % chain)
        wanted = "clk_fabric" if chain == fabric_chain else "clk_core"
        order = []
        hop = next_hop(pin_net.get("scan_in[%d]" % chain), None)
        while hop not in (None, "end") and len(order) <= len(flops) and hop not in seen:
            order.append(hop)
            seen.add(hop)
            hop = next_hop(net_of.get((hop, "QN")), end)
        if hop != "end" or not order:
            faults.append("chain %d does not run from scan_in to scan_out" % chain)
            continue
        mixed = [flop for flop in order if domain[flop] != wanted]
        if mixed:
            faults.append("chain %d mixes clocks at %s" % (chain, mixed[0]))
        kind, origin = source(order[-1])
        if (kind == "port" and origin.startswith("rst_")) or (kind == "flop" and domain.get(origin) != domain[order[-1]]):
            faults.append("chain %d ends on a synchronizer first stage %s" % (chain, order[-1]))
        lengths.append(len(order))
    missing = flops - seen
    if missing:
        faults.append("%d scan flops on no chain" % len(missing))
    report("%d scan chains, one clock each" % CHAINS, not faults, "; ".join(faults[:3]) if faults else "lengths %s" % lengths)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    failures = []

    def report(name, good, detail):
        print("%-42s %s  %s" % (name, "PASS" if good else "FAIL", detail))
        if not good:
            failures.append(name)

    try:
        settings = tcl_settings(args.settings)
        outline = tcl_settings(args.outline)
        sizes = lef_sizes(args.platform)
        design = read_def(args.def_file)
        check_outline(design, outline, settings, report)
        check_macros(design, sizes, settings, report)
        check_pins(design, settings, report)
        check_layers(design, settings, report)
        check_vt(design, report)
        check_chains(design, settings, report)
    except (Fault, KeyError, OSError, ValueError) as error:
        print("check_floorplan: cannot check: %s" % error)
        return 1
    print("check_floorplan: %s" % ("%d failed" % len(failures) if failures else "all passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
