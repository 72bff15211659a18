#!/usr/bin/env python3
"""Count the distinct deck windows that several draws of the sign-off command's drc check ran on."""
import argparse
import glob
import os
import sys

import klayout.db as db


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    boxes = []
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        # the die boundary layer spans every window
        if box.empty() or box == die:
            continue
        boxes.append((layout.get_info(layer).to_s(), box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise ValueError(f"{path}: no clipped shapes, so the window can't be placed")
    return tuple(sorted(boxes))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="--out folders of drc runs (each holds drc/window*.gds)")
    arguments = parser.parse_args()

    seen = set()
    for folder in arguments.folders:
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not paths:
            print(f"FAIL {folder}: no window files", file=sys.stderr)
            return 1
        keys = {window_key(path) for path in paths}
        if len(keys) != len(paths):
            print(f"FAIL {folder}: {len(paths)} windows but {len(keys)} distinct", file=sys.stderr)
            return 1
        new = len(keys - seen)
        seen |= keys
        print(f"{folder}: {len(paths)} windows, {new} not in an earlier folder")
    print(f"distinct windows: {len(seen)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
