#!/usr/bin/env python3
# ============================================================================
# targets.py  SLVT share, hold buffers, chains, utilization and keep-out
# ============================================================================

import argparse
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
WELL_TAP      = re.compile(r"^TAPCELL")
SLVT_CELL     = re.compile(r"_SL$")
SCAN_FLOP     = re.compile(r"^SDF")
PASS_THROUGH  = re.compile(r"^(BUF|HB|INV)")
INVERTER      = re.compile(r"^INV")
FLUSH_LINE    = re.compile(r"^scan chain (\S+)\s+length\s+(\d+)\s+inversion\s+(\d)")


# ============================================================================
# LEF
# ============================================================================

class Library:
    def __init__(self):
        self.sizes   = {}
        self.classes = {}
        self.sites   = {}
        self.layers  = []
        self.widths  = {}
        self.vias    = {}


def read_lef(path, library):
    macro = None
    site  = None
    layer = None
    via   = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif keyword == "SITE" and macro is None and len(words) == 2:
            site = words[1]
        elif keyword == "SIZE" and macro is None and site is not None:
            library.sites[site] = (float(words[1]), float(words[3]))
        elif keyword == "SIZE" and macro is not None:
            library.sizes[macro] = (float(words[1]), float(words[3]))
        elif keyword == "CLASS" and macro is not None and macro not in library.classes:
            library.classes[macro] = " ".join(words[1:]).rstrip(" ;")
        elif keyword == "END" and len(words) == 2 and words[1] in (macro, site):
            macro = None
            site  = None
        elif keyword == "LAYER" and macro is None and via is None and len(words) == 2:
            layer = words[1]
        elif keyword == "TYPE" and layer is not None and words[1] in ("ROUTING", "CUT"):
            library.layers.append(layer)
        elif keyword == "WIDTH" and layer is not None and layer not in library.widths:
            library.widths[layer] = float(words[1])
        elif keyword == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif keyword == "VIA" and len(words) >= 2 and macro is None:
            via = words[1]
            library.vias[via] = {"layers": [], "half": (0.0, 0.0)}
        elif keyword == "LAYER" and via is not None:
            library.vias[via]["layers"].append(words[1].rstrip(";"))
        elif keyword == "RECT" and via is not None:
            numbers = [abs(float(w)) * 1000.0 for w in words[1:5]]
            half_x, half_y = library.vias[via]["half"]
            library.vias[via]["half"] = (max(half_x, numbers[0], numbers[2]),
                                         max(half_y, numbers[1], numbers[3]))
        elif keyword == "END" and via is not None and len(words) == 2 and words[1] == via:
            via = None


# ============================================================================
# DEF
# ============================================================================

def unescape(name):
    return name.replace("\\", "")


def tokens_of(path):
    """Words of a DEF file, with parentheses and semicolons apart."""
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            for word in line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split():
                yield word


class Design:
    def __init__(self):
        self.units       = 1000.0
        self.die         = None
        self.rows        = []
        self.components  = {}
        self.pins        = {}
        self.pin_shapes  = []
        self.nets        = {}
        self.connections = {}
        self.wires       = []
        self.def_vias    = {}


def statements(words):
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)


def numbers_in(statement):
    """Points of a statement, with * standing for the previous coordinate."""
    points = []
    i = 0
    while i < len(statement):
        if statement[i] == "(":
            x = statement[i + 1]
            y = statement[i + 2]
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
            i = statement.index(")", i) + 1
        else:
            i += 1
    return points


def read_def(path, with_routing):
    design  = Design()
    section = None
    words   = tokens_of(path)
    for statement in statements(words):
        if not statement:
            continue
        head = statement[0]
        if head == "END" and len(statement) >= 2:
            section = None
            statement = statement[2:]
            if not statement:
                continue
            head = statement[0]
        if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS") and len(statement) == 2:
            section = head
            continue
        if section is None:
            if head == "UNITS":
                design.units = float(statement[3])
            elif head == "DIEAREA":
                points = numbers_in(statement)
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design.rows.append(statement)
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            read_component(design, statement)
        elif section == "PINS":
            read_pin(design, statement)
        elif section == "VIAS":
            read_def_via(design, statement)
        elif section in ("NETS", "SPECIALNETS"):
            read_net(design, statement, section == "SPECIALNETS", with_routing)
    return design


