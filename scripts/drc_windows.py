#!/usr/bin/env python3
"""Count the die windows that sign-off's sampled DRC runs drew.

Sign-off's DRC on ASAP7 runs the deck on a sample of the die's windows and
leaves each window's clip as window*.gds in its drc folder. Given the drc
folders of several runs (other --seed draws of the same layout), this prints
how many windows each run drew and how many distinct windows they drew
together. A clip keeps whole the long wires that cross its window, so a
window is known by the bounding boxes of its shapes on every layer, which a
second draw of the same window repeats. It judges nothing: each run's
verdict is sign-off's own.

Run it with the Python that has the klayout module ($PYTHON_EXE):

    $PYTHON_EXE scripts/drc_windows.py build/signoff-compact/drc build/drc-seeds/compact-2/drc ...

With --points FILE (a table with tab-separated columns, a header line and
columns x_um and y_um, such as the metal fix's spares report), it also says
for each point whether a drawn window holds it. A window's box is taken as
the overlap of the boxes of its V1, V2 and V3 cuts (ASAP7's GDS layers 21, 25
and 35): cuts are small, so the clip cuts them at the window's edge, where
wires run on and cells are kept whole. A window at an SRAM's edge, where cuts
stop short, so reads smaller than it is, and one with no such cut (over an
SRAM, say) holds no point, so the count of points held is a lower bound.
"""
import glob
import os
import sys

import klayout.db as db


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    key = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        info = layout.get_info(index)
        key.append((info.layer, info.datatype) + tuple(round(v, 3) for v in (box.left, box.bottom, box.right, box.top)))
    if not key:
        raise SystemExit(f"drc windows: no shapes in {path}")
    return tuple(sorted(key))


CUT_LAYERS = ((21, 0), (25, 0), (35, 0))


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in CUT_LAYERS or top.dbbox_per_layer(index).empty():
            continue
        box = top.dbbox_per_layer(index) if box is None else box & top.dbbox_per_layer(index)
    if box is None or box.empty():
        return None
    return (box.left, box.bottom, box.right, box.top)


def read_points(path):
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle]
    header = lines[0]
    if "x_um" not in header or "y_um" not in header:
        raise SystemExit(f"drc windows: no x_um and y_um columns in {path}")
    x, y = header.index("x_um"), header.index("y_um")
    points = []
    for number, fields in enumerate(lines[1:], 2):
        if fields == [""]:
            break
        try:
            points.append((fields[0], float(fields[x]), float(fields[y])))
        except (IndexError, ValueError):
            raise SystemExit(f"drc windows: can't read line {number} of {path}")
    if not points:
        raise SystemExit(f"drc windows: no points in {path}")
    return points


def main(args):
    points = None
    if len(args) >= 2 and args[0] == "--points":
        points = read_points(args[1])
        args = args[2:]
    if not args:
        raise SystemExit(__doc__)
    seen = set()
    boxes = []
    for folder in args:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            raise SystemExit(f"drc windows: no window*.gds in {folder}")
        keys = {window_key(path) for path in files}
        new = keys - seen
        seen |= keys
        print(f"drc windows: {folder}: {len(files)} windows, {len(new)} not drawn before, {len(seen)} in all")
        if points is not None:
            boxes += [window_box(path) for path in files]
    print(f"drc windows: {len(seen)} distinct windows in {len(args)} runs")
    if points is not None:
        empty = sum(box is None for box in boxes)
        boxes = [box for box in boxes if box is not None]
        print(f"drc windows: {empty} of {empty + len(boxes)} windows drawn have no V1, V2 or V3 cut and hold no point")
        held = 0
        for name, x, y in points:
            inside = any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in boxes)
            held += inside
            print(f"drc windows: {name} at ({x:.2f}, {y:.2f}) {'in a drawn window' if inside else 'in no drawn window'}")
        print(f"drc windows: {held} of {len(points)} points in a drawn window")


if __name__ == "__main__":
    main(sys.argv[1:])
