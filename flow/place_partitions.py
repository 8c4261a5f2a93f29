# ============================================================================
# place_partitions.py  Partition columns, spine and keep-out of the cluster
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb

import layout_db

# Tall enough that the neck above the keep-out is a 12 um channel.
SPINE_UM = 52.0
CHANNEL_UM = 12.0
KEEPOUT_UM = 40.0
NECK_MARGIN_UM = 10.0
COLUMNS = 4
ROW_UM = 0.27
# Eight sites and nine M5 tracks, so that the partitions' pins land on the
# cluster's tracks.
STEP_UM = 0.432

# Keep-out layers: nothing of the cluster's own below M8.
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def cut_rows(block, box):
    """Rows that cross the keep-out lose that stretch, so no tap lands in it."""
    for row in list(block.getRows()):
        bounds = row.getBBox()
        if bounds.yMin() >= box[3] or bounds.yMax() <= box[1]:
            continue
        if bounds.xMax() <= box[0] or bounds.xMin() >= box[2]:
            continue
        site = row.getSite()
        pitch = row.getSpacing()
        name, orient, direction = row.getName(), row.getOrient(), row.getDirection()
        x, y = row.getOrigin()
        end = bounds.xMax()
        odb.dbRow.destroy(row)
        west_sites = (box[0] - x) // pitch
        if west_sites > 0:
            odb.dbRow.create(block, name + "_west", site, x, y, orient, direction, west_sites, pitch)
        east_x = x + -(-(box[2] - x) // pitch) * pitch
        east_sites = (end - east_x) // pitch
        if east_sites > 0:
            odb.dbRow.create(block, name + "_east", site, east_x, y, orient, direction,
                             east_sites, pitch)


def main():
    block = layout_db.load()
    core = block.getCoreArea()
    die = block.getDieArea()
    row = layout_db.to_dbu(block, ROW_UM)
    step = layout_db.to_dbu(block, STEP_UM)

    # Partitions by their index: u_part(2q) in the south row of column q,
    # u_part(2q+1) above it, so pair q shares one column and one pair clock.
    parts = sorted((inst for inst in block.getInsts()
                    if inst.getMaster().getName() == "ftnd_part"),
                   key=lambda inst: int(inst.getName().replace("u_part", "")))
    if len(parts) != 2 * COLUMNS:
        sys.exit(f"place_partitions: {len(parts)} partitions, not {2 * COLUMNS}")

    width = parts[0].getMaster().getWidth()
    height = parts[0].getMaster().getHeight()
    # Channels are a whole number of steps, and never wider than 12 um.
    channel = layout_db.to_dbu(block, CHANNEL_UM) // step * step
    south = layout_db.snap_up(die.yMin() + layout_db.to_dbu(block, SPINE_UM), core.yMin(), row)
    north = layout_db.snap_up(south + height + channel, core.yMin(), row)
    span = COLUMNS * width + (COLUMNS - 1) * channel
    west = layout_db.snap_up(core.xMin() + (core.dx() - span) // 2, 0, step)

    for index, inst in enumerate(parts):
        column = index // 2
        x = west + column * (width + channel)
        y = north if index % 2 else south
        inst.setOrient("R0")
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        print(f"place_partitions: {inst.getName()} at {x / 1000:8.3f} {y / 1000:8.3f}")

    top = parts[-1].getBBox().yMax()
    if top > core.yMax():
        sys.exit(f"place_partitions: the north row ends {(top - core.yMax()) / 1000} um past the core")

    # Channels carry wires and their repeaters, not logic: soft blockages keep
    # the placer's cells in the spine, while repair may still buffer there.
    boxes = [inst.getBBox() for inst in parts]
    lefts = sorted({b.xMin() for b in boxes})
    rights = sorted({b.xMax() for b in boxes})
    for k in range(COLUMNS - 1):
        channel_box = (rights[k], south, lefts[k + 1], die.yMax())
        odb.dbBlockage.create(block, *channel_box).setSoft()
    south_top = min(b.yMax() for b in boxes if b.yMin() == south)
    odb.dbBlockage.create(block, die.xMin(), south_top, die.xMax(), north).setSoft()

    # Keep-out on the south edge, centred a third of the way in.
    half = layout_db.to_dbu(block, KEEPOUT_UM) // 2
    centre = die.xMin() + die.dx() // 3
    box = (centre - half, die.yMin(), centre + half, die.yMin() + 2 * half)
    odb.dbBlockage.create(block, *box)
    cut_rows(block, box)

    # Spine traffic passes between the keep-out and the south row on M2, M4
    # and M6, so that neck is kept free of logic too.
    neck = layout_db.to_dbu(block, NECK_MARGIN_UM)
    odb.dbBlockage.create(block, box[0] - neck, box[3], box[2] + neck, south).setSoft()
    for name in KEEPOUT_LAYERS:
        odb.dbObstruction.create(block, block.getTech().findLayer(name), *box)
    print(f"place_partitions: keep-out from {box[0] / 1000:.3f} to {box[2] / 1000:.3f} um"
          f" below {box[3] / 1000:.3f} um")

    layout_db.save(block)


main()