def read_component(design, statement):
    name   = unescape(statement[1])
    master = statement[2]
    place  = None
    orient = "N"
    for i, word in enumerate(statement):
        if word in ("PLACED", "FIXED", "COVER"):
            place  = (float(statement[i + 2]), float(statement[i + 3]))
            orient = statement[i + 5]
    design.components[name] = (master, place, orient)


def read_pin(design, statement):
    name  = unescape(statement[1])
    net   = None
    layer = None
    rect  = None
    place = None
    for i, word in enumerate(statement):
        if word == "NET":
            net = unescape(statement[i + 1])
        elif word == "LAYER":
            layer = statement[i + 1]
            j = statement.index("(", i)
            rect = numbers_in(statement[j:j + 8])
        elif word in ("PLACED", "FIXED"):
            place = (float(statement[i + 2]), float(statement[i + 3]))
    design.pins[name] = net
    if layer and rect and place:
        (x1, y1), (x2, y2) = rect[0], rect[1]
        design.pin_shapes.append((name, layer, (place[0] + min(x1, x2), place[1] + min(y1, y2),
                                                place[0] + max(x1, x2), place[1] + max(y1, y2))))


def read_def_via(design, statement):
    """Layers of a via and half its width and height, in database units."""
    name   = statement[1]
    layers = []
    half_x = 0.0
    half_y = 0.0
    values = {}
    for i, word in enumerate(statement):
        if word == "LAYERS":
            layers = statement[i + 1:i + 4]
        elif word == "RECT":
            layers.append(statement[i + 1])
            points = numbers_in(statement[i + 2:i + 10])
            half_x = max([half_x] + [abs(p[0]) for p in points])
            half_y = max([half_y] + [abs(p[1]) for p in points])
        elif word in ("CUTSIZE", "CUTSPACING", "ROWCOL"):
            values[word] = (float(statement[i + 1]), float(statement[i + 2]))
        elif word == "ENCLOSURE":
            values[word] = [float(v) for v in statement[i + 1:i + 5]]
    if "CUTSIZE" in values:
        rows, columns = values.get("ROWCOL", (1.0, 1.0))
        spacing   = values.get("CUTSPACING", (0.0, 0.0))
        enclosure = values.get("ENCLOSURE", [0.0, 0.0, 0.0, 0.0])
        width  = columns * values["CUTSIZE"][0] + (columns - 1) * spacing[0]
        height = rows * values["CUTSIZE"][1] + (rows - 1) * spacing[1]
        half_x = max(half_x, width / 2 + max(enclosure[0], enclosure[2]))
        half_y = max(half_y, height / 2 + max(enclosure[1], enclosure[3]))
    design.def_vias[name] = {"layers": layers, "half": (half_x, half_y)}


def read_net(design, statement, special, with_routing):
    name = unescape(statement[1])
    pins = []
    i = 2
    while i < len(statement) and statement[i] == "(":
        owner = unescape(statement[i + 1])
        pin   = unescape(statement[i + 2])
        pins.append((owner, pin))
        i += 4
    if not special:
        design.nets[name] = pins
        for owner, pin in pins:
            design.connections[(owner, pin)] = name
    if with_routing:
        read_routing(design, name, statement[i:], special)


