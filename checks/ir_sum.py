# ============================================================================
# ir_sum.py  IR drop of both levels added, with maps
# ============================================================================

import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import textwrap
import zlib

MODES = ("func", "shift")
NETS = ("VDD", "VSS")
MAP_UM_PER_PIXEL = 1.0
WIDTH = 98


# ----------------------------------------------------------------------------
# Power of a level
# ----------------------------------------------------------------------------
def sram_powers(arguments):
    for entry in arguments.full:
        master, full_mw = entry.split("=")
        full_mw = float(full_mw)
        if arguments.mode == "func":
            power_mw = full_mw * 1000.0 / arguments.period_ps
        else:
            power_mw = max(arguments.idle, arguments.shift_share * full_mw)
        print(f"{master} {power_mw / 1000:.7f}")


def level_power(result):
    """Cells from the power analysis, fixed instances at their set power, in W."""
    with open(os.path.join(result, "power.json")) as file:
        design = json.load(file)["Total"]["total"]
    with open(os.path.join(result, "fixed_power.json")) as file:
        library = sum(entry["total"] for entry in json.load(file))
    fixed = 0.0
    with open(os.path.join(result, "fixed.txt")) as file:
        for line in file:
            fixed += float(line.split()[2])
    return design - library, fixed


def block_power(arguments):
    cells, fixed = level_power(arguments.result)
    print(f"{arguments.master} {cells + fixed:.7f}")


def fixed_entries(result):
    """Instance, master and watts of each instance at a set power."""
    with open(os.path.join(result, "fixed.txt")) as file:
        return [(name, master, float(watts)) for name, master, watts in
                (line.split() for line in file if line.strip())]


def cycles(window):
    start, length = window
    return f"cycles {start:,} to {start + length:,}"


# ----------------------------------------------------------------------------
# Functional load against the average
# ----------------------------------------------------------------------------
def describe_loads(arguments, lines):
    """Method and loads for the report; true when pass 2 is at least the average."""
    results = arguments.results
    part_cells, part_fixed = level_power(os.path.join(results, "ftnd_part_func"))
    average_cells, average_fixed = level_power(os.path.join(results, "ftnd_part_func_average"))
    top_cells, top_fixed = level_power(os.path.join(results, "ftnd_cluster_func"))
    part = part_cells + part_fixed
    average = average_cells + average_fixed
    top_average = top_cells
    copies = 0
    for _, master, watts in fixed_entries(os.path.join(results, "ftnd_cluster_func")):
        if master == "ftnd_part":
            copies += 1
            top_average += average
        else:
            top_average += watts
    if copies != 8:
        raise SystemExit(f"ir_sum: {copies} partition copies at a set power, 8 expected")
    srams = {(master, watts) for _, master, watts in
             fixed_entries(os.path.join(results, "ftnd_part_func"))}
    srams = sorted(srams, key=lambda entry: -entry[1])
    with open(arguments.windows) as file:
        windows = [line.rstrip() for line in file if line.strip()]
    if len(windows) != 3:
        raise SystemExit(f"ir_sum: {arguments.windows} has {len(windows)} lines, 3 expected")

    sram_list = ", ".join(f"{master} {watts * 1e3:.2f} mW" for master, watts in srams)
    clock = f" at a clk period of {arguments.period_ps:g} ps" if arguments.period_ps else ""
    lines.extend(textwrap.wrap(
        "Load of func: the partition with both engines in pass 2, from the partition bench's "
        f"sustained run on the netlist{clock} ({cycles(arguments.part_window)}). Each net takes its "
        "waveform from the one of two windows in which it toggles more, the first whole pass 2 "
        "of engine 0 and that of engine 1, so that every engine and the canceller run at their "
        "pass-2 activity.", WIDTH))
    lines.extend(f"  {line}" for line in windows)
    lines.extend(textwrap.wrap(
        "The spine runs at the cluster bench's sustained activity "
        f"({cycles(arguments.top_window)}), and every SRAM at full access ({sram_list}). "
        "The average load of func takes the partition over its whole dump instead.", WIDTH))
    lines.extend(textwrap.wrap(
        "Load of shift: every scan cell toggling in half the shifts of its phase clock, and the "
        "SRAMs at an eighth of full access.", WIDTH))
    lines.append("")
    lines.append("Load of func at the typical corner, mW")
    lines.append(f"{'level':10} {'average':>8} {'pass 2':>8}")
    lines.append(f"{'partition':10} {average * 1e3:8.2f} {part * 1e3:8.2f}")
    lines.append(f"{'cluster':10} {top_average * 1e3:8.2f} {(top_cells + top_fixed) * 1e3:8.2f}")
    enough = part >= average and top_cells + top_fixed >= top_average
    lines.append(f"func load verdict {'PASS' if enough else 'FAIL'} "
                 f"(pass 2 {'at least' if enough else 'below'} the average)")
    lines.append("")
    return enough


