# ----------------------------------------------------------------------------
# netlist_reader.py : flat gate netlist and DEF component readers
# ----------------------------------------------------------------------------

import re
from pathlib import Path

KIT_CELL   = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)$")
MACROS     = ("fakeram_256x64", "fakeregfile_128x64")
PHYSICAL   = ("TAPCELL", "FILLER", "DECAP")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class NetlistError(Exception):
    pass


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def cell_kind(master):
    if master in MACROS:
        return "macro"
    if master.startswith(PHYSICAL):
        return "physical"
    if KIT_CELL.match(master):
        return "cell"
    return None


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------

def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def read_verilog(path):
    """Instances as {name: (master, {pin: net})}, ports as {name: direction}, assigns as {left: right}."""
    text = Path(path).read_text()
    instances = {}
    ports = {}
    assigns = {}
    modules = 0
    for statement in statements(text):
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "module":
            modules += 1
            continue
        if keyword in ("input", "output", "inout"):
            body = re.sub(r"^(input|output|inout)\s+(wire\s+)?(\[[^\]]*\]\s*)?", "", statement)
            for name in body.split(","):
                ports[clean(name)] = keyword
            continue
        if keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise NetlistError("%s: unread assign: %s" % (path, statement[:80]))
            assigns[clean(match.group(1))] = clean(match.group(2))
            continue
        match = re.match(r"(%s)\s+(%s)\s*\((.*)\)$" % (IDENTIFIER, IDENTIFIER), statement, re.S)
        if not match:
            raise NetlistError("%s: unread statement: %s" % (path, statement[:80]))
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", body):
            pins[pin] = clean(net)
        instances[clean(name)] = (master, pins)
    if modules != 1:
        raise NetlistError("%s: %d modules, a flat netlist has one" % (path, modules))
    if not instances:
        raise NetlistError("%s: no instances" % path)
    return instances, ports, assigns


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def_components(path):
    """Component masters as {name: master}."""
    text = Path(path).read_text()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise NetlistError("%s: no COMPONENTS section" % path)
    components = {}
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        part = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not part:
            raise NetlistError("%s: unread component: %s" % (path, statement[:80]))
        components[clean(part.group(1))] = part.group(2)
    if len(components) != int(match.group(1)):
        raise NetlistError("%s: %d components read, header says %s" % (path, len(components), match.group(1)))
    return components


def read_masters(path):
    """Master of every instance, from a DEF or a flat Verilog netlist."""
    if str(path).endswith(".def"):
        return read_def_components(path)
    instances, _, _ = read_verilog(path)
    return {name: master for name, (master, _) in instances.items()}


def read_def_places(path):
    """Component masters and places as {name: (master, x_um, y_um)}."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise NetlistError("%s: no UNITS DISTANCE MICRONS line" % path)
    scale = float(units.group(1))
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise NetlistError("%s: no COMPONENTS section" % path)
    places = {}
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        part = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if not part:
            raise NetlistError("%s: unread or unplaced component: %s" % (path, statement[:80]))
        places[clean(part.group(1))] = (part.group(2), int(part.group(3)) / scale, int(part.group(4)) / scale)
    if len(places) != int(match.group(1)):
        raise NetlistError("%s: %d components read, header says %s" % (path, len(places), match.group(1)))
    return places


def read_def_macros(path):
    """Macro places as {name: (master, status, x, y, orientation)}, in DEF units."""
    text = Path(path).read_text()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise NetlistError("%s: no COMPONENTS section" % path)
    macros = {}
    for statement in match.group(2).split(";"):
        part = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not part or cell_kind(part.group(2)) != "macro":
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not place:
            raise NetlistError("%s: unplaced macro: %s" % (path, statement.strip()[:80]))
        macros[clean(part.group(1))] = (part.group(2), place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
    return macros


def read_def_special_nets(path):
    """Special nets as {name: (connections and attributes, sorted wiring segments)}."""
    text = Path(path).read_text()
    match = re.search(r"^SPECIALNETS\s+(\d+)\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not match:
        raise NetlistError("%s: no SPECIALNETS section" % path)
    nets = {}
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        part = re.match(r"-\s+(\S+)\s+(.*)$", statement)
        if not part:
            raise NetlistError("%s: unread special net: %s" % (path, statement[:80]))
        body = part.group(2)
        routed = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD)\b", body)
        header = body[:routed.start()] if routed else body
        wiring = body[routed.start():] if routed else ""
        segments = sorted(segment.strip() for segment in re.split(r"\bNEW\b|\+\s+(?:ROUTED|FIXED|COVER)\b", wiring) if segment.strip())
        nets[clean(part.group(1))] = (header.strip(), segments)
    if len(nets) != int(match.group(1)):
        raise NetlistError("%s: %d special nets read, header says %s" % (path, len(nets), match.group(1)))
    return nets


def read_def_die_area(path):
    """Die outline as (DEF units per micron, corner points in DEF units)."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise NetlistError("%s: no UNITS DISTANCE MICRONS line" % path)
    die = re.search(r"^DIEAREA\s+([^;]*);", text, re.M)
    if not die:
        raise NetlistError("%s: no DIEAREA line" % path)
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(points) < 2 or re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", "", die.group(1)).strip():
        raise NetlistError("%s: unread DIEAREA: %s" % (path, die.group(1).strip()[:80]))
    return int(units.group(1)), tuple((int(x), int(y)) for x, y in points)


