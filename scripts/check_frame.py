#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_frame.py : outline, macros, pins and grid against a release
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

from netlist_reader import NetlistError, read_def_die_area, read_def_macros, read_def_pins, read_def_special_nets

SUPPLY_NETS = ("VDD", "VSS")
SHOWN       = 3
NUMBER      = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                      "MANUFACTURINGGRID", "USEMINSPACING", "CLEARANCEMEASURE", "FIXEDMASK"}
MACRO_STATEMENTS   = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "FIXEDMASK"}
PIN_STATEMENTS     = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                      "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}
PORT_SHAPES        = {"RECT", "POLYGON", "VIA"}


def canonical(word):
    # Numbers are compared by value, so 0.084 and 0.0840 are one coordinate
    if NUMBER.fullmatch(word):
        return format(Decimal(word).normalize(), "f")
    return word


class LefReader:
    def __init__(self, path):
        self.path = path
        words = re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;]+', Path(path).read_text())
        self.words = [word for word in words if not word.startswith("#")]
        self.index = 0

    def fault(self, text):
        return NetlistError("%s: %s" % (self.path, text))

    def done(self):
        return self.index >= len(self.words)

    def next(self):
        if self.done():
            raise self.fault("ends inside a statement or block")
        self.index += 1
        return self.words[self.index - 1]

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def end(self, name):
        found = self.next()
        if found != name:
            raise self.fault("END %s where END %s was due" % (found, name))

    def skip_block(self, name=None):
        while True:
            if not self.done() and self.words[self.index] == "END":
                self.next()
                if name is not None:
                    self.end(name)
                return
            self.statement()

    def pair(self, keyword, words, separator=None):
        values = [word for word in words if word != separator] if separator else words
        if len(values) != 2 or not all(NUMBER.fullmatch(value) for value in values):
            raise self.fault("unread %s %s" % (keyword, " ".join(words)))
        return tuple(canonical(value) for value in values)


