#!/usr/bin/env python3
# ============================================================================
# spare_picture.py  Mark spare groups on a layout picture
# ============================================================================

import argparse
import struct
import sys
import zlib

PNG_SIGNATURE = b"\x89PNG\r\n\x1a\n"

# Outline look
MARK_COLOUR = (255, 0, 255)
MARK_WIDTH = 3
MARK_GROW_UM = 1.5
MARK_GROW_MIN_PX = 4

# The picture has no cell sizes, so every cell is taken as wide as the
# widest spare (the reset flop) and one row high.
CELL_WIDTH_UM = 1.404
ROW_HEIGHT_UM = 0.27


def fail(message):
    sys.exit("spare_picture: " + message)


# ----------------------------------------------------------------------------
# PNG decode
# ----------------------------------------------------------------------------

def read_chunks(data):
    if data[:8] != PNG_SIGNATURE:
        fail("not a PNG file")
    position = 8
    while position < len(data):
        if position + 8 > len(data):
            fail("truncated PNG chunk header")
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        checksum = data[position + 8 + length:position + 12 + length]
        if len(body) != length or len(checksum) != 4:
            fail("truncated PNG chunk %s" % kind.decode("latin-1"))
        if struct.unpack(">I", checksum)[0] != zlib.crc32(kind + body):
            fail("PNG chunk %s has a bad checksum" % kind.decode("latin-1"))
        yield kind, body
        position += 12 + length
        if kind == b"IEND":
            return
    fail("PNG has no IEND chunk")


def paeth(left, up, upper_left):
    estimate = left + up - upper_left
    distance_left = abs(estimate - left)
    distance_up = abs(estimate - up)
    distance_corner = abs(estimate - upper_left)
    if distance_left <= distance_up and distance_left <= distance_corner:
        return left
    if distance_up <= distance_corner:
        return up
    return upper_left


def unfilter(raw, width, height, channels):
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    position = 0
    for _ in range(height):
        if position + 1 + stride > len(raw):
            fail("PNG image data is shorter than its header says")
        kind = raw[position]
        row = bytearray(raw[position + 1:position + 1 + stride])
        position += 1 + stride
        if kind == 0:
            pass
        elif kind == 1:
            for i in range(channels, stride):
                row[i] = (row[i] + row[i - channels]) & 0xFF
        elif kind == 2:
            for i in range(stride):
                row[i] = (row[i] + previous[i]) & 0xFF
        elif kind == 3:
            for i in range(stride):
                left = row[i - channels] if i >= channels else 0
                row[i] = (row[i] + ((left + previous[i]) >> 1)) & 0xFF
        elif kind == 4:
            for i in range(stride):
                if i >= channels:
                    left = row[i - channels]
                    upper_left = previous[i - channels]
                else:
                    left = upper_left = 0
                row[i] = (row[i] + paeth(left, previous[i], upper_left)) & 0xFF
        else:
            fail("unknown PNG filter type %d" % kind)
        rows.append(row)
        previous = row
    return rows


def read_png(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))

    header = None
    compressed = bytearray()
    extra = []
    for kind, body in read_chunks(data):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        elif kind == b"PLTE":
            fail("palette PNG is not supported")
        elif kind != b"IEND" and kind[0:1].islower():
            extra.append((kind, body))
        elif kind != b"IEND":
            fail("PNG chunk %s is not supported" % kind.decode("latin-1"))
    if header is None:
        fail("PNG has no IHDR chunk")

    width, height, depth, colour, compression, filtering, interlace = header
    if depth != 8 or colour not in (2, 6):
        fail("only 8-bit RGB or RGBA PNG is supported (depth %d, colour type %d)" % (depth, colour))
    if compression != 0 or filtering != 0:
        fail("unknown PNG compression or filter method")
    if interlace != 0:
        fail("interlaced PNG is not supported")

    channels = 3 if colour == 2 else 4
    try:
        raw = zlib.decompress(bytes(compressed))
    except zlib.error as error:
        fail("PNG image data is corrupt: %s" % error)
    return width, height, colour, channels, unfilter(raw, width, height, channels), extra


