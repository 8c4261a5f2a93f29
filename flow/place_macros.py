# ============================================================================
# place_macros.py  SRAM row along the partition's north edge
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import layout_db

# West to east. Every macro has its pins on its west edge, so MY turns them
# east. Each engine's pair and the shared pair face a channel of logic
# between them, and the unpinned edges abut.
ROW = [
    ("fakeram_256x64", r"memory\[0\]\.u_fwd_ram", "MY"),
    ("fakeram7_64x28", r"memory\[0\]\.u_smp_ram", "R0"),
    ("fakeram7_64x28", r"u_llr1_ram", "MY"),
    ("fakeram7_64x28", r"u_out_ram", "R0"),
    ("fakeram7_64x28", r"memory\[1\]\.u_smp_ram", "MY"),
    ("fakeram_256x64", r"memory\[1\]\.u_fwd_ram", "R0"),
]
CHANNEL_AFTER = {0, 2, 4}

# M4 pins lie on the track pitch from the macro's origin.
PIN_PITCH_UM = 0.048
SITE_WIDTH_UM = 0.054


def find_macros(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    chosen = []
    for master, pattern, orient in ROW:
        candidates = [
            inst for inst in macros
            if inst.getMaster().getName() == master
            and inst not in [c for c, _ in chosen]
            and re.search(pattern, inst.getName().replace("\\", ""))
        ]
        if len(candidates) != 1:
            names = [inst.getName() for inst in candidates]
            sys.exit(f"place_macros: {master} /{pattern}/ matches {names}")
        chosen.append((candidates[0], orient))
    left = set(macros) - {inst for inst, _ in chosen}
    if left:
        sys.exit(f"place_macros: no slot for {[inst.getName() for inst in left]}")
    return chosen


def main():
    block = layout_db.load()
    core = block.getCoreArea()
    row = find_macros(block)

    widths = [inst.getMaster().getWidth() for inst, _ in row]
    site = layout_db.to_dbu(block, SITE_WIDTH_UM)
    channel = (core.dx() - sum(widths) - len(row) * site) // len(CHANNEL_AFTER)
    pitch = layout_db.to_dbu(block, PIN_PITCH_UM)

    # Macros after a channel start on the site grid; a macro whose unpinned
    # edge meets its neighbour abuts it exactly, since a gap of a few nm
    # between their obstructions breaks the spacing rules of M1 to M4.
    x = core.xMin()
    for index, (inst, orient) in enumerate(row):
        master = inst.getMaster()
        y = layout_db.snap_down(core.yMax() - master.getHeight(), 0, pitch)
        if index == 0 or index - 1 in CHANNEL_AFTER:
            x = layout_db.snap_up(x, core.xMin(), site)
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        print(f"place_macros: {inst.getName():48} {master.getName():16} {orient:3}"
              f" at {x / 1000:8.3f} {y / 1000:8.3f}")
        x += master.getWidth()
        if index in CHANNEL_AFTER:
            x += channel

    last = row[-1][0].getBBox()
    if last.xMax() > core.xMax():
        sys.exit(f"place_macros: the row ends {last.xMax() - core.xMax()} dbu past the core")
    layout_db.save(block)


main()
