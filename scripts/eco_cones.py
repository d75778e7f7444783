#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py : functional ECO patch from two synthesized netlists
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_reader import NetlistError, read_verilog  # noqa: E402

PLATFORM_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef")
REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def fail(message):
    print("eco_cones: FAIL " + message)
    sys.exit(1)


def pin_directions(lef_dir):
    directions = {}
    for name in PLATFORM_LEFS:
        path = Path(lef_dir) / name
        if not path.is_file():
            fail("missing LEF %s" % path)
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return directions


class Netlist:
    def __init__(self, path, directions):
        try:
            self.instances, self.ports, self.assigns = read_verilog(path)
        except NetlistError as error:
            fail(str(error))
        self.path = path
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                fail("%s: no LEF pins for %s (%s)" % (path, master, name))
            for pin, net in list(pins.items()):
                if net.startswith("{"):
                    bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
                    del pins[pin]
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = bit
            for pin, net in pins.items():
                direction = directions[master].get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    fail("%s: %s has no pin %s" % (path, master, pin))
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail("%s: net %s has two drivers" % (path, net))
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)

    def kind(self, name):
        master = self.instances[name][0]
        if REGISTER.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        if master.startswith("fake"):
            return "macro"
        return "logic"

    def gated_registers(self, gate):
        master, pins = self.instances[gate]
        return sorted(name for name, _ in self.loads.get(pins["GCLK"], []))


def gate_key(netlist, gate):
    registers = netlist.gated_registers(gate)
    if not registers:
        fail("%s: clock gate %s drives no register" % (netlist.path, gate))
    return registers[0]


# ----------------------------------------------------------------------------
# Copies for the comparison of the two netlists
# ----------------------------------------------------------------------------

# Clock gates are numbered anew by each synthesis, so both copies name each
# gate after the first register that it clocks. Registers of the revision
# that the released netlist lacks become inputs of its copy, so that every
# point that reads them compares as different.
def rewrite(netlist, text, new_registers, spare_inputs=0):
    renames = {}
    for name in netlist.instances:
        if netlist.kind(name) == "clock_gate":
            renames[name] = "eco_gate_for_" + re.sub(r"[^\w]", "_", gate_key(netlist, name))
    lines = []
    skip = False
    added_inputs = []
    for line in text.splitlines():
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\($", line) or re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s+\(", line)
        if match:
            name = match.group(2).lstrip("\\")
            if name in new_registers:
                skip = True
                pins = netlist.instances[name][1]
                added_inputs.append(pins["QN"])
            elif name in renames:
                line = line.replace(match.group(2), renames[name], 1)
        if not skip:
            lines.append(line)
        if skip and line.rstrip().endswith(");"):
            skip = False
    text = "\n".join(lines) + "\n"
    if spare_inputs:
        header = re.search(r"module\s+corridor_tm\s*\((.*?)\);", text, re.S)
        names = ["eco_new_%d" % index for index in range(spare_inputs)]
        text = text[:header.end(1)] + ", " + ", ".join(names) + text[header.end(1):]
        end = text.rindex("endmodule")
        text = text[:end] + "".join("  input %s;\n" % name for name in names) + text[end:]
    if added_inputs:
        header = re.search(r"module\s+corridor_tm\s*\((.*?)\);", text, re.S)
        names = ["eco_new_%d" % index for index in range(len(added_inputs))]
        text = text[:header.end(1)] + ", " + ", ".join(names) + text[header.end(1):]
        declarations = "".join("  input %s;\n  assign %s = %s;\n" % (port, escape(net), port)
                               for port, net in zip(names, added_inputs))
        end = text.rindex("endmodule")
        text = text[:end] + declarations + text[end:]
    return text, renames