def lef_shape(reader, layer, keyword, words):
    values = [canonical(word) for word in words]
    if keyword == "RECT" and "ITERATE" not in values:
        mask = values[:-4]
        corners = values[-4:]
        if len(corners) != 4 or not all(NUMBER.fullmatch(value) for value in corners) or mask[:1] not in ([], ["MASK"]):
            raise reader.fault("unread RECT %s" % " ".join(words))
        x1, y1, x2, y2 = (Decimal(value) for value in corners)
        values = mask + [canonical(str(value)) for value in (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]
    return (layer, keyword, tuple(values))


def read_lef_port(reader, pin):
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return tuple(sorted(shapes))
        words = reader.statement()
        if word == "LAYER":
            layer = " ".join(words)
        elif word == "CLASS":
            shapes.append(("", "CLASS", tuple(words)))
        elif word in PORT_SHAPES and (layer is not None or word == "VIA"):
            shapes.append(lef_shape(reader, layer or "", word, words))
        else:
            raise reader.fault("unread %s in a port of pin %s" % (word, pin))


def read_lef_pin(reader, name):
    pin = {"direction": None, "use": None, "ports": []}
    while True:
        word = reader.next()
        if word == "END":
            reader.end(name)
            pin["ports"] = tuple(sorted(pin["ports"]))
            return pin
        if word == "PORT":
            pin["ports"].append(read_lef_port(reader, name))
        elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
            words = reader.statement()
            if word in ("DIRECTION", "USE"):
                pin[word.lower()] = " ".join(words)
        else:
            raise reader.fault("unread %s in pin %s" % (word, name))


def read_lef_macro(reader, name):
    macro = {"class": None, "size": None, "origin": ("0", "0"), "pins": {}}
    while True:
        word = reader.next()
        if word == "END":
            reader.end(name)
            return macro
        if word == "PIN":
            pin = reader.next()
            if pin in macro["pins"]:
                raise reader.fault("pin %s listed twice" % pin)
            macro["pins"][pin] = read_lef_pin(reader, pin)
        elif word in ("OBS", "DENSITY"):
            # The obstructions cover the logic under the pins, which differs
            # between revisions, and are not compared.
            reader.skip_block()
        elif word in MACRO_STATEMENTS:
            words = reader.statement()
            if word == "CLASS":
                macro["class"] = " ".join(words)
            elif word == "SIZE":
                macro["size"] = reader.pair(word, words, "BY")
            elif word == "ORIGIN":
                macro["origin"] = reader.pair(word, words)
        else:
            raise reader.fault("unread %s in macro %s" % (word, name))


def read_lef_macros(path):
    reader = LefReader(path)
    macros = {}
    while not reader.done():
        word = reader.next()
        if word == "MACRO":
            name = reader.next()
            if name in macros:
                raise reader.fault("macro %s listed twice" % name)
            macros[name] = read_lef_macro(reader, name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(word)
        elif word == "END":
            reader.end("LIBRARY")
            break
        elif word in LIBRARY_STATEMENTS:
            reader.statement()
        else:
            raise reader.fault("unread %s, not an abstract" % word)
    if not macros:
        raise reader.fault("no MACRO")
    for name, macro in macros.items():
        if macro["size"] is None or macro["class"] is None:
            raise reader.fault("macro %s without SIZE or CLASS" % name)
    return macros


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def place_text(place):
    if place is None:
        return "unplaced"
    status, x, y, orientation = place
    return "%s ( %d %d ) %s" % (status, x, y, orientation)


def def_shape_text(shape):
    kind, layer, options, points = shape
    return " ".join([kind, layer] + list(options) + ["( %d %d )" % point for point in points])


def lef_shape_text(shape):
    layer, keyword, values = shape
    return " ".join(word for word in (layer, keyword) + values if word)


def shape_change(reference, revision, text):
    lost = Counter(reference) - Counter(revision)
    gained = Counter(revision) - Counter(reference)
    if not lost and not gained:
        return None
    firsts = ["first %s '%s'" % (kind, text(min(shapes))) for kind, shapes in (("removed", lost), ("added", gained)) if shapes]
    return "%d shapes removed, %d added, %s" % (sum(lost.values()), sum(gained.values()), ", ".join(firsts))


def membership(name, reference, revision):
    if name not in revision:
        return "only in the reference"
    if name not in reference:
        return "only in the revision"
    return None


def macro_change(reference, revision):
    master, status, x, y, orientation = revision
    ref_master, ref_status, ref_x, ref_y, ref_orientation = reference
    changes = []
    if master != ref_master:
        changes.append("master %s, reference %s" % (master, ref_master))
    if status != ref_status:
        changes.append("status %s, reference %s" % (status, ref_status))
    if (x, y) != (ref_x, ref_y):
        changes.append("place ( %d %d ), reference ( %d %d )" % (x, y, ref_x, ref_y))
    if orientation != ref_orientation:
        changes.append("orientation %s, reference %s" % (orientation, ref_orientation))
    return ", ".join(changes)


def def_pin_change(reference, revision):
    changes = []
    for field, ref_value, value in zip(("net", "special", "direction", "use"), reference[:4], revision[:4]):
        if value != ref_value:
            changes.append("%s %s, reference %s" % (field, value, ref_value))
    ref_ports, ports = reference[4], revision[4]
    if len(ports) != len(ref_ports):
        changes.append("%d ports, reference %d" % (len(ports), len(ref_ports)))
        return ", ".join(changes)
    for (ref_shapes, ref_place), (shapes, place) in zip(ref_ports, ports):
        if place != ref_place:
            changes.append("place %s, reference %s" % (place_text(place), place_text(ref_place)))
        change = shape_change(ref_shapes, shapes, def_shape_text)
        if change:
            changes.append(change)
    return ", ".join(changes)


def lef_pin_change(reference, revision):
    changes = []
    for field in ("direction", "use"):
        if revision[field] != reference[field]:
            changes.append("%s %s, reference %s" % (field, revision[field], reference[field]))
    if len(revision["ports"]) != len(reference["ports"]):
        changes.append("%d ports, reference %d" % (len(revision["ports"]), len(reference["ports"])))
        return ", ".join(changes)
    for ref_shapes, shapes in zip(reference["ports"], revision["ports"]):
        change = shape_change(ref_shapes, shapes, lef_shape_text)
        if change:
            changes.append(change)
    return ", ".join(changes)


def differences(reference, revision, change):
    found = []
    for name in sorted(set(reference) | set(revision)):
        detail = membership(name, reference, revision)
        if detail is None and reference[name] != revision[name]:
            detail = change(reference[name], revision[name])
        if detail:
            found.append("%s %s" % (name, detail))
    return found


def summary(label, found, total):
    return "%s: %d of %d differ, first %s" % (label, len(found), total, "; ".join(found[:SHOWN]))


def compare_defs(reference_path, revision_path, faults, report):
    ref_units, ref_die = read_def_die_area(reference_path)
    units, die = read_def_die_area(revision_path)
    ref_macros = read_def_macros(reference_path)
    macros = read_def_macros(revision_path)
    ref_pins = read_def_pins(reference_path)
    pins = read_def_pins(revision_path)
    ref_special = read_def_special_nets(reference_path)
    special = read_def_special_nets(revision_path)
    if not ref_macros or not ref_pins:
        raise NetlistError("%s: no macros or no pins to compare" % reference_path)
    missing = [net for net in SUPPLY_NETS if net not in ref_special or not ref_special[net][1]]
    if missing:
        raise NetlistError("%s: no wiring of %s to compare" % (reference_path, ", ".join(missing)))

    # Coordinates are compared as written, so both DEFs must use one unit
    if units != ref_units:
        faults.append("DEF units %d per um, reference %d" % (units, ref_units))
        return

    points = " ".join("( %d %d )" % point for point in die)
    if die != ref_die:
        faults.append("DIEAREA %s, reference %s" % (points, " ".join("( %d %d )" % point for point in ref_die)))
    report("die area", "same" if die == ref_die else "differs", points)

    found = differences(ref_macros, macros, macro_change)
    if found:
        faults.append(summary("DEF macros", found, len(ref_macros)))
    report("macros", "same" if not found else "%d differ" % len(found), "%d in the reference" % len(ref_macros))

    found = differences(ref_pins, pins, def_pin_change)
    if found:
        faults.append(summary("DEF pins", found, len(ref_pins)))
    report("pins", "same" if not found else "%d differ" % len(found), "%d in the reference" % len(ref_pins))

    for net in SUPPLY_NETS:
        changes = []
        if net not in special:
            changes.append("missing")
        else:
            if special[net][0] != ref_special[net][0]:
                changes.append("connections or use '%s', reference '%s'" % (special[net][0], ref_special[net][0]))
            change = shape_change(ref_special[net][1], special[net][1], str)
            if change:
                changes.append(change)
        if changes:
            faults.append("%s wiring %s" % (net, ", ".join(changes)))
        report("special net " + net, "same" if not changes else "differs",
               "%d shapes in the reference" % len(ref_special[net][1]))

    return "die area, %d macros, %d pins, %s wiring (%s shapes)" % (
        len(ref_macros), len(ref_pins), " and ".join(SUPPLY_NETS), " and ".join(str(len(ref_special[net][1])) for net in SUPPLY_NETS))


def compare_lefs(reference_path, revision_path, faults, report):
    ref_macros = read_lef_macros(reference_path)
    macros = read_lef_macros(revision_path)
    compared = []
    for name in sorted(set(ref_macros) | set(macros)):
        detail = membership(name, ref_macros, macros)
        if detail:
            faults.append("LEF macro %s %s" % (name, detail))
            continue
        reference, revision = ref_macros[name], macros[name]
        if not reference["pins"]:
            raise NetlistError("%s: macro %s has no pins to compare" % (reference_path, name))
        changes = ["CLASS %s, reference %s" % (revision["class"], reference["class"])] if revision["class"] != reference["class"] else []
        for field, separator in (("size", " BY "), ("origin", " ")):
            if revision[field] != reference[field]:
                changes.append("%s %s, reference %s" % (field.upper(), separator.join(revision[field]), separator.join(reference[field])))
        if changes:
            faults.append("LEF macro %s %s" % (name, ", ".join(changes)))
        report("LEF macro " + name, "same" if not changes else "differs",
               "SIZE %s BY %s, CLASS %s" % (reference["size"] + (reference["class"],)))

        found = differences(reference["pins"], revision["pins"], lef_pin_change)
        if found:
            faults.append(summary("LEF pins of " + name, found, len(reference["pins"])))
        report("LEF pins of " + name, "same" if not found else "%d differ" % len(found),
               "%d in the reference, OBS not compared" % len(reference["pins"]))
        compared.append("LEF size, class and %d pins of %s" % (len(reference["pins"]), name))

    return ", ".join(compared)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ref-def", help="DEF of the released reference")
    parser.add_argument("--def", dest="def_file", help="DEF of the revision")
    parser.add_argument("--ref-lef", help="LEF abstract of the released reference")
    parser.add_argument("--lef", help="LEF abstract of the revision")
    args = parser.parse_args()

    if (args.ref_def is None) != (args.def_file is None) or (args.ref_lef is None) != (args.lef is None) \
            or args.ref_def is None and args.ref_lef is None:
        print("check_frame: FAIL cannot check: give --ref-def with --def, --ref-lef with --lef, or both pairs")
        return 1

    faults = []
    compared = []

    def report(name, verdict, detail):
        print("%-30s %-12s %s" % (name, verdict, detail))

    try:
        if args.ref_def:
            print("DEF %s against %s" % (args.def_file, args.ref_def))
            compared.append(compare_defs(args.ref_def, args.def_file, faults, report))
        if args.ref_lef:
            print("LEF %s against %s" % (args.lef, args.ref_lef))
            compared.append(compare_lefs(args.ref_lef, args.lef, faults, report))
    except (NetlistError, OSError, UnicodeDecodeError, ValueError, InvalidOperation) as error:
        print("check_frame: FAIL cannot check: %s" % error)
        return 1

    if faults:
        print("check_frame: FAIL " + "; ".join(faults))
        return 1
    print("check_frame: PASS %s equal to the reference" % "; ".join(part for part in compared if part))
    return 0


if __name__ == "__main__":
    sys.exit(main())
