# ============================================================================
# layout_db.py  Reading, snapping and writing floorplans as DEF
# ============================================================================

import os

import odb


def load():
    """Read the views and the DEF named by the environment."""
    db = odb.dbDatabase.create()
    views = [os.environ["TECH_LEF"]]
    views += os.environ["CELL_LEFS"].split()
    views += os.environ["MACRO_LEFS"].split()
    for lef in views:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), os.environ["IN_DEF"])
    return db.getChip().getBlock()


def save(block):
    odb.write_def(block, os.environ["OUT_DEF"])


def to_dbu(block, microns):
    return int(round(microns * block.getDbUnitsPerMicron()))


def snap_down(value, origin, pitch):
    return origin + (value - origin) // pitch * pitch


def snap_up(value, origin, pitch):
    return origin - (origin - value) // pitch * pitch


def track_positions(block, layer_name):
    """Centre lines of the layer's preferred tracks, across its direction."""
    layer = block.getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "VERTICAL":
        return sorted(grid.getGridX())
    return sorted(grid.getGridY())


def place_pin(block, bterm, layer_name, edge, position, depth_um=0.3):
    """A pin shape on the die edge, centred on one track."""
    layer = block.getTech().findLayer(layer_name)
    die = block.getDieArea()
    half = layer.getWidth() // 2
    depth = to_dbu(block, depth_um)
    if edge == "south":
        box = (position - half, die.yMin(), position + half, die.yMin() + depth)
    elif edge == "north":
        box = (position - half, die.yMax() - depth, position + half, die.yMax())
    elif edge == "west":
        box = (die.xMin(), position - half, die.xMin() + depth, position + half)
    else:
        box = (die.xMax() - depth, position - half, die.xMax(), position + half)
    for old in list(bterm.getBPins()):
        odb.dbBPin.destroy(old)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")
