#!/usr/bin/env python3
"""Pins and macros of revision B against revision A, read from the two final DEF files."""

import argparse
import re
import sys
from pathlib import Path

MACRO_PREFIX = "RM_IHPSG13"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = ("PLACED", "FIXED", "COVER")
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}
SOURCES = {"NETLIST", "DIST", "USER", "TIMING"}
PIN_ANTENNA = {"ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
               "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
               "ANTENNAPINMAXCUTCAR"}
COMPONENT_LINE = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE (?:NETLIST|DIST|USER|TIMING))?"
                            r"(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW))? ;")
OTHER_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "PINPROPERTIES",
                  "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}


class DefError(Exception):
    pass


class Port:
    def __init__(self):
        self.shapes = []
        self.status = None
        self.point = None
        self.orient = None

    def layers(self):
        return sorted({shape[1] for shape in self.shapes})

    def geometry(self):
        return sorted((kind, mask, rule, points) for kind, layer, mask, rule, points in self.shapes)

    def box(self):
        """Bounding box in die coordinates, the location alone when there are no shapes."""
        x0, y0 = self.point
        corners = [(x0, y0)]
        for shape in self.shapes:
            for x, y in shape[4]:
                corners.append(turn(x, y, self.orient, x0, y0))
        xs = [x for x, _ in corners]
        ys = [y for _, y in corners]
        return min(xs), min(ys), max(xs), max(ys)


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.net = None
        self.special = False
        self.direction = None
        self.use = None
        self.ports = []


class Layout:
    def __init__(self, label):
        self.label = label
        self.units = None
        self.die = None
        self.pins = {}
        self.masters = {}
        self.macros = {}

    def edge(self, port):
        """Die edge nearest the port's location, None at a tie."""
        x0, y0, x1, y1 = self.die
        x, y = port.point
        distances = sorted((abs(value), edge) for edge, value in
                           (("west", x - x0), ("east", x1 - x), ("south", y - y0), ("north", y1 - y)))
        if distances[0][0] == distances[1][0]:
            return None
        return distances[0][1]

    def touches(self, port, edge):
        left, bottom, right, top = port.box()
        x0, y0, x1, y1 = self.die
        line = {"west": x0, "east": x1, "south": y0, "north": y1}[edge]
        low, high = (left, right) if edge in ("west", "east") else (bottom, top)
        return low <= line <= high


