#!/usr/bin/env python3
#------------------------------------------------------------------------------
# compare_pins.py  B0 pins against A0's, from both DEFs
#------------------------------------------------------------------------------

import argparse
import re
import sys
from fractions import Fraction

TOKEN = re.compile(r"\(|\)|[^\s()]+")

# DEF orientation as a map of a point relative to the placement point
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

# Pin keywords whose values are skipped, with the number of values each takes
SKIPPED = {"NET": 1, "DIRECTION": 1, "NETEXPR": 1, "SUPPLYSENSITIVITY": 1, "GROUNDSENSITIVITY": 1}


class Unreadable(Exception):
    pass


#------------------------------------------------------------------------------
# DEF reading
#------------------------------------------------------------------------------

class Layout:
    """Die and signal pins of one DEF, in microns."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.pins = {}
        self.supplies = 0
        self.read()

    def read(self):
        pins_text = []
        in_pins = False
        ended = False
        try:
            with open(self.path) as handle:
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    if in_pins:
                        if words[:2] == ["END", "PINS"]:
                            ended = True
                            break
                        pins_text.append(line)
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = self.read_die(TOKEN.findall(line))
                    elif words[0] == "PINS":
                        in_pins = True
        except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
            raise Unreadable(f"{self.path}: {error}")
        if self.units is None or self.die is None:
            raise Unreadable(f"{self.path}: no UNITS or DIEAREA before the pins")
        if not ended:
            raise Unreadable(f"{self.path}: no complete PINS section")
        for statement in " ".join(pins_text).split(";"):
            tokens = TOKEN.findall(statement)
            if tokens:
                self.read_pin(tokens)

    def number(self, text):
        try:
            return Fraction(int(text), self.units)
        except ValueError:
            raise Unreadable(f"{self.path}: '{text}' is not a coordinate")

    def read_die(self, tokens):
        values = [token for token in tokens if token not in ("DIEAREA", "(", ")", ";")]
        if len(values) != 4:
            raise Unreadable(f"{self.path}: the die is not a rectangle")
        x0, y0, x1, y1 = (self.number(value) for value in values)
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    def read_pin(self, tokens):
        if tokens[0] != "-" or len(tokens) < 2:
            raise Unreadable(f"{self.path}: cannot read pin statement '{' '.join(tokens[:6])}'")
        name = tokens[1]
        use = "SIGNAL"
        ports = []
        shapes = []
        index = 2

        def take(count):
            nonlocal index
            values = tokens[index:index + count]
            if len(values) != count:
                raise Unreadable(f"{self.path}: pin {name} ends early")
            index += count
            return values

        def point():
            opening, x, y, closing = take(4)
            if opening != "(" or closing != ")":
                raise Unreadable(f"{self.path}: pin {name} has a malformed point")
            return self.number(x), self.number(y)

        while index < len(tokens):
            plus, keyword = take(2)
            if plus != "+":
                raise Unreadable(f"{self.path}: pin {name}: '{plus} {keyword}' is not read")
            if keyword in SKIPPED:
                take(SKIPPED[keyword])
            elif keyword == "SPECIAL":
                pass
            elif keyword == "USE":
                use = take(1)[0]
            elif keyword == "PORT":
                if shapes:
                    raise Unreadable(f"{self.path}: pin {name} has a port without a placement")
            elif keyword == "LAYER":
                layer = take(1)[0]
                while index < len(tokens) and tokens[index] != "(":
                    take(2)
                shapes.append((layer, point(), point()))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                origin = point()
                orientation = take(1)[0]
                if orientation not in ORIENTATIONS:
                    raise Unreadable(f"{self.path}: pin {name} has orientation {orientation}")
                for layer, low, high in shapes:
                    corners = [ORIENTATIONS[orientation](*corner) for corner in (low, high)]
                    xs = [origin[0] + corner[0] for corner in corners]
                    ys = [origin[1] + corner[1] for corner in corners]
                    ports.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                shapes = []
            else:
                raise Unreadable(f"{self.path}: pin {name}: keyword {keyword} is not read")

        if use in ("POWER", "GROUND"):
            self.supplies += 1
            return
        if name in self.pins:
            raise Unreadable(f"{self.path}: pin {name} is listed twice")
        self.pins[name] = {"ports": sorted(ports), "unplaced": bool(shapes) or not ports}

    def edge(self, box):
        x0, y0, x1, y1 = self.die
        if box[0] == x0:
            return "west"
        if box[2] == x1:
            return "east"
        if box[1] == y0:
            return "south"
        if box[3] == y1:
            return "north"
        return None


#------------------------------------------------------------------------------
# Comparison
#------------------------------------------------------------------------------

def microns(value):
    return f"{float(value):.3f}"


def describe(port):
    layer, (x0, y0, x1, y1) = port
    return (f"{layer} at ({microns((x0 + x1) / 2)}, {microns((y0 + y1) / 2)}) "
            f"size {microns(x1 - x0)} x {microns(y1 - y0)}")


def compare(a0, b0):
    failures = []
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    north = {"A0": [], "B0": []}

    for name in sorted(set(a0.pins) - set(b0.pins)):
        failures.append(f"{name} is missing in B0")
    for name in sorted(set(b0.pins) - set(a0.pins)):
        failures.append(f"{name} is not an A0 pin")

    for name in sorted(set(a0.pins) & set(b0.pins)):
        old = a0.pins[name]
        new = b0.pins[name]
        if old["unplaced"] or new["unplaced"]:
            failures.append(f"{name} is not placed in {'A0' if old['unplaced'] else 'B0'}")
            continue
        old_edges = {a0.edge(box) for layer, box in old["ports"]}
        new_edges = {b0.edge(box) for layer, box in new["ports"]}
        if len(old_edges) != 1 or None in old_edges:
            failures.append(f"{name} is not on one die edge in A0")
            continue
        edge = old_edges.pop()
        if None in new_edges:
            failures.append(f"{name} is off the die edge in B0, on the {edge} edge in A0")
            continue
        if new_edges != {edge}:
            failures.append(f"{name} is on the {' and '.join(sorted(new_edges))} edge in B0, {edge} in A0")
            continue
        counts[edge] += 1

        if edge != "north":
            if old["ports"] != new["ports"]:
                failures.append(f"{name} ({edge}) moved or changed: A0 {'; '.join(map(describe, old['ports']))}, "
                                f"B0 {'; '.join(map(describe, new['ports']))}")
            continue

        # North pins keep layer, size and x, and stand on B0's own north edge.
        shift = a0.die[3] - b0.die[3]
        moved = [(layer, (x0, y0 - shift, x1, y1 - shift)) for layer, (x0, y0, x1, y1) in old["ports"]]
        if moved != new["ports"]:
            failures.append(f"{name} (north) changed beyond the edge shift of {microns(shift)} um: "
                            f"A0 {'; '.join(map(describe, old['ports']))}, B0 {'; '.join(map(describe, new['ports']))}")
        north["A0"].append((old["ports"][0][1][0], name))
        north["B0"].append((new["ports"][0][1][0], name))

    old_order = [name for x, name in sorted(north["A0"])]
    new_order = [name for x, name in sorted(north["B0"])]
    for position, (old_name, new_name) in enumerate(zip(old_order, new_order)):
        if old_name != new_name:
            failures.append(f"north pin order differs from position {position}: A0 {old_name}, B0 {new_name}")
            break
    return failures, counts


def main():
    parser = argparse.ArgumentParser(description="Compare B0's pins with A0's.")
    parser.add_argument("a0_def", help="A0 final layout (DEF)")
    parser.add_argument("b0_def", help="B0 layout (DEF)")
    arguments = parser.parse_args()

    try:
        a0 = Layout(arguments.a0_def)
        b0 = Layout(arguments.b0_def)
    except Unreadable as error:
        print(f"FAIL cannot read {error}")
        print("compare_pins: not compared")
        return 2
    if not a0.pins or not b0.pins:
        print(f"FAIL no signal pins in {'A0' if not a0.pins else 'B0'}")
        print("compare_pins: not compared")
        return 2

    for label, layout in (("A0", a0), ("B0", b0)):
        x0, y0, x1, y1 = layout.die
        print(f"{label}  die {microns(x1 - x0)} x {microns(y1 - y0)} um, {len(layout.pins)} signal pins, "
              f"{layout.path}")

    failures, counts = compare(a0, b0)
    for line in failures[:200]:
        print(f"FAIL {line}")
    if len(failures) > 200:
        print(f"FAIL and {len(failures) - 200} more")
    summary = ", ".join(f"{counts[edge]} {edge}" for edge in ("west", "east", "south", "north"))
    if failures:
        print(f"compare_pins: {len(failures)} failures ({summary} pins on their A0 edge)")
        return 1
    print(f"compare_pins: pass, {summary} pins; west, east and south unchanged, north at A0's x and order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
