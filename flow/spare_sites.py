# ============================================================================
# spare_sites.py  Sites of the spare groups, free in both grades' layouts
# ============================================================================
# Reads the final DEFs of release 1.1 and release 2.1 of one level and
# writes the list of spare cells that the spare stage places: for each
# group its target, and for each cell its name, master, place and
# orientation. A site is free only where both DEFs hold fill or nothing
# there, inside a row and outside every hard placement blockage, so one
# list serves both grades (architecture plan, section 12.3).
#
#   python3 flow/spare_sites.py --level ftnd_part --def A.def --def B.def \
#       --lef TECH.lef CELLS.lef ... --out flow/spares/ftnd_part.sites

import argparse
import bisect
import math
import re
import sys

# Cells of one group, widest first (architecture plan, section 12.1): the
# suffix of the instance name and the master.
GROUP = [
    ("dffr", "DFFASRHQNx1_ASAP7_75t_R"),
    ("dff", "DFFHQNx1_ASAP7_75t_R"),
    ("aoi21", "AOI21x1_ASAP7_75t_R"),
    ("oai21", "OAI21x1_ASAP7_75t_R"),
    ("buf4", "BUFx4_ASAP7_75t_R"),
    ("nand2_0", "NAND2x1_ASAP7_75t_R"),
    ("nand2_1", "NAND2x1_ASAP7_75t_R"),
    ("nor2_0", "NOR2x1_ASAP7_75t_R"),
    ("nor2_1", "NOR2x1_ASAP7_75t_R"),
    ("and2", "AND2x2_ASAP7_75t_R"),
    ("or2", "OR2x2_ASAP7_75t_R"),
    ("inv_0", "INVx1_ASAP7_75t_R"),
    ("inv_1", "INVx1_ASAP7_75t_R"),
    ("tiehi", "TIEHIx1_ASAP7_75t_R"),
    ("tielo", "TIELOx1_ASAP7_75t_R"),
]

FILL = re.compile(r"^FILLER")

# Search window around a target, widened until the group fits
WINDOW_UM = 4.0
WINDOW_ROWS = 6


