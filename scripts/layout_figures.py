#!/usr/bin/env python3
"""Figures of the integration notes that come from the final layout.

Reads the final DEF and the hand-off abstract (LEF) and prints, one line
each: the die and core outline, the range of each
port's pins on its edge, the signal wire length of each layer, the M8 and
M9 supply straps and the obstructions of the abstract. It stops with an
error on a section that is missing or a routing statement that it cannot
read, so that no figure is silently left out.

    layout_figures.py FINAL.def ABSTRACT.lef > figures.txt
"""

import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"layout_figures: {message}")


def section(text, name):
    """The body of a DEF section, from its header to its END line."""
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def um(value, units):
    return int(value) / units


def outline(text, units):
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    if not die:
        fail("no DIEAREA")
    x0, y0, x1, y1 = (um(v, units) for v in die.groups())
    print(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, {(x1 - x0) * (y1 - y0):.1f} um2")
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    if not rows:
        fail("no ROW lines")
    row_height = None
    sites = {}
    for x, y, count, step in rows:
        sites[int(y)] = (int(x), int(x) + int(count) * int(step))
    ys = sorted(sites)
    row_height = ys[1] - ys[0] if len(ys) > 1 else 0
    left = min(v[0] for v in sites.values())
    right = max(v[1] for v in sites.values())
    bottom = ys[0]
    top = ys[-1] + row_height
    print(f"core {um(right - left, units):.2f} x {um(top - bottom, units):.2f} um, "
          f"from ({um(left, units):.2f}, {um(bottom, units):.2f}), {len(ys)} rows")


def pins(text, units):
    body = section(text, "PINS")
    die = re.search(r"^DIEAREA \( \d+ \d+ \) \( (\d+) (\d+) \) ;", text, re.M)
    width, height = int(die.group(1)), int(die.group(2))
    ports = defaultdict(list)
    for entry in body.split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"- (\S+) \+ NET", entry)
        if not name:
            fail(f"unread pin entry: {entry[:80]}")
        port = name.group(1)
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        if not (layer and place and direction):
            fail(f"pin {port} has no layer, place or direction")
        if place.group(3) != "N":
            fail(f"pin {port} is placed {place.group(3)}, which is not read")
        x, y = int(place.group(1)), int(place.group(2))
        x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
        if x + x0 == 0:
            edge, along = "west", y
        elif x + x1 == width:
            edge, along = "east", y
        elif y + y0 == 0:
            edge, along = "south", x
        elif y + y1 == height:
            edge, along = "north", x
        else:
            fail(f"pin {port} is not on an edge")
        bus = re.sub(r"\[\d+\]$", "", port)
        ports[bus].append((edge, layer.group(1), direction.group(1).lower(), along))
    for bus, members in sorted(ports.items(), key=lambda item: (item[1][0][0], min(m[3] for m in item[1]))):
        edges = sorted({(m[0], m[1], m[2]) for m in members})
        if len(edges) != 1:
            fail(f"port {bus} spans {edges}")
        edge, layer, direction = edges[0]
        low = min(m[3] for m in members)
        high = max(m[3] for m in members)
        where = f"{um(low, units):.3f}" if low == high else f"{um(low, units):.3f} to {um(high, units):.3f}"
        print(f"pin {edge} {layer} {bus} {direction} {len(members)} at {where}")


def wires(text, units):
    body = section(text, "NETS")
    length = defaultdict(int)
    statements = 0
    for line in body.splitlines():
        line = line.strip()
        if line.startswith("+ ROUTED "):
            line = line[len("+ ROUTED "):]
        elif line.startswith("NEW "):
            line = line[len("NEW "):]
        else:
            continue
        tokens = line.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens.pop(0)
        if tokens and tokens[0] == "TAPER":
            tokens.pop(0)
        elif tokens and tokens[0] in ("TAPERRULE", "STYLE"):
            del tokens[:2]
        points = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    fail(f"unread point in: {line}")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif tokens[index] == ";" and index == len(tokens) - 1:
                index += 1
            elif tokens[index] == "RECT":
                index += 7
            elif re.match(r"^[A-Za-z]", tokens[index]) and index >= len(tokens) - 2:
                index += 1
            else:
                fail(f"unread routing statement: {line}")
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            length[layer] += abs(x1 - x0) + abs(y1 - y0)
        statements += 1
    if not statements:
        fail("no routed signal wire")
    for layer in sorted(length, key=lambda name: int(name[1:])):
        print(f"wire {layer} {um(length[layer], units):,.0f} um")
    print(f"wire total {um(sum(length.values()), units):,.0f} um")


def straps(text, units):
    body = section(text, "SPECIALNETS")
    found = defaultdict(list)
    net = None
    for line in body.splitlines():
        start = re.match(r"^\s*- (\S+)", line)
        if start:
            net = start.group(1)
        shape = re.search(r"(?:ROUTED|NEW) (M[89]) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
        if shape:
            layer, width, x0, y0, x1, y1 = shape.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            found[(layer, net)].append((int(width), int(x0), int(y0), int(x1), int(y1)))
    if not found:
        fail("no M8 or M9 straps")
    for (layer, net), shapes in sorted(found.items(), reverse=True):
        widths = sorted({s[0] for s in shapes})
        upright = shapes[0][1] == shapes[0][3]
        centres = sorted({s[1] if upright else s[2] for s in shapes})
        low = min(min(s[2], s[4]) if upright else min(s[1], s[3]) for s in shapes)
        high = max(max(s[2], s[4]) if upright else max(s[1], s[3]) for s in shapes)
        axis, other = ("x", "y") if upright else ("y", "x")
        steps = sorted({b - a for a, b in zip(centres, centres[1:])})
        print(f"strap {layer} {net} {len(centres)} of width {', '.join(f'{um(w, units):.3f}' for w in widths)} um, "
              f"{axis} = {um(centres[0], units):.2f} to {um(centres[-1], units):.2f} "
              f"step {', '.join(f'{um(s, units):.2f}' for s in steps)}, "
              f"{other} = {um(low, units):.3f} to {um(high, units):.3f}")


def obstructions(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*OBS\n(.*?)^\s*END\n", text, re.S | re.M)
    if not match:
        fail(f"no OBS in {path}")
    layer = None
    extent = {}
    for line in match.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            x0, y0, x1, y1 = (float(v) for v in words[1:5])
            old = extent.get(layer, (x0, y0, x1, y1))
            extent[layer] = (min(old[0], x0), min(old[1], y0), max(old[2], x1), max(old[3], y1))
        else:
            fail(f"unread line in OBS: {line.strip()}")
    if not extent:
        fail("OBS holds no rectangle")
    for name, (x0, y0, x1, y1) in extent.items():
        print(f"obstruction {name} x = {x0:g} to {x1:g}, y = {y0:g} to {y1:g} um")


def main():
    if len(sys.argv) != 3:
        fail("usage: layout_figures.py FINAL.def ABSTRACT.lef")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail("no UNITS in the DEF")
    units = int(units.group(1))
    outline(text, units)
    pins(text, units)
    wires(text, units)
    straps(text, units)
    obstructions(sys.argv[2])


if __name__ == "__main__":
    main()
