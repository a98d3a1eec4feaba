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


def main(folders):
    if not folders:
        raise SystemExit(__doc__)
    seen = set()
    for folder in folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            raise SystemExit(f"drc windows: no window*.gds in {folder}")
        keys = {window_key(path) for path in files}
        new = keys - seen
        seen |= keys
        print(f"drc windows: {folder}: {len(files)} windows, {len(new)} not drawn before, {len(seen)} in all")
    print(f"drc windows: {len(seen)} distinct windows in {len(folders)} runs")


if __name__ == "__main__":
    main(sys.argv[1:])