def read_routing(design, name, words, special):
    """Wire segments and vias of a net, as (net, layer, box, width, via)."""
    i = 0
    layer = None
    width = None
    while i < len(words):
        word = words[i]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[i + 1]
            i += 2
            width = None
            if special and i < len(words) and re.match(r"^\d+$", words[i]):
                width = float(words[i])
                i += 1
            points = []
            while i < len(words) and words[i] != "NEW":
                if words[i] == "+":
                    if i + 1 < len(words) and words[i + 1] in ("SHAPE", "MASK", "STYLE"):
                        i += 3
                        continue
                    break
                if words[i] == "(":
                    x, y = words[i + 1], words[i + 2]
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else float(x),
                                   last[1] if y == "*" else float(y)))
                    i = words.index(")", i) + 1
                elif words[i] == "RECT":
                    offsets = [float(w) for w in words[i + 2:i + 6]]
                    base = points[-1] if points else (0.0, 0.0)
                    design.wires.append((name, layer, (base[0] + offsets[0], base[1] + offsets[1],
                                                       base[0] + offsets[2], base[1] + offsets[3]),
                                         0.0, None))
                    i += 7
                elif words[i] in ("MASK", "SHAPE", "STYLE", "VIRTUAL", "TAPER", "TAPERRULE"):
                    i += 2
                elif re.match(r"^[A-Za-z_]", words[i]):
                    via = words[i]
                    base = points[-1] if points else (0.0, 0.0)
                    design.wires.append((name, layer, (base[0], base[1], base[0], base[1]), 0.0,
                                         via))
                    i += 1
                    while i < len(words) and words[i] in ("N", "S", "E", "W", "FN", "FS", "FE",
                                                          "FW", "DO", "BY", "STEP"):
                        i += 1
                else:
                    i += 1
            for a, b in zip(points, points[1:]):
                design.wires.append((name, layer, (min(a[0], b[0]), min(a[1], b[1]),
                                                   max(a[0], b[0]), max(a[1], b[1])), width, None))
        elif word == "RECT" and special:
            layer = words[i + 1]
            points = numbers_in(words[i + 2:i + 10])
            design.wires.append((name, layer, (min(points[0][0], points[1][0]),
                                               min(points[0][1], points[1][1]),
                                               max(points[0][0], points[1][0]),
                                               max(points[0][1], points[1][1])), 0.0, None))
            i += 8
        else:
            i += 1


# ============================================================================
# Measures
# ============================================================================

class Findings:
    def __init__(self, report):
        self.failures = 0
        self.lines    = []
        self.report   = report

    def note(self, text):
        self.lines.append(text)
        print("targets: " + text)

    def fail(self, text):
        self.failures += 1
        self.note("FAIL " + text)


def cell_size(library, master, orient):
    width, height = library.sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def census(design, library, hold_pattern):
    """Counts and areas of one level's standard cells."""
    counts = {"cells": 0, "slvt": 0, "area": 0.0, "hold": 0, "hold_area": 0.0,
              "taps": 0.0, "macros": 0.0, "scan": 0}
    missing = set()
    for name, (master, place, orient) in design.components.items():
        if master not in library.sizes:
            missing.add(master)
            continue
        width, height = library.sizes[master]
        area = width * height
        if library.classes.get(master, "").startswith("BLOCK"):
            counts["macros"] += area
            continue
        if PHYSICAL_ONLY.match(master):
            if WELL_TAP.match(master):
                counts["taps"] += area
            continue
        counts["cells"] += 1
        counts["area"]  += area
        if SLVT_CELL.search(master):
            counts["slvt"] += 1
        if SCAN_FLOP.match(master):
            counts["scan"] += 1
        if hold_pattern.match(name):
            counts["hold"]      += 1
            counts["hold_area"] += area
    return counts, missing


def core_box(design, library):
    boxes = []
    for row in design.rows:
        site = row[2]
        x, y = float(row[3]), float(row[4])
        columns = int(row[row.index("DO") + 1]) if "DO" in row else 1
        lines   = int(row[row.index("BY") + 1]) if "BY" in row else 1
        width, height = library.sites[site]
        units = design.units
        boxes.append((x, y, x + columns * width * units, y + lines * height * units))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def port_index(name, port):
    match = re.match(r"^%s\[(\d+)\]$" % port, name)
    return int(match.group(1)) if match else None


