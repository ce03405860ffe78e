#!/usr/bin/env python3
"""Which 10-um windows of the die the sign-off command's drc runs checked.

The drc check of the sign-off command cuts each window it checks out of the GDS into a file of its own
(window*.gds in the run's drc folder). This script reads those files, finds for each one the grid window of the
die that it was cut from, and prints the windows that the given runs checked together, as a map and a list.

The die is cut into as many columns and rows as 10-um windows need (442.8 by 88.56 um gives 45 by 9 windows of
9.84 um). The window of a file is the grid window whose box, grown by 0.6 um, wholly contains the most of its
shapes: a cut window also holds shapes that cross its edge, so its bounding box is not the window itself.

Usage: DRC_WINDOWS_JOBS=4 $PYTHON_EXE scripts/drc_windows.py DIE_WIDTH DIE_HEIGHT RUN_FOLDER [RUN_FOLDER ...]
It fails when a folder has no window files, a file cannot be read or holds no shapes, or no square contains
most of a file's shapes. The window found for each file is kept in drc_windows.cache in its folder, keyed by the
file's sha256 and the grid, and reused while both are unchanged.
"""

import glob
import hashlib
import math
import multiprocessing
import os
import sys

import klayout.db as db
import numpy

WINDOW = 10.0
GROW = 0.6


class Miss(Exception):
    pass


def fail(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    sys.exit(1)


def shapes_of(path):
    """Bounding boxes (left, bottom, right, top in um) of every polygon, box and path of the file's top cell."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Miss(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Miss(f"{path}: {len(tops)} top cells")
    boxes = []
    for layer in layout.layer_indexes():
        shapes = tops[0].begin_shapes_rec(layer)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_polygon() or shape.is_box() or shape.is_path() or shape.is_simple_polygon():
                box = shape.bbox().transformed(shapes.trans())
                boxes.append((box.left, box.bottom, box.right, box.top))
            shapes.next()
    if not boxes:
        raise Miss(f"{path}: no shapes")
    return numpy.array(boxes, dtype=float) * layout.dbu


def window_of(path, columns, rows, pitch_x, pitch_y):
    boxes = shapes_of(path)
    total = len(boxes)
    left, bottom, right, top = boxes[:, 0].min(), boxes[:, 1].min(), boxes[:, 2].max(), boxes[:, 3].max()
    best, best_count = None, 0
    for column in range(max(0, int(left // pitch_x) - 1), min(columns, int(right // pitch_x) + 2)):
        for row in range(max(0, int(bottom // pitch_y) - 1), min(rows, int(top // pitch_y) + 2)):
            inside = ((boxes[:, 0] >= column * pitch_x - GROW) & (boxes[:, 1] >= row * pitch_y - GROW)
                      & (boxes[:, 2] <= (column + 1) * pitch_x + GROW) & (boxes[:, 3] <= (row + 1) * pitch_y + GROW))
            count = int(inside.sum())
            if count > best_count:
                best, best_count = (column, row), count
    if best is None or 2 * best_count <= total:
        raise Miss(f"{path}: no window square contains most of its {total} shapes (best {best_count})")
    return best


def main():
    if len(sys.argv) < 4:
        fail(__doc__.strip().splitlines()[-3])
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = math.ceil(width / WINDOW - 1e-9), math.ceil(height / WINDOW - 1e-9)
    pitch_x, pitch_y = width / columns, height / rows
    grid = f"{columns}x{rows}/{pitch_x:.6f}x{pitch_y:.6f}"
    covered = {}
    for folder in sys.argv[3:]:
        files = sorted(glob.glob(os.path.join(folder, "**", "window*.gds"), recursive=True))
        if not files:
            fail(f"{folder}: no window*.gds files")

        # cache
        cache_path = os.path.join(folder, "drc_windows.cache")
        cache = {}
        if os.path.exists(cache_path):
            with open(cache_path) as cache_file:
                for line in cache_file:
                    fields = line.split()
                    if len(fields) == 4 and fields[1] == grid:
                        cache[fields[0]] = (int(fields[2]), int(fields[3]))
        digests = {}
        for path in files:
            with open(path, "rb") as gds:
                digests[path] = hashlib.sha256(gds.read()).hexdigest()
        found = {path: cache[digests[path]] for path in files if digests[path] in cache}
        missing = [path for path in files if path not in found]
        if missing:
            try:
                with multiprocessing.Pool(int(os.environ.get("DRC_WINDOWS_JOBS", "4"))) as pool:
                    found.update(zip(missing, pool.starmap(
                        window_of, [(path, columns, rows, pitch_x, pitch_y) for path in missing])))
            except Miss as miss:
                fail(str(miss))
            with open(cache_path + ".new", "w") as cache_file:
                for path in files:
                    cache_file.write(f"{digests[path]} {grid} {found[path][0]} {found[path][1]}\n")
            os.replace(cache_path + ".new", cache_path)
        windows = set(found.values())
        if len(windows) != len(files):
            fail(f"{folder}: {len(files)} files give {len(windows)} distinct windows")
        for window in windows:
            covered.setdefault(window, []).append(folder)
        print(f"{folder}: {len(files)} windows, {len(covered)} covered with the folders before it")
    print(f"covered {len(covered)} of {columns * rows} windows ({columns} columns of {pitch_x:.2f} um by {rows} rows"
          f" of {pitch_y:.2f} um)")
    print("map, north row first (# checked, . not checked):")
    for row in reversed(range(rows)):
        print(f"  y {row * pitch_y:6.2f} " + "".join("#" if (column, row) in covered else "."
                                                     for column in range(columns)))
    print("not checked, by row (columns counted from 0 at the west edge):")
    for row in range(rows):
        missing = [column for column in range(columns) if (column, row) not in covered]
        print(f"  row {row}: {len(missing)} of {columns}: " + " ".join(str(column) for column in missing))


if __name__ == "__main__":
    main()