# ----------------------------------------------------------------------------
# PNG encode
# ----------------------------------------------------------------------------

def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def write_png(path, width, height, colour, rows, extra):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0)
    data = [PNG_SIGNATURE, chunk(b"IHDR", header)]
    data += [chunk(kind, body) for kind, body in extra]
    data += [chunk(b"IDAT", zlib.compress(raw, 9)), chunk(b"IEND", b"")]
    with open(path, "wb") as handle:
        handle.write(b"".join(data))


# ----------------------------------------------------------------------------
# Layout inputs
# ----------------------------------------------------------------------------

def read_die(path):
    units = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if units is None or len(numbers) != 4:
                        fail("%s: DIEAREA is not a rectangle after UNITS" % path)
                    return units, numbers
                elif words[:1] == ["COMPONENTS"]:
                    break
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))
    fail("%s has no DIEAREA" % path)


def read_groups(path):
    groups = {}
    order = []
    current = None
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "group" and len(words) >= 2:
            current = words[1]
            if current in groups:
                fail("%s:%d: group %s listed twice" % (path, number, current))
            groups[current] = []
            order.append(current)
        elif words[0] == "cell" and len(words) == 6 and current is not None:
            try:
                groups[current].append((int(words[3]), int(words[4])))
            except ValueError:
                fail("%s:%d: cell place is not a whole number" % (path, number))
        else:
            fail("%s:%d: cannot read line: %s" % (path, number, line.strip()))
    empty = [name for name in order if not groups[name]]
    if not order or empty:
        fail("%s: no groups, or groups without cells (%s)" % (path, " ".join(empty)))
    return [(name, groups[name]) for name in order]


# ----------------------------------------------------------------------------
# Outlines
# ----------------------------------------------------------------------------

def paint(rows, width, height, channels, left, upper, right, lower):
    colour = bytes(MARK_COLOUR) + (b"\xff" if channels == 4 else b"")
    for y in range(max(upper, 0), min(lower, height - 1) + 1):
        row = rows[y]
        for x in range(max(left, 0), min(right, width - 1) + 1):
            row[x * channels:(x + 1) * channels] = colour


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--png", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--microns-per-pixel", type=float, required=True)
    options = parser.parse_args()

    units, (die_x0, die_y0, die_x1, die_y1) = read_die(options.def_file)
    groups = read_groups(options.sites)
    width, height, colour, channels, rows, extra = read_png(options.png)

    # Die to pixels
    # save_image frames the extent of all shapes with an equal margin on
    # every side, and that margin is no simple rule of the die size, so the
    # die is centred in the picture. A routed layout's extent is its die, and
    # pictures at 0.15 to 0.8 um a pixel put the die outline within a pixel
    # of this place.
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

    # Group boxes, grown so a small group still shows
    grow = max(MARK_GROW_UM * units, MARK_GROW_MIN_PX / scale)
    for name, cells in groups:
        low_x = min(x for x, _ in cells)
        low_y = min(y for _, y in cells)
        high_x = max(x for x, _ in cells) + CELL_WIDTH_UM * units
        high_y = max(y for _, y in cells) + ROW_HEIGHT_UM * units
        if low_x < die_x0 or low_y < die_y0 or high_x > die_x1 or high_y > die_y1:
            fail("group %s of %s lies outside the die of %s" % (name, options.sites, options.def_file))
        left = column(low_x - grow)
        right = column(high_x + grow)
        top = row(high_y + grow)
        bottom = row(low_y - grow)
        for edge in ((left, top, right, top + MARK_WIDTH - 1),
                     (left, bottom - MARK_WIDTH + 1, right, bottom),
                     (left, top, left + MARK_WIDTH - 1, bottom),
                     (right - MARK_WIDTH + 1, top, right, bottom)):
            paint(rows, width, height, channels, *edge)

    write_png(options.png, width, height, colour, rows, extra)
    print("spare_picture: %d groups marked on %s" % (len(groups), options.png))


if __name__ == "__main__":
    main()