# ----------------------------------------------------------------------------
# Voltages
# ----------------------------------------------------------------------------
def read_voltages(path, net, supply):
    """Drop of each instance terminal in volts, with its location in um."""
    drops = []
    with open(path) as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            drop = supply - voltage if net == "VDD" else voltage
            name = row["Instance"].replace("\\", "")
            drops.append((name, float(row["X location"]), float(row["Y location"]), drop))
    if not drops:
        raise SystemExit(f"ir_sum: no voltages in {path}")
    return drops


def read_placements(top_def):
    """Origin, orientation and size of each partition copy, in um."""
    with open(top_def) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    placements = {}
    pattern = r"- (\S+) ftnd_part\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)"
    for name, x, y, orientation in re.findall(pattern, text):
        placements[name] = (float(x) / units, float(y) / units, orientation)
    if len(placements) != 8:
        raise SystemExit(f"ir_sum: {len(placements)} partition copies in {top_def}, 8 expected")
    return die, placements


def read_die(part_def):
    with open(part_def) as file:
        text = file.read(200000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = [float(v) / units for v in
                      re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return x1 - x0, y1 - y0


def to_cluster(x, y, origin, size):
    """A point of the partition in the cluster's coordinates."""
    left, bottom, orientation = origin
    width, height = size
    if orientation in ("S", "FN"):
        x = width - x
    if orientation in ("S", "FS"):
        y = height - y
    return left + x, bottom + y


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
def colour(value, top):
    """Blue at no drop through green and yellow to red at the top of the scale."""
    if value is None:
        return (60, 60, 60)
    share = min(1.0, max(0.0, value / top))
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 0)), (0.66, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (start, low), (end, high) in zip(stops, stops[1:]):
        if share <= end:
            weight = (share - start) / (end - start)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low, high))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data +
                struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def draw_map(path, die, points, limit, judged):
    """Worst summed drop in each pixel, north up, with a scale bar on the right.

    The scale runs from no drop to the larger of the limit and the worst
    judged sum, so that hotter spine cells stay red, and a black mark on
    the bar stands at the limit.
    """
    width = int(math.ceil(die[2] / MAP_UM_PER_PIXEL))
    height = int(math.ceil(die[3] / MAP_UM_PER_PIXEL))
    worst = [[None] * width for _ in range(height)]
    for x, y, value in points:
        column = min(width - 1, max(0, int(x / MAP_UM_PER_PIXEL)))
        row = min(height - 1, max(0, height - 1 - int(y / MAP_UM_PER_PIXEL)))
        if worst[row][column] is None or value > worst[row][column]:
            worst[row][column] = value
    top = max(limit, judged)
    limit_row = height - 1 - round(limit / top * (height - 1))
    pixels = []
    for row in range(height):
        line = [colour(value, top) for value in worst[row]]
        level = top * (height - 1 - row) / (height - 1)
        bar = (0, 0, 0) if abs(row - limit_row) <= 1 else colour(level, top)
        line += [(255, 255, 255)] * 4 + [bar] * 12
        pixels.append(line)
    write_png(path, pixels)
    return top


