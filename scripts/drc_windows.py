#!/usr/bin/env python3
"""Union of the DRC windows that several draws of sign-off's drc check covered.

Each draw (signoff run ... --only drc --seed N --out FOLDER) checks a sample of the die's
10 um windows and leaves each window's GDS in its drc folder. This script reads the extent of
every window GDS in the folders given, and reports how many distinct windows the draws cover
together, out of the die's count.
"""

import argparse
import math
import sys
from collections import Counter
from pathlib import Path

import klayout.db as kdb

WINDOW_UM = 10.0
# how far the shapes of a window file may reach past the window
HALO_UM = 5.0
# share of the layers that must name a window's square
VOTE_SHARE = 0.8
# a window's file has at least this many layers that fit one window; the whole die has few
LEAST_LAYERS = 10


class CheckFailed(Exception):
    pass


def window_boxes(folder, columns, rows, die):
    """Grid positions of the window GDS files below one drc folder.

    A window's file holds, flat, every shape that touches the window, so each layer's extent
    reaches past it by the cells and wires that cross its edge, and long wires and the die
    boundary much further. Each layer whose extent fits in a window widened by HALO_UM on each
    side votes for the grid square of the die (columns by rows) that holds its centre, and the
    window is the square that at least VOTE_SHARE of them name.
    """
    drc = folder / "drc"
    if not drc.is_dir():
        raise CheckFailed(f"no drc folder in {folder}")
    files = sorted(drc.glob(WINDOW_GLOB))
    if not files:
        raise CheckFailed(f"no window GDS in {drc}")
    width, height = die[0] / columns, die[1] / rows
    positions = set()
    for path in files:
        layout = kdb.Layout()
        layout.read(str(path))
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckFailed(f"{path} has {len(tops)} top cells")
        votes = Counter()
        for index in layout.layer_indexes():
            box = tops[0].dbbox_per_layer(index)
            if box.empty() or box.width() > width + 2 * HALO_UM or box.height() > height + 2 * HALO_UM:
                continue
            centre = box.center()
            votes[(math.floor(centre.x / width), math.floor(centre.y / height))] += 1
        if sum(votes.values()) < LEAST_LAYERS:
            raise CheckFailed(f"{path}: {sum(votes.values())} layers fit one window, fewer than {LEAST_LAYERS}")
        (column, row), count = votes.most_common(1)[0]
        if count < VOTE_SHARE * sum(votes.values()):
            raise CheckFailed(f"{path}: the layers name {len(votes)} squares, the most named by {count} "
                              f"of {sum(votes.values())}")
        if not (0 <= column < columns and 0 <= row < rows):
            raise CheckFailed(f"{path}: window ({column}, {row}) lies outside the die")
        positions.add((column, row))
    if len(positions) != len(files):
        raise CheckFailed(f"{drc}: {len(files)} window files at only {len(positions)} positions")
    return positions


WINDOW_GLOB = "*.gds"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", type=Path, nargs="+", help="output folders of drc runs")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH_UM", "HEIGHT_UM"))
    args = parser.parse_args()
    columns, rows = math.ceil(args.die[0] / WINDOW_UM), math.ceil(args.die[1] / WINDOW_UM)
    total = columns * rows
    union = set()
    for folder in args.folders:
        positions = window_boxes(folder, columns, rows, args.die)
        new = positions - union
        union |= positions
        print(f"{folder}: {len(positions)} windows, {len(new)} new, {len(union)} of {total} so far")
    missing = sorted(set((column, row) for column in range(columns) for row in range(rows)) - union)
    print(f"never checked (column, row): {missing if len(missing) <= 40 else str(missing[:40]) + ' ...'}")
    print(f"DRC_WINDOWS {len(union)} of {total} windows covered by {len(args.folders)} draws")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as error:
        print(f"DRC_WINDOWS FAIL: {error}")
        sys.exit(1)