def def_points(words, path, statement):
    """Points of ( x y ) groups, where * repeats the previous coordinate."""
    points = []
    index = 0
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise NetlistError("%s: unread point in pin: %s" % (path, statement[:80]))
        point = []
        for axis, value in enumerate(words[index + 1:index + 3]):
            if value == "*" and points:
                point.append(points[-1][axis])
            elif re.fullmatch(r"-?\d+", value):
                point.append(int(value))
            else:
                raise NetlistError("%s: unread point in pin: %s" % (path, statement[:80]))
        points.append(tuple(point))
        index += 4
    return tuple(points)


def read_def_pins(path):
    """Top-level pins as {name: (net, special, direction, use, ports)}, in DEF units.

    Each port is (sorted shapes, place), a shape is (kind, layer or via, options, points)
    and a place is (status, x, y, orientation), or None for a port without one.
    """
    text = Path(path).read_text()
    match = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not match:
        raise NetlistError("%s: no PINS section" % path)
    pins = {}
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        words = re.findall(r"[()]|[^\s()]+", statement)
        if len(words) < 2 or words[0] != "-":
            raise NetlistError("%s: unread pin: %s" % (path, statement[:80]))
        groups = [[]]
        for word in words[2:]:
            if word == "+":
                groups.append([])
            else:
                groups[-1].append(word)
        if groups[0]:
            raise NetlistError("%s: unread pin: %s" % (path, statement[:80]))
        net, special, direction, use = None, False, None, None
        ports = []
        for group in groups[1:]:
            keyword = group[0] if group else ""
            if keyword == "NET" and len(group) == 2:
                net = clean(group[1])
            elif keyword == "SPECIAL" and len(group) == 1:
                special = True
            elif keyword == "DIRECTION" and len(group) == 2:
                direction = group[1]
            elif keyword == "USE" and len(group) == 2:
                use = group[1]
            elif keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") or keyword.startswith("ANTENNA"):
                continue
            elif keyword == "PORT" and len(group) == 1:
                ports.append(([], None))
            elif keyword in ("LAYER", "POLYGON", "VIA") and len(group) >= 2:
                if not ports:
                    ports.append(([], None))
                start = group.index("(") if "(" in group else len(group)
                points = def_points(group[start:], path, statement)
                if keyword == "LAYER":
                    if len(points) != 2:
                        raise NetlistError("%s: pin rectangle without two corners: %s" % (path, statement[:80]))
                    (x1, y1), (x2, y2) = points
                    points = ((min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2)))
                shape = (keyword, group[1], tuple(group[2:start]), points)
                ports[-1][0].append(shape)
            elif keyword in ("PLACED", "FIXED", "COVER") and len(group) == 6:
                if not ports:
                    ports.append(([], None))
                if ports[-1][1] is not None:
                    raise NetlistError("%s: port placed twice: %s" % (path, statement[:80]))
                (x, y), = def_points(group[1:5], path, statement)
                ports[-1] = (ports[-1][0], (keyword, x, y, group[5]))
            else:
                raise NetlistError("%s: unread pin: %s" % (path, statement[:80]))
        if net is None:
            raise NetlistError("%s: pin without NET: %s" % (path, statement[:80]))
        name = clean(words[1])
        if name in pins:
            raise NetlistError("%s: pin %s listed twice" % (path, name))
        pins[name] = (net, special, direction, use,
                      tuple(sorted(((tuple(sorted(shapes)), place) for shapes, place in ports), key=repr)))
    if len(pins) != int(match.group(1)):
        raise NetlistError("%s: %d pins read, header says %s" % (path, len(pins), match.group(1)))
    return pins
