#!/usr/bin/env python3
"""Union of the DRC windows that several draws of sign-off's drc check covered.

Each draw (signoff run ... --only drc --seed N --out FOLDER) checks a sample of the die's
10 um windows and leaves each window's GDS in its drc folder. This script reads the extent of
every window GDS in the folders given, and reports how many distinct windows the draws cover
together, out of the die's count.
"""

import argparse
import json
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
    side votes, with the area of its extent, for the grid square of the die (columns by rows)
    that holds the extent's centre, so that a small cell at the window's edge does not outvote
    the wires over a macro; the window is the square that holds at least VOTE_SHARE of the
    votes.
    """
    drc = folder / "drc"
    if not drc.is_dir():
        raise CheckFailed(f"no drc folder in {folder}")
    # the window files are written before the deck runs, so only a finished, passing draw counts
    report = folder / "report.json"
    if not report.is_file():
        raise CheckFailed(f"{folder} has no report.json: the draw has not finished")
    status = json.loads(report.read_text()).get("checks", {}).get("drc", {}).get("status")
    if status != "pass":
        raise CheckFailed(f"the drc check of {folder} did not pass (status {status})")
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
        layers = 0
        for index in layout.layer_indexes():
            box = tops[0].dbbox_per_layer(index)
            if box.empty() or box.width() > width + 2 * HALO_UM or box.height() > height + 2 * HALO_UM:
                continue
            centre = box.center()
            votes[(math.floor(centre.x / width), math.floor(centre.y / height))] += box.area()
            layers += 1
        if layers < LEAST_LAYERS:
            raise CheckFailed(f"{path}: {layers} layers fit one window, fewer than {LEAST_LAYERS}")
        (column, row), weight = votes.most_common(1)[0]
        if weight < VOTE_SHARE * sum(votes.values()):
            raise CheckFailed(f"{path}: the layers name {len(votes)} squares, the most with "
                              f"{100 * weight / sum(votes.values()):.0f}% of their extents' area")
        if not (0 <= column < columns and 0 <= row < rows):
            raise CheckFailed(f"{path}: window ({column}, {row}) lies outside the die")
        positions.add((column, row))
    if len(positions) != len(files):
        raise CheckFailed(f"{drc}: {len(files)} window files at only {len(positions)} positions")
    return positions


WINDOW_GLOB = "*.gds"


def read_list(path):
    """Windows of earlier draws, from a list that this script wrote: draw, column, row."""
    draws = {}
    if not path.is_file():
        return draws
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise CheckFailed(f"{path}:{number}: unparsed line")
        try:
            draws.setdefault(fields[0], set()).add((int(fields[1]), int(fields[2])))
        except ValueError:
            raise CheckFailed(f"{path}:{number}: unparsed window") from None
    return draws


def write_list(path, draws, die):
    lines = [f"# DRC windows checked by each draw of sign-off's drc check on the final layout, die {die[0]:g} x "
             f"{die[1]:g} um; written by scripts/drc_windows.py --list",
             "# draw\tcolumn\trow"]
    for draw in sorted(draws):
        lines += [f"{draw}\t{column}\t{row}" for column, row in sorted(draws[draw])]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", type=Path, nargs="*", help="output folders of drc runs")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH_UM", "HEIGHT_UM"))
    parser.add_argument("--list", type=Path, help="windows of earlier draws, by draw; the folders' draws are added")
    args = parser.parse_args()
    columns, rows = math.ceil(args.die[0] / WINDOW_UM), math.ceil(args.die[1] / WINDOW_UM)
    total = columns * rows
    draws = read_list(args.list) if args.list else {}
    for folder in args.folders:
        positions = window_boxes(folder, columns, rows, args.die)
        name = folder.name
        if name in draws and draws[name] != positions:
            raise CheckFailed(f"draw {name} is listed with other windows than {folder} holds")
        draws[name] = positions
    if not draws:
        raise CheckFailed("no draw given")
    union = set()
    for name in sorted(draws):
        new = draws[name] - union
        union |= draws[name]
        print(f"{name}: {len(draws[name])} windows, {len(new)} new, {len(union)} of {total} so far")
    missing = sorted(set((column, row) for column in range(columns) for row in range(rows)) - union)
    print(f"never checked (column, row): {missing if len(missing) <= 40 else str(missing[:40]) + ' ...'}")
    if args.list:
        write_list(args.list, draws, args.die)
    print(f"DRC_WINDOWS {len(union)} of {total} windows covered by {len(draws)} draws")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as error:
        print(f"DRC_WINDOWS FAIL: {error}")
        sys.exit(1)