def read_lefs(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name is not None:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


class Layout:
    """Rows, blockages, components and pins of one DEF."""

    def __init__(self, path, sizes):
        self.rows = []          # (y, x0, count, step, orient)
        self.hard = []          # placement blockages without SOFT
        self.cells = []         # (name, master, x, y, w, h) in DEF units
        self.pins = {}
        self.units = 1000
        self.die = None
        section = None
        pending = ""
        pin_name = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                    self.die = numbers
                elif words[0] == "ROW":
                    self.rows.append((int(words[4]), int(words[3]), int(words[7]),
                                      int(words[11]), words[5]))
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "PINS") and section is None:
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section == "COMPONENTS":
                    pending += " " + line.strip()
                    if pending.rstrip().endswith(";"):
                        self._component(pending, sizes)
                        pending = ""
                elif section == "BLOCKAGES":
                    if "PLACEMENT" in words and "SOFT" not in words and "PARTIAL" not in words:
                        numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                        self.hard.append(numbers[-4:])
                elif section == "PINS":
                    if words[0] == "-":
                        pin_name = words[1]
                    match = re.search(r"(FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                    if match and pin_name is not None and pin_name not in self.pins:
                        self.pins[pin_name] = (int(match.group(2)), int(match.group(3)))

    def _component(self, text, sizes):
        words = text.split()
        name, master = words[1], words[2]
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            sys.exit(f"spare_sites: {name} is not placed")
        if master not in sizes:
            sys.exit(f"spare_sites: no LEF size for {master}")
        width, height = sizes[master]
        orient = match.group(4)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        self.cells.append((name, master, int(match.group(2)), int(match.group(3)),
                           round(width * self.units), round(height * self.units)))


class Sites:
    """Free sites of every row, held against all given layouts."""

    def __init__(self, layouts):
        first = layouts[0]
        for other in layouts[1:]:
            if sorted(other.rows) != sorted(first.rows):
                sys.exit("spare_sites: the layouts have different rows")
        self.units = first.units
        self.rows = sorted(first.rows)
        self.height = None
        self.free = []
        for y, x0, count, step, orient in self.rows:
            self.free.append(bytearray(b"\x01" * count))
        self.by_y = {}
        for index, row in enumerate(self.rows):
            self.by_y.setdefault(row[0], []).append(index)
        self.ys = sorted(self.by_y)
        self.row_height = min(b - a for a, b in zip(self.ys, self.ys[1:]))
        for layout in layouts:
            for name, master, x, y, w, h in layout.cells:
                if FILL.match(name):
                    continue
                self.block(x, y, x + w, y + h)
            for x0, y0, x1, y1 in layout.hard:
                self.block(x0, y0, x1, y1)

    def rows_in(self, y0, y1):
        first = bisect.bisect_right(self.ys, y0 - self.row_height)
        last = bisect.bisect_left(self.ys, y1)
        for y in self.ys[first:last]:
            yield from self.by_y[y]

    def block(self, x0, y0, x1, y1):
        for index in self.rows_in(y0, y1):
            y, rx, count, step, orient = self.rows[index]
            first = max(0, (x0 - rx) // step)
            last = min(count, -((rx - x1) // step))
            for site in range(first, last):
                self.free[index][site] = 0

    def runs(self, index, site0, site1):
        """Free runs of a row between two site indexes."""
        free = self.free[index]
        site0 = max(0, site0)
        site1 = min(len(free), site1)
        start = None
        for site in range(site0, site1):
            if free[site]:
                if start is None:
                    start = site
            elif start is not None:
                yield start, site
                start = None
        if start is not None:
            yield start, site1


def place_group(sites, sizes, name, target, window_um, window_rows):
    """Cells of a group at the free sites nearest to its target."""
    units = sites.units
    tx, ty = round(target[0]), round(target[1])
    placed = []
    for suffix, master in GROUP:
        width = round(sizes[master][0] * units)
        best = None
        for index in sites.rows_in(ty - window_rows * sites.row_height,
                                   ty + window_rows * sites.row_height):
            y, rx, count, step, orient = sites.rows[index]
            need = -(-width // step)
            lo = (tx - round(window_um * units) - rx) // step
            hi = (tx + round(window_um * units) - rx) // step + 1
            for a, b in sites.runs(index, lo, hi):
                if b - a < need:
                    continue
                ideal = round((tx - width / 2 - rx) / step)
                site = min(max(ideal, a), b - need)
                cx = rx + site * step + width / 2
                cy = y + sites.row_height / 2
                distance = math.hypot(cx - tx, cy - ty)
                if best is None or distance < best[0]:
                    best = (distance, index, site, need)
        if best is None:
            return None
        distance, index, site, need = best
        y, rx, count, step, orient = sites.rows[index]
        for s in range(site, site + need):
            sites.free[index][s] = 0
        placed.append((f"{name}_{suffix}", master, rx + site * step, y, orient, width))
    return placed


def group_at(sites, sizes, name, target):
    window_um, window_rows = WINDOW_UM, WINDOW_ROWS
    while window_um < 60:
        saved = [bytearray(row) for row in sites.free]
        placed = place_group(sites, sizes, name, target, window_um, window_rows)
        if placed is not None:
            return placed
        sites.free = saved
        window_um *= 1.5
        window_rows += 2
    sys.exit(f"spare_sites: no room for {name} near {target}")


# ----------------------------------------------------------------------------
# Targets of each level
# ----------------------------------------------------------------------------
def part_targets(layout):
    """A grid of 4 by 3 over the partition's core; a point on a macro moves
    off it to the standard cells beside its nearest edge."""
    x0, y0, x1, y1 = core_of(layout)
    targets = []
    for j in range(3):
        for i in range(4):
            point = (x0 + (x1 - x0) * (2 * i + 1) / 8, y0 + (y1 - y0) * (2 * j + 1) / 6)
            targets.append(("grid", off_macros(layout, point)))
    return targets


def off_macros(layout, point):
    x, y = point
    margin = 3 * layout.units
    for name, master, mx, my, w, h in layout.cells:
        if h < 4 * 270 or not (mx <= x <= mx + w and my <= y <= my + h):
            continue
        moves = [(x - mx + margin, (mx - margin, y)), (mx + w - x + margin, (mx + w + margin, y)),
                 (y - my + margin, (x, my - margin)), (my + h - y + margin, (x, my + h + margin))]
        x, y = min(moves)[1]
    return x, y


def core_of(layout):
    xs = [r[1] for r in layout.rows] + [r[1] + r[2] * r[3] for r in layout.rows]
    ys = [r[0] for r in layout.rows]
    return min(xs), min(ys), max(xs), max(ys)


def centre_of(layout, prefix):
    for name, master, x, y, w, h in layout.cells:
        if name.startswith(prefix):
            return x + w / 2, y + h / 2
    sys.exit(f"spare_sites: no instance {prefix}*")


def cluster_targets(layout):
    """Section 12.2: next to the port registers and rst_n, along the rst_n
    paths, and over the south band and the channels."""
    u = layout.units
    ingress = centre_of(layout, "u_distributor.u_ingress.in_ready")
    egress = centre_of(layout, "u_collector.u_egress.out_valid")
    reset = layout.pins["rst_n"]
    west = layout.pins["in_ready"]
    east = layout.pins["out_valid"]
    near = [(-7, -5), (7, -5), (-7, 5), (7, 5)]
    targets = []
    for role, (ax, ay) in (("ingress", ingress), ("egress", egress)):
        for dx, dy in near:
            targets.append((role, (ax + dx * u, ay + dy * u)))
    for dx, dy in [(-12, 4), (-4, 10), (4, 10), (12, 4)]:
        targets.append(("reset", (reset[0] + dx * u, max(reset[1], 0) + dy * u)))
    # The rst_n paths run west above the keep-out through the neck under the
    # partitions, and east along the south band; each ends beside its port.
    for x_um, y_um in [(225, 46), (187, 46), (95, 20), (45, 12)]:
        targets.append(("reset_west", (x_um * u, y_um * u)))
    targets.append(("west_end", (west[0] + 6 * u, west[1] + 4 * u)))
    for x_um, y_um in [(320, 12), (380, 12), (480, 12)]:
        targets.append(("reset_east", (x_um * u, y_um * u)))
    targets.append(("east_end", (east[0] - 6 * u, east[1] + 4 * u)))
    # The rest over the south band, the middle channel and the channels
    # between partition columns.
    for x_um in (60, 300, 520):
        targets.append(("band", (x_um * u, 30 * u)))
    for x_um in (70, 210, 350, 490):
        targets.append(("middle", (x_um * u, 140.67 * u)))
    for x_um, y_um in [(138.456, 95), (280.584, 95), (422.712, 95), (280.584, 190)]:
        targets.append(("column", (x_um * u, y_um * u)))
    return targets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["ftnd_part", "ftnd_cluster"])
    parser.add_argument("--def", dest="defs", action="append", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lefs(args.lef)
    layouts = [Layout(path, sizes) for path in args.defs]
    sites = Sites(layouts)
    first = layouts[0]
    targets = part_targets(first) if args.level == "ftnd_part" else cluster_targets(first)

    u = first.units
    lines = [
        f"# Spare sites of {args.level}, written by flow/spare_sites.py; do not edit.",
        "# Every site is free (fill or nothing) in each of these final layouts:",
    ]
    lines += [f"#   {path}" for path in args.defs]
    lines += [
        "# group NAME ROLE TARGET_X_UM TARGET_Y_UM",
        "# cell NAME MASTER X Y ORIENT (DEF units of 1/%d um)" % u,
    ]
    area = 0.0
    for number, (role, target) in enumerate(targets):
        name = f"spare_g{number:02d}"
        placed = group_at(sites, sizes, name, target)
        lines.append(f"group {name} {role} {target[0] / u:.3f} {target[1] / u:.3f}")
        for cell, master, x, y, orient, width in placed:
            lines.append(f"cell {cell} {master} {x} {y} {orient}")
            area += sizes[master][0] * sizes[master][1]
        xs = [p[2] for p in placed] + [p[2] + p[5] for p in placed]
        ys = [p[3] for p in placed]
        print(f"spare_sites: {name} {role:10s} at {target[0] / u:8.3f} {target[1] / u:8.3f}, "
              f"cells over {(max(xs) - min(xs)) / u:.2f} um and "
              f"{round((max(ys) - min(ys)) / sites.row_height) + 1} rows")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"spare_sites: {len(targets)} groups, {len(targets) * len(GROUP)} cells, "
          f"{area:.3f} um2, written to {args.out}")


if __name__ == "__main__":
    main()