def turn(x, y, orient, x0, y0):
    dx, dy = {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
              "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]
    return x0 + dx, y0 + dy


def number(token, line):
    try:
        return int(token)
    except ValueError:
        raise DefError(f"line {line}: {token!r} is not an integer") from None


def points(words, start, line):
    """Points written as ( x y ) from words[start], with the index after them."""
    found = []
    index = start
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise DefError(f"line {line}: unfinished point")
        found.append((number(words[index + 1], line), number(words[index + 2], line)))
        index += 4
    return found, index


def clauses(words, line):
    if words and words[0] != "+":
        raise DefError(f"line {line}: cannot read {' '.join(words[:4])!r}")
    groups = []
    for word in words:
        if word == "+":
            groups.append([])
        else:
            groups[-1].append(word)
    if any(not group for group in groups):
        raise DefError(f"line {line}: empty '+' clause")
    return groups


def placement(clause, line):
    found, index = points(clause, 1, line)
    if len(found) != 1 or len(clause) != index + 1 or clause[index] not in ORIENTS:
        raise DefError(f"line {line}: cannot read {' '.join(clause)!r}")
    return clause[0], found[0], clause[index]


def read_component(layout, words, line):
    if len(words) < 3 or words[0] != "-":
        raise DefError(f"line {line}: cannot read {' '.join(words[:4])!r}")
    name, master = words[1], words[2]
    status = point = orient = None
    for clause in clauses(words[3:], line):
        key = clause[0]
        if key in STATUSES:
            status, point, orient = placement(clause, line)
        elif key == "UNPLACED" and len(clause) == 1:
            status = key
        elif key == "SOURCE" and len(clause) == 2 and clause[1] in SOURCES:
            pass
        elif key in ("EEQMASTER", "WEIGHT", "REGION", "MASKSHIFT") and len(clause) == 2:
            pass
        elif key == "HALO" and len(clause) in (5, 6):
            for value in clause[-4:]:
                number(value, line)
        elif key == "ROUTEHALO" and len(clause) == 4:
            number(clause[1], line)
        elif key == "PROPERTY" and len(clause) >= 3:
            pass
        else:
            raise DefError(f"line {line}: cannot read component clause {' '.join(clause)!r}")
    add_component(layout, line, name, master, status, point, orient)


def add_component(layout, line, name, master, status, point, orient):
    if name in layout.masters:
        raise DefError(f"line {line}: component {name} is listed twice")
    layout.masters[name] = master
    if master.startswith(MACRO_PREFIX):
        layout.macros[name] = (master, status, point, orient)


def read_shape(clause, line):
    """A LAYER, POLYGON or VIA clause as (kind, layer, mask, rule, points)."""
    kind = clause[0]
    if len(clause) < 2:
        raise DefError(f"line {line}: cannot read {' '.join(clause)!r}")
    layer = clause[1]
    index = 2
    mask = rule = None
    if index + 1 < len(clause) and clause[index] == "MASK":
        mask = number(clause[index + 1], line)
        index += 2
    if kind != "VIA" and index + 1 < len(clause) and clause[index] in ("SPACING", "DESIGNRULEWIDTH"):
        rule = (clause[index], number(clause[index + 1], line))
        index += 2
    found, index = points(clause, index, line)
    wanted = {"LAYER": len(found) == 2, "POLYGON": len(found) >= 3, "VIA": len(found) == 1}[kind]
    if not wanted or index != len(clause):
        raise DefError(f"line {line}: cannot read {' '.join(clause)!r}")
    return kind, layer, mask, rule, tuple(found)


def read_pin(layout, words, line):
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"line {line}: cannot read {' '.join(words[:4])!r}")
    pin = Pin(words[1], line)

    def port():
        if not pin.ports:
            pin.ports.append(Port())
        return pin.ports[-1]

    for clause in clauses(words[2:], line):
        key = clause[0]
        if key == "NET" and len(clause) == 2:
            pin.net = clause[1]
        elif key == "SPECIAL" and len(clause) == 1:
            pin.special = True
        elif key == "DIRECTION" and len(clause) == 2 and clause[1] in DIRECTIONS:
            pin.direction = clause[1]
        elif key == "USE" and len(clause) == 2 and clause[1] in USES:
            pin.use = clause[1]
        elif key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") and len(clause) >= 2:
            pass
        elif key in PIN_ANTENNA and len(clause) in (2, 4):
            pass
        elif key == "ANTENNAMODEL" and len(clause) == 2:
            pass
        elif key == "PORT" and len(clause) == 1:
            pin.ports.append(Port())
        elif key in ("LAYER", "POLYGON", "VIA"):
            port().shapes.append(read_shape(clause, line))
        elif key in STATUSES:
            current = port()
            if current.status is not None:
                raise DefError(f"line {line}: pin {pin.name} has two placements in one port")
            current.status, current.point, current.orient = placement(clause, line)
        else:
            raise DefError(f"line {line}: cannot read pin clause {' '.join(clause)!r}")
    if pin.name in layout.pins:
        raise DefError(f"line {line}: pin {pin.name} is listed twice")
    if not pin.ports:
        raise DefError(f"line {line}: pin {pin.name} has no port")
    layout.pins[pin.name] = pin


def read_die(layout, words, line):
    found, index = points(words, 1, line)
    if index != len(words) or len(found) < 2 or len(found) == 3:
        raise DefError(f"line {line}: cannot read DIEAREA")
    xs = sorted({x for x, _ in found})
    ys = sorted({y for _, y in found})
    if len(xs) != 2 or len(ys) != 2 or (len(found) > 2 and len(found) != 4):
        raise DefError(f"line {line}: the die is not a rectangle")
    layout.die = (xs[0], ys[0], xs[1], ys[1])