def trace_chain(design, start_net, blocks, block_chains):
    """Flops and inversions from a scan input net to a scan output port.

    Buffers, delay cells and inverters are passed through, a scan flop
    continues from its QN, and a partition block continues from the scan
    output that its own chain reaches, after adding that chain's measure.
    """
    flops     = 0
    inversion = 0
    net       = start_net
    source    = "the port"
    visited   = set()
    while True:
        if net in visited:
            return None, "loops back to net %s" % net
        visited.add(net)
        ends = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, parity = frontier.pop()
            for owner, pin in design.nets.get(current, []):
                if owner == "PIN":
                    if port_index(pin, "scan_out") is not None:
                        ends.append(("port", pin, None, parity))
                    continue
                if owner not in design.components:
                    continue
                master = design.components[owner][0]
                if owner in blocks and port_index(pin, "scan_in") is not None:
                    ends.append(("block", owner, port_index(pin, "scan_in"), parity))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    ends.append(("flop", owner, None, parity))
                elif PASS_THROUGH.match(master) and pin == "A":
                    output = design.connections.get((owner, "Y"))
                    if output and output not in seen:
                        seen.add(output)
                        frontier.append((output, parity ^ bool(INVERTER.match(master))))
        if len(ends) != 1:
            described = ", ".join("%s %s" % (e[0], e[1]) for e in ends) or "no scan output"
            return None, "reaches %s after %d flops, from net %s of %s" % (described, flops, net,
                                                                        source)
        kind, owner, index, parity = ends[0]
        inversion ^= parity
        if kind == "port":
            return (flops, inversion, port_index(owner, "scan_out")), None
        if kind == "flop":
            flops     += 1
            inversion ^= 1
            net = design.connections.get((owner, "QN"))
            source = "%s QN" % owner
        else:
            inner = block_chains.get(index)
            if inner is None:
                return None, "block %s chain %d has no measure" % (owner, index)
            flops     += inner[0]
            inversion ^= inner[1]
            net = design.connections.get((owner, "scan_out[%d]" % inner[2]))
            source = "%s scan_out[%d]" % (owner, inner[2])
        if net is None:
            return None, "ends at %s after %d flops without a net" % (owner, flops)


def chains_of(design, blocks, block_chains, findings, level):
    chains   = {}
    problems = []
    ports = [(port_index(pin, "scan_in"), net) for pin, net in design.pins.items()]
    for index, net in sorted(p for p in ports if p[0] is not None):
        if net is None or not design.nets.get(net):
            findings.fail("%s: scan_in[%d] is not connected" % (level, index))
            continue
        result, problem = trace_chain(design, net, blocks, block_chains)
        if problem:
            problems.append("chain from scan_in[%d] %s" % (index, problem))
            continue
        chains[index] = result
    for problem in problems[:4]:
        findings.fail("%s: %s" % (level, problem))
    if len(problems) > 4:
        findings.fail("%s: %d more chains like these" % (level, len(problems) - 4))
    return chains


