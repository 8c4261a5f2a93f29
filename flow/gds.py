# ============================================================================
# gds.py  GDS of a routed block from its DEF and the cell layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db


def environment_list(name):
    return os.environ.get(name, "").split()


def main():
    def_file = os.environ["IN_DEF"]
    gds_file = os.environ["OUT_GDS"]
    allowed_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

    # LEF and DEF reader
    technology = db.Technology()
    technology.load(os.environ["KLAYOUT_TECH"])
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder, which
    # loses the vias without an error, so every LEF is given by its full path.
    lefdef.lef_files = [os.path.abspath(path) for path in
                        environment_list("TECH_LEF") + environment_list("CELL_LEFS")
                        + environment_list("MACRO_LEFS")]
    lefdef.read_lef_with_def = False
    # Cells come from their own layouts, never from LEF geometry.
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Cell layouts
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in environment_list("CELL_GDS"):
        layout.read(path, merge)

    # Every placed cell must have a layout, but the macros allowed to stay empty.
    used = set()
    for index in top.each_child_cell():
        used.add(index)
    missing = []
    empty = []
    for index in sorted(used):
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if allowed_empty.search(cell.name):
                empty.append(cell.name)
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

    # Stray top cells of the cell libraries
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # No time stamps, so that a rebuild from the same DEF gives the same file.
    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    writer.gds2_write_timestamps = False
    layout.write(gds_file, writer)
    print(f"gds: {gds_file} top {top.name}, {len(used)} cells used, "
          f"empty by choice: {', '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
