# ============================================================================
# check_targets.py  Placed design held to floorplan and scan targets
# ============================================================================

import os
import re
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import layout_db

# Signal pins by edge, as the floorplan gives them.
PIN_EDGES = {
    "ftnd_part": [(r".*", "south")],
    "ftnd_cluster": [
        (r"in_", "west"),
        (r"out_", "east"),
        (r"(s_axi_|tap_|tck$|scan_|test_mode$)", "north"),
        (r"(clk|axi_clk|rst_n|axi_rst_n)$", "south"),
    ],
}

# Cells that a chain may pass between two scan flops.
PASSING = re.compile(r"^(BUF|HB|INV)")

failures = []


def fail(text):
    failures.append(text)
    print(f"check_targets: FAIL {text}")


def note(text):
    print(f"check_targets: {text}")


def microns(block, dbu):
    return dbu / block.getDbUnitsPerMicron()


def edge_of(box, die):
    gaps = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(gaps, key=gaps.get)


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
def check_outline(block, design):
    die = block.getDieArea()
    core = block.getCoreArea()
    ratio = max(die.dx(), die.dy()) / min(die.dx(), die.dy())
    low, high = [float(v) for v in os.environ["ASPECT_RANGE"].split()]
    note(f"outline {microns(block, die.dx()):.1f} x {microns(block, die.dy()):.1f} um,"
         f" aspect {ratio:.2f}")
    if not low <= ratio <= high:
        fail(f"aspect {ratio:.2f} outside {low} to {high}")

    if design != "ftnd_part":
        return
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts()
               if inst.getMaster().getType() not in ("CORE_SPACER", "CORE_ANTENNACELL"))
    utilization = 100.0 * area / (core.dx() * core.dy())
    target = float(os.environ["UTILIZATION_PCT"])
    margin = float(os.environ["UTILIZATION_MARGIN_PCT"])
    note(f"utilization {utilization:.1f}% (target {target:.0f}%)")
    if abs(utilization - target) > margin:
        fail(f"utilization {utilization:.1f}% is more than {margin:.0f} points from {target:.0f}%")


# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
def check_pins(block, design, top_layer, supply_layer):
    die = block.getDieArea()
    tech = block.getTech()
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not pins:
            fail(f"port {name} has no pin")
            continue
        supply = bterm.getSigType() in ("POWER", "GROUND")
        ceiling = supply_layer if supply else top_layer
        highest = tech.findLayer(ceiling).getRoutingLevel()
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer.getRoutingLevel() > highest:
                    fail(f"pin {name} on {layer.getName()}, above {ceiling}")
        if supply:
            continue
        side = edge_of(pins[0].getBBox(), die)
        for pattern, wanted in PIN_EDGES[design]:
            if re.match(pattern, name):
                if side != wanted:
                    fail(f"pin {name} on the {side} edge, not the {wanted}")
                break
    note(f"{len(list(block.getBTerms()))} ports checked for edge and layer")


def check_supply_layers(block, top_layer):
    highest = block.getTech().findLayer(top_layer).getRoutingLevel()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getTopLayer()
                else:
                    layer = box.getTechLayer()
                if layer.getRoutingLevel() > highest:
                    fail(f"supply {net.getName()} on {layer.getName()}, above {top_layer}")
                    return


# ----------------------------------------------------------------------------
# Macros face the logic
# ----------------------------------------------------------------------------
# Where a master's west, east, south and north edges go in each orientation.
TURNED = {
    "R0": ("west", "east", "south", "north"),
    "MY": ("east", "west", "south", "north"),
    "MX": ("west", "east", "north", "south"),
    "R180": ("east", "west", "north", "south"),
    "R90": ("south", "north", "east", "west"),
    "R270": ("north", "south", "west", "east"),
}


