#!/usr/bin/env python3
# =============================================================================
# ir_map.py : IR drop maps of the top and each partition instance
# =============================================================================

# Usage: ir_map.py --data DIR --top-def FILE --tracker-lef FILE --out DIR
# DIR is the output folder of flow/check/ir_instances.sh. Its voltage files
# hold the drop at the virus power itself; the maps scale them by the factor
# that the check printed.

import argparse
import math
import os
import re
import struct
import sys
import zlib

import numpy

RAILS = ("VDD", "VSS")
PARTITION = "mset_tracker"
WIDTH = 800


def fail(message):
    sys.exit(f"ir_map: {message}")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_run(data):
    path = os.path.join(data, "log", "top.log")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    text = open(path).read()
    match = re.search(r"Static IR drop at ([0-9.]+) times the virus power, .* of ([0-9.]+) V", text)
    if not match:
        fail(f"{path} holds no result table")
    run = {"scale": float(match.group(1)), "supply": float(match.group(2)), "top": {}, "cell": {}}
    for rail, value in re.findall(r"^top level (\S+) worst ([0-9.]+) mV", text, re.M):
        run["top"][rail] = float(value)
    for line in open(os.path.join(data, "summary.txt")):
        fields = line.split()
        run["cell"][(fields[0], fields[1])] = float(fields[7])
    return run


def read_def(path):
    """Die box, partition placements and the database names of the components"""
    die = None
    units = None
    placements = {}
    names = {}
    with open(path) as stream:
        section = False
        for line in stream:
            if not section:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("COMPONENTS"):
                    section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            name = fields[1]
            if "/" in name:
                names[name.replace("/", ".")] = name
            if fields[2] == PARTITION:
                index = fields.index("(")
                x, y = float(fields[index + 1]), float(fields[index + 2])
                placements[name] = (x / units, y / units, fields[index + 4])
    if die is None or units is None or not placements:
        fail(f"{path} gives no die area, units or {PARTITION} placement")
    return [value / units for value in die], placements, names