def read_flushes(paths, findings):
    """Lengths and inversions measured by the shift simulations."""
    measured = {}
    for path in paths:
        if not os.path.exists(path):
            findings.fail("flush log %s is missing" % path)
            continue
        for line in open(path):
            match = FLUSH_LINE.match(line)
            if match:
                measured[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return measured


# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_keepout(design, library, findings, size_um, lowest):
    die   = design.die
    units = design.units
    size  = size_um * units
    centre = die[0] + (die[2] - die[0]) / 3.0
    keepout = (centre - size / 2, die[1], centre + size / 2, die[1] + size)
    findings.note("keep-out %.1f..%.1f x %.1f..%.1f um (south edge, centre at a third)"
                  % (keepout[0] / units, keepout[2] / units, keepout[1] / units,
                     keepout[3] / units))
    below = set(library.layers[:library.layers.index(lowest)])

    cells = []
    for name, (master, place, orient) in design.components.items():
        if place is None or master not in library.sizes:
            continue
        width, height = cell_size(library, master, orient)
        box = (place[0], place[1], place[0] + width * units, place[1] + height * units)
        if overlaps(box, keepout):
            cells.append(name)
    if cells:
        findings.fail("%d instances in the keep-out, such as %s" % (len(cells), cells[0]))

    shapes = []
    for net, layer, box, width, via in design.wires:
        if via is not None:
            shape = design.def_vias.get(via) or library.vias.get(via)
            if shape is None:
                findings.fail("via %s of net %s is not defined" % (via, net))
                continue
            layers = shape["layers"]
            scale  = units / 1000.0 if via in library.vias else 1.0
            half_x = shape["half"][0] * scale
            half_y = shape["half"][1] * scale
            grown  = (box[0] - half_x, box[1] - half_y, box[2] + half_x, box[3] + half_y)
            if any(l in below for l in layers) and overlaps(grown, keepout):
                shapes.append("%s via %s" % (net, via))
            continue
        if layer not in below:
            continue
        # A special wire ends flush with its path, and a routed wire goes on
        # by half its width.
        half = (width if width else library.widths.get(layer, 0.0) * units) / 2
        if width and box[0] == box[2]:
            grown = (box[0] - half, box[1], box[2] + half, box[3])
        elif width and box[1] == box[3]:
            grown = (box[0], box[1] - half, box[2], box[3] + half)
        else:
            grown = (box[0] - half, box[1] - half, box[2] + half, box[3] + half)
        if overlaps(grown, keepout):
            shapes.append("%s on %s" % (net, layer))
    for name, layer, box in design.pin_shapes:
        if layer in below and overlaps(box, keepout):
            shapes.append("port %s on %s" % (name, layer))
    if shapes:
        findings.fail("%d shapes below %s in the keep-out, such as %s"
                      % (len(shapes), lowest, shapes[0]))
    findings.note("keep-out: %d instances, %d wire and via shapes and %d port shapes checked"
                  % (len(design.components), len(design.wires), len(design.pin_shapes)))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Layout targets of the detector cluster")
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flush", nargs="*", default=[])
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--slvt-limit", type=float, default=25.0)
    parser.add_argument("--hold-limit", type=float, default=10.0)
    parser.add_argument("--hold-pattern", default=r"^hold")
    parser.add_argument("--chain-limit", type=int, required=True)
    parser.add_argument("--chain-spread", type=float, required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--utilization-margin", type=float, required=True)
    parser.add_argument("--keepout-um", type=float, default=40.0)
    parser.add_argument("--keepout-lowest", default="M8")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    findings = Findings(options.report)
    for path in [options.part_def, options.top_def] + options.lef:
        if not os.path.exists(path):
            findings.fail("input %s is missing" % path)
    if findings.failures:
        finish(findings)

    library = Library()
    for path in options.lef:
        read_lef(path, library)
    part = read_def(options.part_def, with_routing=False)
    top  = read_def(options.top_def, with_routing=True)
    hold = re.compile(options.hold_pattern)
    copies = options.partitions

    # Cell census
    part_counts, part_missing = census(part, library, hold)
    top_counts, top_missing   = census(top, library, hold)
    for level, missing in (("partition", part_missing), ("cluster", top_missing)):
        if missing:
            findings.fail("%s: no LEF size for %s" % (level, ", ".join(sorted(missing))))
    blocks = {name for name, (master, place, orient) in top.components.items()
              if library.classes.get(master, "").startswith("BLOCK") and master == "ftnd_part"}
    if len(blocks) != copies:
        findings.fail("cluster: %d partition blocks, expected %d" % (len(blocks), copies))
    total = {key: top_counts[key] + copies * part_counts[key] for key in part_counts}

    # SLVT share
    for level, counts in (("partition", part_counts), ("top level", top_counts),
                          ("cluster", total)):
        share = 100.0 * counts["slvt"] / counts["cells"] if counts["cells"] else 100.0
        findings.note("%-10s SLVT %6d of %7d cells  %5.1f%%  (limit %.0f%%)"
                      % (level, counts["slvt"], counts["cells"], share, options.slvt_limit))
        if share > options.slvt_limit:
            findings.fail("%s SLVT share %.1f%% over %.0f%%" % (level, share, options.slvt_limit))

    # Hold buffers
    for level, counts in (("partition", part_counts), ("top level", top_counts),
                          ("cluster", total)):
        share = 100.0 * counts["hold_area"] / counts["area"] if counts["area"] else 100.0
        findings.note("%-10s hold buffers %5d, %8.1f of %9.1f um2 of cells  %5.2f%%  (limit %.0f%%)"
                      % (level, counts["hold"], counts["hold_area"], counts["area"], share,
                         options.hold_limit))
        if share >= options.hold_limit:
            findings.fail("%s hold buffers take %.2f%% of cell area" % (level, share))

    # Utilization of the partition
    core = core_box(part, library)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / part.units ** 2
    used = part_counts["area"] + part_counts["taps"] + part_counts["macros"]
    utilization = 100.0 * used / core_area
    findings.note("partition utilization %.1f%%: %.1f um2 of cells, taps and macros in a core of "
                  "%.1f um2 (target %.0f +- %.0f%%)" % (utilization, used, core_area,
                                                       options.utilization,
                                                       options.utilization_margin))
    if abs(utilization - options.utilization) > options.utilization_margin:
        findings.fail("partition utilization %.1f%% outside %.0f +- %.0f%%"
                      % (utilization, options.utilization, options.utilization_margin))

    # Scan chains
    part_chains = chains_of(part, set(), {}, findings, "partition")
    top_chains  = chains_of(top, blocks, part_chains, findings, "cluster")
    chained = sum(c[0] for c in part_chains.values())
    if chained != part_counts["scan"]:
        findings.fail("partition: %d scan flops, %d on chains" % (part_counts["scan"], chained))
    top_own = sum(c[0] for i, c in top_chains.items() if i >= copies * len(part_chains))
    if top_own != top_counts["scan"]:
        findings.fail("top level: %d scan flops, %d on its own chains" % (top_counts["scan"],
                                                                         top_own))
    # Every partition chain and the top's own chains count for the spread,
    # whether or not the cluster reaches them from its ports.
    lengths = [c[0] for c in part_chains.values()] + \
              [c[0] for i, c in top_chains.items() if i >= copies * len(part_chains)]
    ports = sum(1 for pin in top.pins if port_index(pin, "scan_in") is not None)
    findings.note("partition chains %s" % " ".join(str(part_chains[i][0])
                                                   for i in sorted(part_chains)))
    findings.note("cluster chains: %d of %d ports traced to a scan output" % (len(top_chains),
                                                                             ports))
    if len(top_chains) != ports:
        findings.fail("cluster: %d of %d chains end at a scan output" % (len(top_chains), ports))
    if lengths:
        shortest, longest = min(lengths), max(lengths)
        findings.note("chains of the partitions and the top level from %d to %d flops "
                      "(limit %d, within %.0f%%)" % (shortest, longest, options.chain_limit,
                                                    options.chain_spread))
        if longest > options.chain_limit:
            findings.fail("a chain holds %d flops, over %d" % (longest, options.chain_limit))
        if longest > shortest * (1 + options.chain_spread / 100.0):
            findings.fail("chains of %d and %d flops differ by more than %.0f%%"
                          % (shortest, longest, options.chain_spread))
    else:
        findings.fail("no scan chain traced")

    # Flush against trace
    measured = read_flushes(options.flush, findings)
    expected = {}
    for index, chain in part_chains.items():
        expected["part.%d" % index] = chain
    for index, chain in top_chains.items():
        owner = index // len(part_chains) if part_chains else copies
        if owner < copies:
            expected["part%d.%d" % (owner, index % len(part_chains))] = chain
        else:
            expected["top.%d" % (index - copies * len(part_chains))] = chain
    compared = 0
    for name, (length, inversion) in sorted(measured.items()):
        chain = expected.get(name)
        if chain is None:
            findings.fail("flushed chain %s is not traced in the DEF" % name)
        elif chain[:2] != (length, inversion):
            findings.fail("chain %s: flush %d flops inversion %d, DEF %d flops inversion %d"
                          % (name, length, inversion, chain[0], chain[1]))
        else:
            compared += 1
    if options.flush:
        findings.note("%d flushed chains agree with the DEF" % compared)

    # Keep-out
    check_keepout(top, library, findings, options.keepout_um, options.keepout_lowest)
    finish(findings)


def finish(findings):
    verdict = "PASS" if findings.failures == 0 else "FAIL (%d)" % findings.failures
    findings.note(verdict)
    with open(findings.report, "w") as report:
        report.write("\n".join(findings.lines) + "\n")
    sys.exit(0 if findings.failures == 0 else 1)


if __name__ == "__main__":
    main()
