#!/usr/bin/env python3
# ============================================================================
# portfix_picture.py  Mark the port fix on a layout picture
# ============================================================================

import argparse
import re

from spare_picture import fail, read_die, read_png, write_png

# Look of the marks
WIRE_COLOUR = (255, 230, 0)
WIRE_WIDTH = 2
SPARE_COLOUR = (255, 0, 255)
SPARE_WIDTH = 2
SPARE_GROW_PX = 4

# Cell sizes are not read, so a spare is drawn one row high and as wide as
# the AND2 gate.
CELL_WIDTH_UM = 0.432
ROW_HEIGHT_UM = 0.27

WIRING = {"ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_names(path):
    try:
        with open(path) as handle:
            names = [line.split()[0] for line in handle if line.split() and not line.startswith("#")]
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))
    if not names:
        fail("%s names no net" % path)
    return names


def read_used(path):
    used = []
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0] == "port":
                    used.extend(fields[2:])
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))
    if not used:
        fail("%s names no used spare" % path)
    return used


# Wiring of the named nets as lists of points in DEF units, one list for
# each run of wire, and the places of the named components.
def read_layout(path, nets, components):
    wires = {name: [] for name in nets}
    places = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "COMPONENTS"
                continue
            if text.startswith("NETS "):
                section = "NETS"
                continue
            if text.startswith("END "):
                section = None
                statement = []
                continue
            if section is None:
                continue
            if not statement and not text.startswith("- "):
                continue
            if not statement:
                name = text.split()[1]
                wanted = nets if section == "NETS" else components
                if name not in wanted:
                    if not text.endswith(";"):
                        statement = [None]
                    continue
            if statement == [None]:
                if text.endswith(";"):
                    statement = []
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            name = body.split()[1]
            if section == "COMPONENTS":
                place = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
                if place:
                    places[name] = (int(place.group(1)), int(place.group(2)))
            else:
                wires[name] = wire_runs(body)
    missing = [name for name in nets if not wires[name]]
    if missing:
        fail("%s: no wiring for %s" % (path, " ".join(missing[:5])))
    unplaced = [name for name in components if name not in places]
    if unplaced:
        fail("%s: no place for %s" % (path, " ".join(unplaced)))
    return wires, places


def wire_runs(body):
    runs = []
    tokens = re.findall(r"\(\s*[^()]*\)|\S+", body)
    current = None
    previous = None
    skip_rect = False
    for token in tokens:
        if token in WIRING:
            current = []
            runs.append(current)
            previous = None
        elif token == "RECT" or token == "VIRTUAL":
            skip_rect = True
        elif token.startswith("("):
            if skip_rect:
                skip_rect = False
                continue
            match = POINT.fullmatch(token)
            if current is None or not match:
                continue
            x = previous[0] if match.group(1) == "*" else int(match.group(1))
            y = previous[1] if match.group(2) == "*" else int(match.group(2))
            current.append((x, y))
            previous = (x, y)
    return [run for run in runs if run]


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
def paint(rows, width, height, channels, colour, left, upper, right, lower):
    value = bytes(colour) + (b"\xff" if channels == 4 else b"")
    for y in range(max(min(upper, lower), 0), min(max(upper, lower), height - 1) + 1):
        row = rows[y]
        for x in range(max(min(left, right), 0), min(max(left, right), width - 1) + 1):
            row[x * channels:(x + 1) * channels] = value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--png", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--microns-per-pixel", type=float, required=True)
    options = parser.parse_args()

    units, (die_x0, die_y0, die_x1, die_y1) = read_die(options.def_file)
    nets = read_names(options.nets)
    used = read_used(options.used)
    wires, places = read_layout(options.def_file, set(nets), set(used))
    width, height, colour, channels, rows, extra = read_png(options.png)

    # Die to pixels, centred as in the spare pictures
    scale = 1.0 / (options.microns_per_pixel * units)
    spare_x = width - (die_x1 - die_x0) * scale
    spare_y = height - (die_y1 - die_y0) * scale
    limit = 0.2 * max(die_x1 - die_x0, die_y1 - die_y0) * scale
    if not (0 <= spare_x <= limit and 0 <= spare_y <= limit):
        fail("%s (%dx%d pixels) does not hold the die of %s at %g um a pixel"
             % (options.png, width, height, options.def_file, options.microns_per_pixel))

    def column(x):
        return int(round(width / 2.0 + (x - (die_x0 + die_x1) / 2.0) * scale))

    def row(y):
        return int(round(height / 2.0 - (y - (die_y0 + die_y1) / 2.0) * scale))

    # ECO wiring: each segment is horizontal or vertical
    segments = 0
    for name in nets:
        for run in wires[name]:
            for (x0, y0), (x1, y1) in zip(run, run[1:] or run):
                left, right = sorted((column(x0), column(x1)))
                top, bottom = sorted((row(y0), row(y1)))
                paint(rows, width, height, channels, WIRE_COLOUR,
                      left, top, right + WIRE_WIDTH - 1, bottom + WIRE_WIDTH - 1)
                segments += 1

    # Used spares
    for name in used:
        x, y = places[name]
        left = column(x) - SPARE_GROW_PX
        right = column(x + CELL_WIDTH_UM * units) + SPARE_GROW_PX
        top = row(y + ROW_HEIGHT_UM * units) - SPARE_GROW_PX
        bottom = row(y) + SPARE_GROW_PX
        for edge in ((left, top, right, top + SPARE_WIDTH - 1),
                     (left, bottom - SPARE_WIDTH + 1, right, bottom),
                     (left, top, left + SPARE_WIDTH - 1, bottom),
                     (right - SPARE_WIDTH + 1, top, right, bottom)):
            paint(rows, width, height, channels, SPARE_COLOUR, *edge)

    write_png(options.png, width, height, colour, rows, extra)
    print("portfix_picture: %d nets in %d segments and %d used spares marked on %s"
          % (len(nets), segments, len(used), options.png))


if __name__ == "__main__":
    main()