def read_size(path):
    text = open(path).read()
    match = re.search(rf"MACRO {PARTITION}\b.*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S)
    if not match:
        fail(f"{path} gives no size of {PARTITION}")
    return float(match.group(1)), float(match.group(2))


def read_voltages(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    names, points, volts = [], [], []
    with open(path) as stream:
        next(stream)
        for line in stream:
            name, _, _, x, y, voltage = line.rstrip("\n").rsplit(",", 5)
            names.append(name)
            points.append((float(x), float(y)))
            volts.append(float(voltage))
    return names, numpy.array(points), numpy.array(volts)


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    table = numpy.loadtxt(path, ndmin=2)
    if table.shape[1] != columns:
        fail(f"{path} has {table.shape[1]} columns, {columns} expected")
    return table


# Partition coordinates to the die, as ir_instances.tcl maps them
def to_die(placement, size, local):
    x0, y0, orient = placement
    width, height = size
    sign_x, sign_y = {"N": (1, 1), "FS": (1, -1), "FN": (-1, 1), "S": (-1, -1)}[orient]
    x = x0 + local[:, 0] if sign_x > 0 else x0 + width - local[:, 0]
    y = y0 + local[:, 1] if sign_y > 0 else y0 + height - local[:, 1]
    return numpy.column_stack((x, y))


# -----------------------------------------------------------------------------
# Drop of every cell
# -----------------------------------------------------------------------------

def top_cells(data, rail, run, names):
    """The top's own cells, and the drop at each via that feeds a partition"""
    cells, points, volts = read_voltages(os.path.join(data, "top", f"voltage_{rail}.csv"))
    drops = volts if rail == "VSS" else run["supply"] - volts
    vias = {}
    keep = numpy.ones(len(cells), bool)
    for index, name in enumerate(cells):
        match = re.fullmatch(rf"ir_load_(.+)_{rail}_(\d+)", name)
        if match:
            vias.setdefault(match.group(1), {})[int(match.group(2))] = drops[index]
            keep[index] = False
    worst_all = drops.max() * run["scale"] * 1e3
    if rail in run["top"] and abs(worst_all - run["top"][rail]) > 0.006:
        fail(f"top {rail} worst {worst_all:.3f} mV, the check printed {run['top'][rail]:.2f} mV")
    labels = [names.get(name, name) for name, kept in zip(cells, keep) if kept]
    return labels, points[keep], drops[keep] * run["scale"], vias


def instance_cells(data, name, rail, run, placement, size, vias):
    cells, local, volts = read_voltages(os.path.join(data, name, f"voltage_{rail}.csv"))
    table = read_table(os.path.join(data, name, f"map_{rail}.txt"), 4)
    if len(table) != len(cells) or numpy.abs(table[:, :2] - local).max() > 1e-3:
        fail(f"{name} {rail}: the map and the voltage file list different cells")

    # The placement must put every via where the top has it
    geometry = read_table(os.path.join(data, "geometry", f"{name}_{rail}.vias"), 5)
    error = numpy.abs(to_die(placement, size, geometry[:, 3:5]) - geometry[:, 1:3]).max()
    if error > 0.01:
        fail(f"{name} {rail}: the DEF placement misses the vias by {error:.3f} um")

    feeds = vias.get(name)
    if not feeds:
        fail(f"no via drop of {name} {rail} in the top's voltage file")
    ids = table[:, 3].astype(int)
    missing = set(ids) - set(feeds)
    if missing:
        fail(f"{name} {rail}: {len(missing)} vias without a drop")
    via_drop = numpy.array([feeds[index] for index in ids])
    values = (table[:, 2] + via_drop) * run["scale"]

    worst = values.max() * 1e3
    listed = run["cell"].get((name, rail))
    if listed is None or abs(worst - listed) > 0.006:
        fail(f"{name} {rail} worst {worst:.3f} mV, the check's table gives {listed}")
    labels = [f"{name}/{cell}" for cell in cells]
    return labels, to_die(placement, size, local), values


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

# 5 x 7 glyphs, rows from the top
GLYPHS = {
    "0": (" ### ", "#   #", "#  ##", "# # #", "##  #", "#   #", " ### "),
    "1": ("  #  ", " ##  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "),
    "2": (" ### ", "#   #", "    #", "   # ", "  #  ", " #   ", "#####"),
    "3": ("#####", "   # ", "  #  ", "   # ", "    #", "#   #", " ### "),
    "4": ("   # ", "  ## ", " # # ", "#  # ", "#####", "   # ", "   # "),
    "5": ("#####", "#    ", "#### ", "    #", "    #", "#   #", " ### "),
    "6": ("  ## ", " #   ", "#    ", "#### ", "#   #", "#   #", " ### "),
    "7": ("#####", "    #", "   # ", "  #  ", " #   ", " #   ", " #   "),
    "8": (" ### ", "#   #", "#   #", " ### ", "#   #", "#   #", " ### "),
    "9": (" ### ", "#   #", "#   #", " ####", "    #", "   # ", " ##  "),
    ".": ("     ", "     ", "     ", "     ", "     ", " ##  ", " ##  "),
    ",": ("     ", "     ", "     ", "     ", " ##  ", "  #  ", " #   "),
    "%": ("##   ", "##  #", "   # ", "  #  ", " #   ", "#  ##", "   ##"),
    "(": ("   # ", "  #  ", " #   ", " #   ", " #   ", "  #  ", "   # "),
    ")": (" #   ", "  #  ", "   # ", "   # ", "   # ", "  #  ", " #   "),
    "_": ("     ", "     ", "     ", "     ", "     ", "     ", "#####"),
    "-": ("     ", "     ", "     ", "#####", "     ", "     ", "     "),
    "=": ("     ", "     ", "#####", "     ", "#####", "     ", "     "),
    "/": ("     ", "    #", "   # ", "  #  ", " #   ", "#    ", "     "),
    " ": ("     ",) * 7,
    "D": ("#### ", "#   #", "#   #", "#   #", "#   #", "#   #", "#### "),
    "I": (" ### ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "),
    "R": ("#### ", "#   #", "#   #", "#### ", "# #  ", "#  # ", "#   #"),
    "S": (" ####", "#    ", "#    ", " ### ", "    #", "    #", "#### "),
    "V": ("#   #", "#   #", "#   #", "#   #", "#   #", " # # ", "  #  "),
    "a": ("     ", "     ", " ### ", "    #", " ####", "#   #", " ####"),
    "b": ("#    ", "#    ", "# ## ", "##  #", "#   #", "#   #", "#### "),
    "c": ("     ", "     ", " ### ", "#    ", "#    ", "#   #", " ### "),
    "d": ("    #", "    #", " ## #", "#  ##", "#   #", "#   #", " ####"),
    "e": ("     ", "     ", " ### ", "#   #", "#####", "#    ", " ### "),
    "f": ("  ## ", " #  #", " #   ", "###  ", " #   ", " #   ", " #   "),
    "g": ("     ", " ####", "#   #", "#   #", " ####", "    #", " ### "),
    "h": ("#    ", "#    ", "# ## ", "##  #", "#   #", "#   #", "#   #"),
    "i": ("  #  ", "     ", " ##  ", "  #  ", "  #  ", "  #  ", " ### "),
    "j": ("   # ", "     ", "  ## ", "   # ", "   # ", "#  # ", " ##  "),
    "k": ("#    ", "#    ", "#  # ", "# #  ", "##   ", "# #  ", "#  # "),
    "l": (" ##  ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "),
    "m": ("     ", "     ", "## # ", "# # #", "# # #", "#   #", "#   #"),
    "n": ("     ", "     ", "# ## ", "##  #", "#   #", "#   #", "#   #"),
    "o": ("     ", "     ", " ### ", "#   #", "#   #", "#   #", " ### "),
    "p": ("     ", "     ", "#### ", "#   #", "#### ", "#    ", "#    "),
    "q": ("     ", "     ", " ####", "#   #", " ####", "    #", "    #"),
    "r": ("     ", "     ", "# ## ", "##  #", "#    ", "#    ", "#    "),
    "s": ("     ", "     ", " ### ", "#    ", " ### ", "    #", "#### "),
    "t": (" #   ", " #   ", "###  ", " #   ", " #   ", " #  #", "  ## "),
    "u": ("     ", "     ", "#   #", "#   #", "#   #", "#  ##", " ## #"),
    "v": ("     ", "     ", "#   #", "#   #", "#   #", " # # ", "  #  "),
    "w": ("     ", "     ", "#   #", "#   #", "# # #", "# # #", " # # "),
    "x": ("     ", "     ", "#   #", " # # ", "  #  ", " # # ", "#   #"),
    "y": ("     ", "     ", "#   #", "#   #", " ####", "    #", " ### "),
    "z": ("     ", "     ", "#####", "   # ", "  #  ", " #   ", "#####"),
}

# Blue through green and yellow to red, as the check's own maps
STOPS = numpy.array([(0, 0, 160), (0, 160, 255), (0, 200, 80), (240, 220, 0), (230, 0, 0)], float)
EMPTY = (225, 225, 225)
INK = (20, 20, 20)


def colours(values, top):
    position = numpy.clip(values / top, 0.0, 1.0) * (len(STOPS) - 1)
    index = numpy.minimum(position.astype(int), len(STOPS) - 2)
    fraction = (position - index)[..., None]
    return (STOPS[index] * (1 - fraction) + STOPS[index + 1] * fraction).round().astype(numpy.uint8)


def text(image, x, y, string, scale=2, colour=INK):
    for character in string:
        glyph = GLYPHS.get(character)
        if glyph is None:
            fail(f"no glyph for {character!r}")
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "#":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = colour
        x += 6 * scale
    return x


def text_width(string, scale=2):
    return len(string) * 6 * scale


def rectangle(image, x0, y0, x1, y1, colour):
    image[y0, x0:x1 + 1] = colour
    image[y1, x0:x1 + 1] = colour
    image[y0:y1 + 1, x0] = colour
    image[y0:y1 + 1, x1] = colour


def ring(image, cx, cy, radius, thickness, colour):
    rows, columns = numpy.ogrid[:image.shape[0], :image.shape[1]]
    distance = numpy.hypot(columns - cx, rows - cy)
    image[(distance >= radius - thickness / 2) & (distance <= radius + thickness / 2)] = colour


def nice_step(top):
    for step in (0.5, 1, 2, 4, 5, 10, 20, 50):
        if top / step <= 6:
            return step
    return 100


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def draw(path, title, box, points, values, top, worst, outlines, supply):
    """points in die um; each pixel shows the largest drop inside it"""
    x0, y0, x1, y1 = box
    left, header, bar, bottom = 12, 58, 120, 12
    map_width = WIDTH - left - bar
    map_height = int(round(map_width * (y1 - y0) / (x1 - x0)))
    image = numpy.full((header + map_height + bottom, WIDTH, 3), 255, numpy.uint8)

    per_um = map_width / (x1 - x0)
    columns = numpy.clip(((points[:, 0] - x0) * per_um).astype(int), 0, map_width - 1)
    rows = numpy.clip(map_height - 1 - ((points[:, 1] - y0) * per_um).astype(int), 0, map_height - 1)
    grid = numpy.full((map_height, map_width), -1.0)
    numpy.maximum.at(grid, (rows, columns), values * 1e3)

    # Each rail has a terminal row every other cell row, 7.56 um apart, so
    # pixel rows between them are filled from the nearest row above or below.
    filled = grid.copy()
    for shift in (1, 2, 3):
        for direction in (1, -1):
            neighbour = numpy.full_like(grid, -1.0)
            if direction > 0:
                neighbour[shift:] = grid[:-shift]
            else:
                neighbour[:-shift] = grid[shift:]
            empty = (filled < 0) & (neighbour >= 0)
            filled[empty] = neighbour[empty]
    grid = filled
    area = numpy.where((grid >= 0)[..., None], colours(grid, top), numpy.array(EMPTY, numpy.uint8))
    image[header:header + map_height, left:left + map_width] = area
    rectangle(image, left - 1, header - 1, left + map_width, header + map_height, INK)
    for ox0, oy0, ox1, oy1 in outlines:
        rectangle(image, left + int((ox0 - x0) * per_um), header + map_height - 1 - int((oy1 - y0) * per_um),
                  min(left + map_width - 1, left + int((ox1 - x0) * per_um)),
                  min(header + map_height - 1, header + map_height - 1 - int((oy0 - y0) * per_um)), (70, 70, 70))

    # Worst point
    name, wx, wy, drop = worst
    cx = left + int((wx - x0) * per_um)
    cy = header + map_height - 1 - int((wy - y0) * per_um)
    ring(image, cx, cy, 9, 3, INK)
    ring(image, cx, cy, 6, 1.5, (255, 255, 255))

    text(image, left, 8, title)
    text(image, left, 32, f"worst {drop:.2f} mV = {100 * drop / 1e3 / supply:.2f} % at ({wx:.1f}, {wy:.1f}) um")

    # Colour scale in mV
    bar_x = left + map_width + 22
    levels = numpy.linspace(top, 0, map_height)[:, None]
    image[header:header + map_height, bar_x:bar_x + 18] = colours(numpy.repeat(levels, 18, 1), top)
    rectangle(image, bar_x - 1, header - 1, bar_x + 18, header + map_height, INK)
    step = nice_step(top)
    value = 0.0
    while value <= top + 1e-9:
        y = header + map_height - 1 - int(round(value / top * (map_height - 1)))
        image[y, bar_x + 19:bar_x + 24] = INK
        label = f"{value:g}"
        text(image, bar_x + 28, max(header, min(y - 7, header + map_height - 14)), label)
        value += step
    text(image, bar_x, header - 20, "mV")
    write_png(path, image)


def table(path, title, rows, supply):
    with open(path, "w") as stream:
        stream.write("<!-- Generated by flow/handoff/ir_map.py from the output of "
                     "flow/check/ir_instances.sh; do not edit. -->\n\n")
        stream.write(f"{title}. Locations are in die coordinates.\n\n")
        stream.write(f"| scope | worst cell | x (um) | y (um) | drop (mV) | of {supply:.1f} V (%) |\n")
        stream.write("|---|---|---:|---:|---:|---:|\n")
        for scope, (name, x, y, drop) in rows:
            cell = name.replace("|", "\\|")
            stream.write(f"| {scope} | `{cell}` | {x:.2f} | {y:.2f} | {drop:.2f} | "
                         f"{100 * drop / 1e3 / supply:.3f} |\n")


def worst_of(labels, points, values):
    index = int(numpy.argmax(values))
    return labels[index], points[index, 0], points[index, 1], values[index] * 1e3


# -----------------------------------------------------------------------------
# Maps
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tracker-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=1.25, help="power scale that the check must have used")
    arguments = parser.parse_args()

    run = read_run(arguments.data)
    if abs(run["scale"] - arguments.scale) > 1e-9:
        fail(f"the check ran at {run['scale']} times the virus power, {arguments.scale} asked")
    supply = run["supply"]
    die, placements, names = read_def(arguments.top_def)
    size = read_size(arguments.tracker_lef)
    outlines = {name: (x, y, x + size[0], y + size[1]) for name, (x, y, _) in placements.items()}
    os.makedirs(arguments.out, exist_ok=True)
    power = f"at {run['scale']:g} x virus power"
    times = f"at {run['scale']:g} times the virus power"

    for rail in RAILS:
        labels, points, values, vias = top_cells(arguments.data, rail, run, names)
        scopes = {"top cells": (labels, points, values)}
        for name in sorted(placements):
            scopes[name] = instance_cells(arguments.data, name, rail, run, placements[name], size, vias)

        # One scale for every map of the rail, so that the maps compare
        highest = max(scope[2].max() for scope in scopes.values()) * 1e3
        top = 2.0 * math.ceil(highest / 2.0)

        every = (sum((scope[0] for scope in scopes.values()), []),
                 numpy.concatenate([scope[1] for scope in scopes.values()]),
                 numpy.concatenate([scope[2] for scope in scopes.values()]))
        worst = worst_of(*every)
        stem = os.path.join(arguments.out, f"ir_top_{rail}")
        draw(stem + ".png", f"mset_top {rail} {power}", die, every[1], every[2], top, worst,
             outlines.values(), supply)
        rows = [("die", worst)] + [(scope, worst_of(*data)) for scope, data in scopes.items()]
        table(stem + ".md", f"Worst static drop on {rail} of mset_top with every partition instance in its "
              f"placement, {times}, typical corner", rows, supply)
        print(f"ir_map: {stem}.png worst {worst[3]:.2f} mV at {worst[0]}")

        for name in sorted(placements):
            worst = worst_of(*scopes[name])
            stem = os.path.join(arguments.out, f"ir_{name}_{rail}")
            draw(stem + ".png", f"{name} {rail} {power}", outlines[name], scopes[name][1], scopes[name][2],
                 top, worst, [], supply)
            table(stem + ".md", f"Worst static drop on {rail} of {name} in its placement, its own drop plus "
                  f"the top's at its vias, {times}, typical corner", [(name, worst)], supply)
            print(f"ir_map: {stem}.png worst {worst[3]:.2f} mV at {worst[0]}")


if __name__ == "__main__":
    main()