def read_def(path, label):
    """DIEAREA, UNITS, COMPONENTS and PINS of one DEF file, read in one pass."""
    layout = Layout(label)
    readers = {"COMPONENTS": read_component, "PINS": read_pin}
    section = None
    expected = count = 0
    done = set()
    statement = []
    start = 0
    with open(path, errors="replace") as handle:
        for line, text in enumerate(handle, 1):
            # most components take one line of a single form, which is read without splitting it
            if section == "COMPONENTS" and not statement:
                match = COMPONENT_LINE.fullmatch(text.strip())
                if match:
                    name, master, status, x, y, orient = match.groups()
                    point = None if status is None else (int(x), int(y))
                    add_component(layout, line, name, master, status, point, orient)
                    count += 1
                    continue

            words = text.split()
            if "#" in text:
                for index, word in enumerate(words):
                    if word.startswith("#"):
                        words = words[:index]
                        break
            if not words:
                continue

            # top level and sections that are not read
            if section in OTHER_SECTIONS:
                if words[0] == "END" and words[1:] == [section]:
                    section = None
                continue
            if section is None and not statement:
                key = words[0]
                if key in OTHER_SECTIONS:
                    section = key
                    continue
                if key in readers:
                    if key in done:
                        raise DefError(f"line {line}: second {key} section")
                    if len(words) != 3 or words[2] != ";":
                        raise DefError(f"line {line}: cannot read {text.strip()!r}")
                    section, expected, count = key, number(words[1], line), 0
                    continue
                if key not in ("DIEAREA", "UNITS"):
                    continue
            if section is None:
                if not statement:
                    start = line
                statement += words
                if statement[-1] != ";":
                    continue
                if statement[0] == "DIEAREA":
                    if layout.die is not None:
                        raise DefError(f"line {start}: second DIEAREA")
                    read_die(layout, statement[:-1], start)
                elif len(statement) == 5 and statement[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.units = number(statement[3], start)
                else:
                    raise DefError(f"line {start}: cannot read {' '.join(statement)!r}")
                statement = []
                if layout.die is not None and done == set(readers):
                    break
                continue

            # statements of COMPONENTS and PINS, each ended by a lone ';'
            if not statement and words[0] == "END":
                if words[1:] != [section]:
                    raise DefError(f"line {line}: cannot read {text.strip()!r} in {section}")
                if count != expected:
                    raise DefError(f"line {line}: {section} announces {expected} entries and holds {count}")
                done.add(section)
                section = None
                if layout.die is not None and done == set(readers):
                    break
                continue
            for word in words:
                if word == ";":
                    readers[section](layout, statement, start)
                    count += 1
                    statement = []
                    continue
                if word.endswith(";"):
                    raise DefError(f"line {line}: cannot read {word!r}")
                if not statement:
                    start = line
                statement.append(word)

    if statement:
        raise DefError(f"line {start}: statement without its ';' at the end of the file")
    if section in readers:
        raise DefError(f"the {section} section has no END")
    missing = ["DIEAREA"] if layout.die is None else []
    missing += [key for key in readers if key not in done]
    if missing:
        raise DefError(f"{', '.join(missing)} missing")
    if layout.units is None:
        raise DefError("no UNITS DISTANCE MICRONS statement")
    for pin in layout.pins.values():
        for port in pin.ports:
            if port.point is None:
                raise DefError(f"line {pin.line}: pin {pin.name} is not placed")
    return layout


class Comparison:
    def __init__(self, a, b):
        self.a = a
        self.b = b
        self.differences = []
        self.counts = {"west": 0, "east": 0, "south": 0, "north": 0}

    def note(self, text):
        self.differences.append(text)

    def length(self, value):
        units = self.a.units
        return f"{value / units:.4f}".rstrip("0").rstrip(".")

    def place(self, point):
        return "none" if point is None else f"({self.length(point[0])} {self.length(point[1])})"

    def shapes(self, port):
        if len(port.shapes) > 2:
            return f"{len(port.shapes)} shapes"
        return " ".join(f"{layer} " + " ".join(self.place(point) for point in found)
                        for kind, layer, mask, rule, found in port.shapes) or "no shapes"

    def die(self):
        a, b = self.a.die, self.b.die
        if self.a.units != self.b.units:
            self.note(f"database units: {self.a.units} in A, {self.b.units} in B")
        for side, index in (("west", 0), ("south", 1), ("east", 2)):
            if a[index] != b[index]:
                self.note(f"die {side} edge: {self.length(a[index])} in A, {self.length(b[index])} in B")
        if b[3] > a[3]:
            self.note(f"die north edge: {self.length(b[3])} in B is above A's {self.length(a[3])}")

    def ports(self, layout):
        """Every port of a layout by (pin, index), with its display name."""
        found = {}
        for name, pin in layout.pins.items():
            for index, port in enumerate(pin.ports):
                label = name if len(pin.ports) == 1 else f"{name} port {index + 1}"
                found[(name, index)] = (label, pin, port)
        return found

    def pins(self):
        a_ports, b_ports = self.ports(self.a), self.ports(self.b)
        for name in sorted(set(self.a.pins) - set(self.b.pins)):
            self.note(f"pin {name} is in A only")
        for name in sorted(set(self.b.pins) - set(self.a.pins)):
            self.note(f"pin {name} is in B only")
        for name in sorted(set(self.a.pins) & set(self.b.pins)):
            a_count, b_count = len(self.a.pins[name].ports), len(self.b.pins[name].ports)
            if a_count != b_count:
                self.note(f"pin {name}: {a_count} ports in A, {b_count} in B")

        north = []
        for key, (label, pin, port) in sorted(a_ports.items()):
            edge = self.a.edge(port)
            if edge is None:
                self.note(f"pin {label}: location {self.place(port.point)} is equally near two edges of A's die")
                continue
            self.counts[edge] += 1
            if key not in b_ports:
                continue
            _, other_pin, other = b_ports[key]
            if edge == "north":
                north.append(key)
                self.north_pin(label, port, other)
            else:
                self.kept_pin(edge, label, pin, port, other_pin, other)
        self.north_order(north, a_ports, b_ports)

    def kept_pin(self, edge, label, pin, port, other_pin, other):
        prefix = f"{edge} pin {label}"
        other_edge = self.b.edge(other)
        if other_edge != edge:
            self.note(f"{prefix}: on the {edge} edge in A, {other_edge or 'at a corner'} in B")
        if port.point != other.point:
            self.note(f"{prefix}: location {self.place(port.point)} in A, {self.place(other.point)} in B")
        if port.orient != other.orient:
            self.note(f"{prefix}: orientation {port.orient} in A, {other.orient} in B")
        if port.status != other.status:
            self.note(f"{prefix}: status {port.status} in A, {other.status} in B")
        if port.layers() != other.layers():
            self.note(f"{prefix}: layer {' '.join(port.layers())} in A, {' '.join(other.layers())} in B")
        if port.geometry() != other.geometry():
            self.note(f"{prefix}: shapes {self.shapes(port)} in A, {self.shapes(other)} in B")
        # the net behind a pin is the block's own business: scan stitching and port buffers rename it
        for field in ("direction", "use", "special"):
            if getattr(pin, field) != getattr(other_pin, field):
                self.note(f"{prefix}: {field} {getattr(pin, field)} in A, {getattr(other_pin, field)} in B")

    def north_pin(self, label, port, other):
        if port.point[0] != other.point[0]:
            self.note(f"north pin {label}: x {self.length(port.point[0])} in A, {self.length(other.point[0])} in B")
        if self.b.edge(other) != "north" or not self.b.touches(other, "north"):
            self.note(f"north pin {label}: location {self.place(other.point)} is not on B's north edge "
                      f"at y {self.length(self.b.die[3])}")

    def north_order(self, north, a_ports, b_ports):
        a_order = sorted(north, key=lambda key: (a_ports[key][2].point[0], key))
        b_order = sorted(north, key=lambda key: (b_ports[key][2].point[0], key))
        b_rank = {key: index for index, key in enumerate(b_order)}
        for index, key in enumerate(a_order):
            if b_rank[key] != index:
                self.note(f"north pin {a_ports[key][0]}: number {index + 1} from the west in A, "
                          f"{b_rank[key] + 1} in B")

    def macros(self):
        for name in sorted(set(self.a.macros) | set(self.b.macros)):
            a_macro, b_macro = self.a.macros.get(name), self.b.macros.get(name)
            if a_macro is None or b_macro is None:
                a_master, b_master = self.a.masters.get(name), self.b.masters.get(name)
                if a_master is None or b_master is None:
                    self.note(f"macro {name} is in {'A' if b_master is None else 'B'} only")
                else:
                    self.note(f"macro {name}: master {a_master} in A, {b_master} in B")
                continue
            master, _, point, orient = a_macro
            other_master, _, other_point, other_orient = b_macro
            if master != other_master:
                self.note(f"macro {name}: master {master} in A, {other_master} in B")
            if point != other_point:
                self.note(f"macro {name}: location {self.place(point)} in A, {self.place(other_point)} in B")
            if orient != other_orient:
                self.note(f"macro {name}: orientation {orient} in A, {other_orient} in B")

    def run(self):
        for layout in (self.a, self.b):
            if not layout.pins:
                self.note(f"{layout.label} has no pins")
            if not layout.macros:
                self.note(f"{layout.label} has no {MACRO_PREFIX} macros")
        self.die()
        self.pins()
        self.macros()
        return not self.differences

    def summary(self, passed):
        edges = ", ".join(f"{edge} {count}" for edge, count in self.counts.items())
        heights = f"die height {self.length(self.a.die[3] - self.a.die[1])} um in A, " \
                  f"{self.length(self.b.die[3] - self.b.die[1])} um in B"
        found = len(self.differences)
        return (f"compare-revisions: pins {edges}, {len(self.a.macros)} macros compared, {heights}, "
                f"{found} difference{'' if found == 1 else 's'}: {'PASS' if passed else 'FAIL'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("a_def", type=Path, help="final DEF of revision A")
    parser.add_argument("b_def", type=Path, help="final DEF of revision B")
    parser.add_argument("--report", type=Path, help="also write the result to this file")
    arguments = parser.parse_args()

    lines = []
    layouts = []
    for label, path in (("A", arguments.a_def), ("B", arguments.b_def)):
        try:
            layouts.append(read_def(path, label))
        except (OSError, UnicodeError, DefError) as error:
            lines.append(f"{label} ({path}): {error}")
    if len(layouts) == 2:
        comparison = Comparison(*layouts)
        passed = comparison.run()
        lines += comparison.differences
        lines.append(comparison.summary(passed))
    else:
        passed = False
        lines.append("compare-revisions: a DEF file could not be read: FAIL")

    print("\n".join(lines))
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