# ----------------------------------------------------------------------------
# Sum of both levels
# ----------------------------------------------------------------------------
def sum_levels(arguments):
    supply = arguments.supply
    limit = arguments.limit_pct
    factor = arguments.load_factor
    die, placements = read_placements(arguments.top_def)
    part_size = read_die(arguments.part_def)
    kind = "estimate" if arguments.estimate else "extracted"
    lines = []
    verdict = "PASS" if describe_loads(arguments, lines) else "FAIL"

    powers = {}
    for mode in MODES:
        part_cells, part_fixed = level_power(os.path.join(arguments.results, f"ftnd_part_{mode}"))
        top_cells, top_fixed = level_power(os.path.join(arguments.results, f"ftnd_cluster_{mode}"))
        powers[mode] = (part_cells, part_fixed, top_cells, top_fixed)
    larger = max(MODES, key=lambda mode: powers[mode][2] + powers[mode][3])

    lines.append("Power at the typical corner, mW")
    lines.append(f"{'mode':6} {'partition cells':>16} {'partition SRAMs':>16} {'partition':>10} "
                 f"{'cluster cells':>14} {'cluster':>10}")
    for mode in MODES:
        part_cells, part_fixed, top_cells, top_fixed = powers[mode]
        lines.append(f"{mode:6} {part_cells * 1e3:16.2f} {part_fixed * 1e3:16.2f} "
                     f"{(part_cells + part_fixed) * 1e3:10.2f} {top_cells * 1e3:14.2f} "
                     f"{(top_cells + top_fixed) * 1e3:10.2f}")
    lines.append(f"larger load: {larger}; each mode is judged at {factor} times its own load")
    lines.append("")
    lines.append(f"Drop in % of {supply:.2f} V at {factor} times the load "
                 f"(cluster parasitics: {kind})")
    lines.append(f"{'mode':6} {'rail':4} {'partition':>9} {'cluster at pins':>15} {'sum':>6} "
                 f"{'limit':>6} {'copy':8} {'cluster cells':>13} {'verdict'}")

    for mode in MODES:
        map_points = []
        judged = 0.0
        part_result = os.path.join(arguments.results, f"ftnd_part_{mode}")
        top_result = os.path.join(arguments.results, f"ftnd_cluster_{mode}")
        for net in NETS:
            part_drops = read_voltages(os.path.join(part_result, f"{net}.csv"), net, supply)
            top_drops = read_voltages(os.path.join(top_result, f"{net}.csv"), net, supply)
            part_worst = max(drop for _, _, _, drop in part_drops)
            at_pins = {name: drop for name, _, _, drop in top_drops if name in placements}
            if len(at_pins) != len(placements):
                raise SystemExit(f"ir_sum: {top_result}/{net}.csv lacks partition copies")
            cluster_cells = max(drop for name, _, _, drop in top_drops if name not in placements)
            copy = max(at_pins, key=at_pins.get)
            to_pct = 100.0 * factor / supply
            total = (part_worst + at_pins[copy]) * to_pct
            judged = max(judged, total)
            state = "PASS" if total <= limit else "FAIL"
            if state == "FAIL":
                verdict = "FAIL"
            lines.append(f"{mode:6} {net:4} {part_worst * to_pct:9.3f} {at_pins[copy] * to_pct:15.3f} "
                         f"{total:6.3f} {limit:6.2f} {copy:8} {cluster_cells * to_pct:13.3f} {state}")
            for name, x, y, drop in part_drops:
                for instance, origin in placements.items():
                    cluster_x, cluster_y = to_cluster(x, y, origin, part_size)
                    map_points.append((cluster_x, cluster_y, (drop + at_pins[instance]) * to_pct))
            for name, x, y, drop in top_drops:
                if name not in placements:
                    map_points.append((x, y, drop * to_pct))
        if arguments.maps:
            top = draw_map(f"{arguments.maps}-{mode}.png", die, map_points, limit, judged)
            lines.append(f"{mode:6} map {arguments.maps}-{mode}.png, blue 0% to red {top:.2f}%, "
                         f"mark at {limit:.2f}%")

    lines.append("")
    lines.append("Partition: worst drop of its own grid, fed at all of its M6 pins. Cluster at pins: "
                 "drop of the cluster grid at the worst partition copy's supply terminal, fed at the "
                 "bumps. Cluster cells: the spine's own worst cell, not part of the sum.")
    lines.append(f"ir sum verdict {verdict} ({kind})")
    report = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as file:
        file.write(report)
    sys.stdout.write(report)
    return 0 if verdict == "PASS" else 1


