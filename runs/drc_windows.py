#!/usr/bin/env python3
"""Tally the DRC windows drawn by sampled deck runs.

Usage: drc_windows.py NX NY DRC_DIR [DRC_DIR ...]

Each DRC_DIR is the drc/ folder of one sign-off run.  The sign-off's deck
runs on clipped copies of the layout (window*.gds), one for each window
drawn.  This reads each copy, takes the centre of the clipped shapes (the
die boundary and shapes that the clip leaves at full width or height are
left out) and maps it to the NX x NY grid of windows over the die.  It
prints one line per run folder with the window indices drawn, and a last
line with the number of distinct windows drawn at least once.  A copy
whose centre it cannot find makes it exit 1.
"""
import glob
import os
import statistics
import sys

import klayout.db as db


def window_of(path, nx, ny):
    lay = db.Layout()
    lay.read(path)
    top = lay.top_cell()
    die = top.dbbox()
    xs, ys = [], []
    for li in lay.layer_indexes():
        box = db.Region(top.begin_shapes_rec(li)).bbox().to_dtype(lay.dbu)
        if box.empty():
            continue
        if box.width() < 0.5 * die.width():
            xs.append(box.center().x)
        if box.height() < 0.5 * die.height():
            ys.append(box.center().y)
    if not xs or not ys:
        raise SystemExit(f"drc_windows: no clipped shapes in {path}")
    cx, cy = statistics.median(xs), statistics.median(ys)
    ix = min(nx - 1, int((cx - die.left) / (die.width() / nx)))
    iy = min(ny - 1, int((cy - die.bottom) / (die.height() / ny)))
    return iy * nx + ix


def main():
    nx, ny = int(sys.argv[1]), int(sys.argv[2])
    seen = set()
    for d in sys.argv[3:]:
        files = sorted(glob.glob(os.path.join(d, "window*.gds")))
        if not files:
            raise SystemExit(f"drc_windows: no window copies in {d}")
        drawn = sorted({window_of(f, nx, ny) for f in files})
        if len(drawn) != len(files):
            raise SystemExit(f"drc_windows: {len(files)} copies map to "
                             f"{len(drawn)} windows in {d}")
        seen.update(drawn)
        print(d, len(drawn), " ".join(map(str, drawn)))
    print(f"distinct {len(seen)} of {nx * ny}")


if __name__ == "__main__":
    main()