def escape(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else "\\" + name + " "


def command_compare(args):
    directions = pin_directions(args.lef_dir)
    released = Netlist(args.released, directions)
    revision = Netlist(args.revision, directions)
    released_registers = {name for name in released.instances if released.kind(name) == "register"}
    revision_registers = {name for name in revision.instances if revision.kind(name) == "register"}
    new_registers = sorted(revision_registers - released_registers)
    gone = sorted(released_registers - revision_registers)
    if gone:
        fail("registers of the released netlist missing from the revision: " + ", ".join(gone[:5]))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text, _ = rewrite(released, Path(args.released).read_text(), set(), len(new_registers))
    (out / "released.v").write_text(text)
    text, _ = rewrite(revision, Path(args.revision).read_text(), set(new_registers))
    (out / "revision.v").write_text(text)
    (out / "new_registers.txt").write_text("".join(name + "\n" for name in new_registers))
    print("eco_cones: %d registers in the released netlist, %d new in the revision"
          % (len(released_registers), len(new_registers)))


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def changed_points(report, renames_back):
    data = json.loads(Path(report).read_text())
    points = set()
    for item in data.get("diagnosis", {}).get("failing", []):
        points.add(item["candidate"])
    return points


def command_patch(args):
    directions = pin_directions(args.lef_dir)
    revision = Netlist(args.revision, directions)
    start = Netlist(args.start, directions)
    new_registers = [line.strip() for line in Path(args.new_registers).read_text().splitlines() if line.strip()]
    changed = [line.strip() for line in Path(args.changed).read_text().splitlines() if line.strip()]

    # Points that read a new register differ by construction, whether or not
    # the comparison lists them.
    listed = set(changed)
    frontier = [revision.instances[name][1]["QN"] for name in new_registers]
    visited = set()
    while frontier:
        net = frontier.pop()
        if net in visited:
            continue
        visited.add(net)
        for load, pin in revision.loads.get(net, []):
            kind = revision.kind(load)
            if kind == "register" and pin == "D" and load not in new_registers:
                listed.add(load)
            elif kind == "clock_gate" and pin == "ENA":
                listed.add("eco_gate_for_" + re.sub(r"[^\w]", "_", gate_key(revision, load)))
            elif kind == "logic":
                master, pins = revision.instances[load]
                frontier.extend(value for out, value in pins.items() if directions[master][out] == "OUTPUT")
    extra = sorted(listed - set(changed))
    if extra:
        print("eco_cones: %d points read new registers and were not listed: %s" % (len(extra), ", ".join(extra[:4])))
    changed = sorted(listed)
    if args.expect is not None and len(changed) != args.expect:
        fail("%d changed points found, the comparison counts %d" % (len(changed), args.expect))

    # Gates of the revision by the first register they clock, and of the start
    start_gates = {}
    for name in start.instances:
        if start.kind(name) == "clock_gate":
            registers = start.gated_registers(name)
            if registers:
                start_gates[registers[0]] = name

    # Points to rebuild: a register's D pin, or a clock gate's enable
    sinks = []
    for point in changed:
        if point.startswith("eco_gate_for_"):
            gate = [name for name in revision.instances
                    if revision.kind(name) == "clock_gate"
                    and "eco_gate_for_" + re.sub(r"[^\w]", "_", gate_key(revision, name)) == point]
            if len(gate) != 1:
                fail("clock gate %s not found in the revision" % point)
            key = gate_key(revision, gate[0])
            if key not in start_gates:
                fail("no clock gate of the start clocks %s" % key)
            sinks.append((gate[0], "ENA", start_gates[key], "ENA"))
        elif point in revision.instances and revision.kind(point) == "register":
            if point not in start.instances:
                fail("register %s missing from the start" % point)
            sinks.append((point, "D", point, "D"))
        else:
            fail("changed point %s is neither a register nor a clock gate" % point)
    for name in new_registers:
        sinks.append((name, "D", name, "D"))

    # Fan-in cones up to registers, macros and ports. A cell with two outputs
    # (a full adder's CON and SN) can be reached through both, and is taken
    # once.
    cone = []
    cone_cells = set()
    seen = set()
    boundary = {}
    stack = [revision.instances[name][1][pin] for name, pin, _, _ in sinks]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1") or net not in revision.driver:
            fail("net %s of a cone has no driver" % net)
        driver, pin = revision.driver[net]
        if driver == "":
            boundary[net] = ("port", pin, pin)
            continue
        kind = revision.kind(driver)
        if kind in ("register", "macro"):
            boundary[net] = (kind, driver, pin)
            continue
        if kind == "clock_gate":
            fail("cone reaches the clock gate %s" % driver)
        if driver in cone_cells:
            continue
        cone_cells.add(driver)
        cone.append(driver)
        master, pins = revision.instances[driver]
        for input_pin, input_net in pins.items():
            if directions[master][input_pin] != "OUTPUT":
                stack.append(input_net)

    # Boundary nets of the start
    connections = {}
    for net, (kind, name, pin) in boundary.items():
        if kind == "port":
            if start.ports.get(name) != "input":
                fail("cone reaches the port %s, which is no input of the start" % name)
            # A port with an input buffer in the start is read behind it, so
            # that the port still meets a buffer alone.
            buffers = [load for load, _ in start.loads.get(name, []) if start.instances[load][0].startswith("BUF")]
            if len(buffers) == 1:
                connections[net] = ("start", start.instances[buffers[0]][1]["Y"], "")
            else:
                connections[net] = ("start", name, "")
            continue
        if name in new_registers:
            connections[net] = ("new", name, pin)
            continue
        if name not in start.instances:
            fail("%s %s of a cone is missing from the start" % (kind, name))
        start_pins = start.instances[name][1]
        if pin not in start_pins:
            fail("%s %s has no pin %s in the start" % (kind, name, pin))
        connections[net] = ("start", start_pins[pin], "")

    def new_net(net):
        if net in connections:
            kind, value, _ = connections[net]
            return value if kind == "start" else "eco_" + net
        return "eco_" + net

    lines = ["# Generated by scripts/eco_cones.py from %s and %s" % (args.revision, args.start)]
    for name in sorted(cone):
        master, pins = revision.instances[name]
        lines.append("cell eco_%s %s" % (name, master))
        for pin, net in sorted(pins.items()):
            lines.append("pin eco_%s %s %s" % (name, pin, new_net(net)))
    for name in new_registers:
        master, pins = revision.instances[name]
        base = master.split("_ASAP7")[0]
        if base not in SCAN_TWIN:
            fail("new register %s is a %s, which has no scan twin" % (name, master))
        scan_master = master.replace(base, SCAN_TWIN[base])
        clock_driver = revision.driver.get(pins["CLK"], ("", ""))
        lines.append("register %s %s %s" % (name, scan_master, clock_driver[0] or clock_driver[1]))
        lines.append("pin %s D %s" % (name, new_net(pins["D"])))
        lines.append("pin %s QN eco_%s" % (name, pins["QN"]))
    for revision_name, pin, start_name, start_pin in sinks:
        if revision_name in new_registers:
            continue
        lines.append("sink %s %s %s" % (start_name, start_pin, new_net(revision.instances[revision_name][1][pin])))
    Path(args.out).write_text("\n".join(lines) + "\n")

    # Start cells left without loads once the sinks take the new cones
    dead = set()
    removed_loads = {}
    for _, _, start_name, start_pin in sinks:
        if start_name in start.instances and start_pin in start.instances[start_name][1]:
            net = start.instances[start_name][1][start_pin]
            removed_loads.setdefault(net, set()).add((start_name, start_pin))
    changed_nets = list(removed_loads)
    while changed_nets:
        net = changed_nets.pop()
        loads = [load for load in start.loads.get(net, []) if load not in removed_loads.get(net, set())
                 and load[0] not in dead]
        if loads or net in start.ports or net not in start.driver:
            continue
        driver, _ = start.driver[net]
        if not driver or start.kind(driver) != "logic":
            continue
        master, pins = start.instances[driver]
        outputs = [out for out, value in pins.items() if directions[master].get(out) == "OUTPUT"]
        if any([load for load in start.loads.get(pins[out], []) if load[0] not in dead
                and load not in removed_loads.get(pins[out], set())] for out in outputs):
            continue
        dead.add(driver)
        for pin, value in pins.items():
            if directions[master].get(pin) != "OUTPUT":
                changed_nets.append(value)
    Path(args.out + ".dead").write_text("".join(name + "\n" for name in sorted(dead)))
    print("eco_cones: %d start cells left without loads" % len(dead))

    masters = {}
    for name in cone:
        masters[revision.instances[name][0]] = masters.get(revision.instances[name][0], 0) + 1
    print("eco_cones: %d changed points, %d new registers, %d cone cells, %d boundary nets"
          % (len(changed), len(new_registers), len(cone), len(boundary)))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--released", required=True)
    compare.add_argument("--revision", required=True)
    compare.add_argument("--lef-dir", required=True)
    compare.add_argument("--out", required=True)
    patch = commands.add_parser("patch")
    patch.add_argument("--revision", required=True)
    patch.add_argument("--start", required=True)
    patch.add_argument("--new-registers", required=True)
    patch.add_argument("--changed", required=True)
    patch.add_argument("--expect", type=int)
    patch.add_argument("--lef-dir", required=True)
    patch.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "compare":
        command_compare(args)
    else:
        command_patch(args)


if __name__ == "__main__":
    main()