# ----------------------------------------------------------------------------
# Fault against the clean run
# ----------------------------------------------------------------------------
def read_rows(report):
    """Partition drop and verdict of each mode and rail in a sum report."""
    rows = {}
    with open(report) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 9 and fields[0] in MODES and fields[1] in NETS:
                rows[(fields[0], fields[1])] = float(fields[2])
    if len(rows) != len(MODES) * len(NETS):
        raise SystemExit(f"ir_sum: {report} has {len(rows)} rows of modes and rails")
    return rows


def compare(arguments):
    """The fault must fail the sum and raise the partition's drop in every row.

    The clean design may fail the sum on its own, so a failing verdict alone
    does not show that the fault was seen.
    """
    clean = read_rows(arguments.clean)
    fault = read_rows(arguments.fault)
    with open(arguments.fault) as file:
        failed = "ir sum verdict FAIL" in file.read()
    seen = True
    for key in sorted(clean):
        raised = fault[key] > clean[key]
        seen = seen and raised
        print(f"{key[0]:6} {key[1]:4} partition {clean[key]:6.3f}% clean, {fault[key]:6.3f}% with the fault"
              f"{'' if raised else ', not raised'}")
    verdict = "FAIL" if failed and seen else "PASS"
    print(f"ir fault verdict {verdict} (sum {'failed' if failed else 'passed'}, "
          f"partition drop {'raised in every row' if seen else 'not raised everywhere'})")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    sram = commands.add_parser("sram")
    sram.add_argument("--mode", choices=MODES, required=True)
    sram.add_argument("--full", nargs="+", required=True)
    sram.add_argument("--idle", type=float, required=True)
    sram.add_argument("--shift-share", type=float, required=True)
    sram.add_argument("--period-ps", type=float, default=1000.0)

    block = commands.add_parser("block")
    block.add_argument("--result", required=True)
    block.add_argument("--master", required=True)

    total = commands.add_parser("sum")
    total.add_argument("--results", required=True)
    total.add_argument("--top-def", required=True)
    total.add_argument("--part-def", required=True)
    total.add_argument("--supply", type=float, required=True)
    total.add_argument("--limit-pct", type=float, required=True)
    total.add_argument("--load-factor", type=float, required=True)
    total.add_argument("--estimate", type=int, required=True)
    total.add_argument("--windows", required=True)
    total.add_argument("--part-window", type=int, nargs=2, required=True)
    total.add_argument("--top-window", type=int, nargs=2, required=True)
    total.add_argument("--report", required=True)
    total.add_argument("--maps")
    total.add_argument("--period-ps", type=float)

    fault = commands.add_parser("compare")
    fault.add_argument("--clean", required=True)
    fault.add_argument("--fault", required=True)

    arguments = parser.parse_args()
    if arguments.command == "sram":
        sram_powers(arguments)
    elif arguments.command == "block":
        block_power(arguments)
    elif arguments.command == "compare":
        compare(arguments)
    else:
        sys.exit(sum_levels(arguments))


main()