def pin_side(inst):
    """The macro edge that holds most of its signal pins, after orientation."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    sides = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                gaps = {
                    "west": shape.xMin(),
                    "east": width - shape.xMax(),
                    "south": shape.yMin(),
                    "north": height - shape.yMax(),
                }
                side = min(gaps, key=gaps.get)
                sides[side] = sides.get(side, 0) + 1
    local = max(sides, key=sides.get)
    turned = dict(zip(("west", "east", "south", "north"), TURNED[inst.getOrient()]))
    return turned[local]


def check_macros(block):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    reach = layout_db.to_dbu(block, float(os.environ["MACRO_CHANNEL_UM"]))
    for inst in macros:
        box = inst.getBBox()
        side = pin_side(inst)
        if side == "west":
            probe = (box.xMin() - reach, box.yMin(), box.xMin(), box.yMax())
            outside = box.xMin() - reach < core.xMin()
        elif side == "east":
            probe = (box.xMax(), box.yMin(), box.xMax() + reach, box.yMax())
            outside = box.xMax() + reach > core.xMax()
        elif side == "south":
            probe = (box.xMin(), box.yMin() - reach, box.xMax(), box.yMin())
            outside = box.yMin() - reach < core.yMin()
        else:
            probe = (box.xMin(), box.yMax(), box.xMax(), box.yMax() + reach)
            outside = box.yMax() + reach > core.yMax()
        blocked = [other.getName() for other in macros if other is not inst
                   and other.getBBox().xMin() < probe[2] and probe[0] < other.getBBox().xMax()
                   and other.getBBox().yMin() < probe[3] and probe[1] < other.getBBox().yMax()]
        name = inst.getName().replace("\\", "")
        if outside or blocked:
            fail(f"macro {name} ({inst.getOrient()}) has its pins on the {side},"
                 f" toward {'the core edge' if outside else blocked}")
        else:
            note(f"macro {name:36} {inst.getOrient():3} pins face {side} into logic")
        if inst.getMaster().getName() in os.environ.get("NORTH_EDGE_MACROS", "").split():
            gap = microns(block, core.yMax() - box.yMax())
            if gap > 1.0:
                fail(f"macro {name} stands {gap:.2f} um below the north edge")


# ----------------------------------------------------------------------------
# Keep-out and channels of the cluster
# ----------------------------------------------------------------------------
def check_keepout(block):
    die = block.getDieArea()
    size = layout_db.to_dbu(block, float(os.environ["KEEPOUT_UM"]))
    blockages = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    found = [box for box in blockages
             if box.xMax() - box.xMin() == size and box.yMax() - box.yMin() == size]
    if len(found) != 1:
        fail(f"{len(found)} keep-outs of {size / 1000:.0f} um found")
        return
    box = found[0]
    centre = (box.xMin() + box.xMax()) / 2
    third = die.xMin() + die.dx() / 3
    note(f"keep-out {microns(block, box.xMin()):.1f}..{microns(block, box.xMax()):.1f} um,"
         f" centre {microns(block, centre - third):+.2f} um from a third of the width")
    if box.yMin() != die.yMin() or abs(centre - third) > layout_db.to_dbu(block, 1.0):
        fail("the keep-out is not on the south edge at a third of the width")

    def inside(shape):
        return (shape.xMin() < box.xMax() and box.xMin() < shape.xMax()
                and shape.yMin() < box.yMax() and box.yMin() < shape.yMax())

    cells = [inst.getName() for inst in block.getInsts() if inside(inst.getBBox())]
    if cells:
        fail(f"{len(cells)} instances in the keep-out, such as {cells[0]}")
    lowest = block.getTech().findLayer(os.environ["KEEPOUT_LOWEST_LAYER"]).getRoutingLevel()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or not inside(shape):
                    continue
                if shape.getTechLayer().getRoutingLevel() < lowest:
                    fail(f"{net.getName()} on {shape.getTechLayer().getName()} in the keep-out")
                    return
        for wire in [net.getWire()] if net.getWire() else []:
            if inside(wire.getBBox()):
                fail(f"signal {net.getName()} is routed over the keep-out")
                return


def check_channels(block):
    limit = layout_db.to_dbu(block, float(os.environ["CHANNEL_LIMIT_UM"]))
    boxes = [inst.getBBox() for inst in block.getInsts()
             if inst.getMaster().getName() == "ftnd_part"]
    columns = sorted({(b.xMin(), b.xMax()) for b in boxes})
    rows = sorted({(b.yMin(), b.yMax()) for b in boxes})
    gaps = [columns[k + 1][0] - columns[k][1] for k in range(len(columns) - 1)]
    gaps += [rows[k + 1][0] - rows[k][1] for k in range(len(rows) - 1)]
    note(f"channels {[round(microns(block, g), 3) for g in gaps]} um")
    if any(g > limit or g <= 0 for g in gaps):
        fail(f"a channel lies outside 0 to {microns(block, limit)} um")
    part = boxes[0]
    width, height = part.xMax() - part.xMin(), part.yMax() - part.yMin()
    ratio = max(width, height) / min(width, height)
    if ratio > 1.6:
        fail(f"partitions of aspect {ratio:.2f}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def next_scan_pin(net, scan_out):
    """The SI pin or scan output that a net reaches, through buffers only."""
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getName() == scan_out:
                return bterm
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI" or (inst.getMaster().isBlock() and pin.startswith("scan_in")):
                return iterm
            if PASSING.match(inst.getMaster().getName()):
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        queue.append(out.getNet())
    return None


def check_chains(block):
    """Chains of this level; those that enter a partition are its own."""
    limit = int(os.environ["CHAIN_LIMIT"])
    spread = float(os.environ["CHAIN_SPREAD_PCT"])
    ports = sorted((b for b in block.getBTerms() if b.getName().startswith("scan_in[")),
                   key=lambda b: int(b.getName()[8:-1]))
    lengths = []
    for port in ports:
        scan_out = port.getName().replace("scan_in", "scan_out")
        if port.getNet() is None:
            fail(f"{port.getName()} is not connected")
            continue
        length = 0
        reached = next_scan_pin(port.getNet(), scan_out)
        if isinstance(reached, odb.dbITerm) and reached.getInst().getMaster().isBlock():
            # The partition's own chain must come back out at the matching port.
            inst = reached.getInst()
            back = inst.findITerm(reached.getMTerm().getName().replace("scan_in", "scan_out"))
            if back is None or back.getNet() is None \
                    or not isinstance(next_scan_pin(back.getNet(), scan_out), odb.dbBTerm):
                fail(f"{port.getName()} enters {inst.getName()}, whose chain does not"
                     f" reach {scan_out}")
            continue
        while isinstance(reached, odb.dbITerm) and length < 100000:
            length += 1
            qn = reached.getInst().findITerm("QN")
            if qn is None or qn.getNet() is None:
                fail(f"{port.getName()} stops at {reached.getInst().getName()}"
                     f" ({reached.getInst().getMaster().getName()})")
                break
            reached = next_scan_pin(qn.getNet(), scan_out)
        if not isinstance(reached, odb.dbBTerm):
            fail(f"{port.getName()} does not reach {scan_out} after {length} flops")
        lengths.append(length)

    flops = sum(1 for inst in block.getInsts()
                if inst.getMaster().getName().startswith(os.environ["SCAN_CELL"]))
    note(f"chains {lengths}, {flops} scan flops")
    with open(os.environ["CHAIN_REPORT"], "w") as report:
        report.write(" ".join(str(n) for n in lengths) + "\n")
    if sum(lengths) != flops:
        fail(f"chains hold {sum(lengths)} of {flops} scan flops")

    # Lengths are held together over the whole cluster, with the
    # partitions' chains as their own check reported them.
    every = list(lengths)
    for other in os.environ.get("OTHER_CHAINS", "").split():
        with open(other) as report:
            every += [int(n) for n in report.read().split()]
    if every and max(every) > limit:
        fail(f"a chain holds {max(every)} flops, over {limit}")
    if every and min(every) > 0 and 100.0 * (max(every) / min(every) - 1) > spread:
        fail(f"chain lengths {min(every)} to {max(every)} differ by over {spread:.0f}%")
    note(f"chains over the cluster from {min(every)} to {max(every)} flops")


# ----------------------------------------------------------------------------
# Settings against the locked limits
# ----------------------------------------------------------------------------
def check_settings(design, top_layer):
    with open(os.environ["LIMITS"], "rb") as handle:
        limits = tomllib.load(handle)
    locked = limits["routing"]["top_layer"]
    if top_layer != locked:
        fail(f"the flow routes {design} up to {top_layer}, the limits up to {locked}")
    note(f"top routing layer {top_layer}, as the limits")


def main():
    block = layout_db.load()
    design = block.getName()
    top_layer = os.environ["TOP_LAYER"]
    check_settings(design, top_layer)
    check_outline(block, design)
    check_pins(block, design, top_layer, os.environ["TOP_SUPPLY_LAYER"])
    check_supply_layers(block, os.environ["TOP_SUPPLY_LAYER"])
    check_macros(block)
    if design == "ftnd_cluster":
        check_keepout(block)
        check_channels(block)
    check_chains(block)
    if failures:
        sys.exit(f"check_targets: {len(failures)} failures")
    print("check_targets: PASS")


main()
