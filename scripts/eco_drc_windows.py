#!/usr/bin/env python3
"""DRC windows that hold a change of an ECO, and whether draws of sign-off's drc check covered them.

The ECO's GDS is compared with the GDS it started from. A cell instance that is in one and not
the other (by cell and placement) is a change over its cell's extent: an added or removed logic
cell, flop, buffer or fill cell. A shape of the top cell, where the routing lies, that is in one
and not the other, layer by layer, is a change over its own extent: a rerouted wire or via. Each
window of the die's grid (the grid of scripts/drc_windows.py) that such an extent overlaps holds
a change.

With --list (the windows of the ECO's draws, written by scripts/drc_windows.py --list) the
script reports the changed windows that no draw checked, and fails while any is left.
"""

import argparse
import math
import sys
from collections import Counter
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_windows import CheckFailed, read_list  # noqa: E402

WINDOW_UM = 10.0


def read_gds(path):
    if not path.is_file():
        raise CheckFailed(f"no GDS {path}")
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckFailed(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def instances(layout, top):
    """The top cell's instances (cells and vias) as a count by (cell, placement), and their extents in um."""
    placed = Counter()
    extents = {}
    for instance in top.each_inst():
        if instance.is_regular_array():
            raise CheckFailed(f"array instance of {instance.cell.name} in the top cell")
        key = (instance.cell.name, str(instance.dcplx_trans))
        placed[key] += 1
        extents[key] = instance.dbbox()
    return placed, extents


def top_shapes(layout, top):
    """The top cell's own shapes (wires, vias, pins), merged, by layer."""
    shapes = {}
    for index in layout.layer_indexes():
        region = kdb.Region(top.shapes(index))
        if not region.is_empty():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = region
    return shapes


def windows_of(box, columns, rows, width, height):
    """Grid squares that a box in um overlaps with some area."""
    first_column = max(0, math.floor(box.left / width))
    last_column = min(columns - 1, math.ceil(box.right / width) - 1)
    first_row = max(0, math.floor(box.bottom / height))
    last_row = min(rows - 1, math.ceil(box.top / height) - 1)
    return {(column, row) for column in range(first_column, last_column + 1)
            for row in range(first_row, last_row + 1)}


def changed_windows(before_path, after_path, die):
    before, before_top = read_gds(before_path)
    after, after_top = read_gds(after_path)
    if before_top.name != after_top.name:
        raise CheckFailed(f"top cells {before_top.name} and {after_top.name} differ")
    if abs(before.dbu - after.dbu) > 1e-12:
        raise CheckFailed("the two GDS files have different database units")
    columns, rows = math.ceil(die[0] / WINDOW_UM), math.ceil(die[1] / WINDOW_UM)
    width, height = die[0] / columns, die[1] / rows
    extent = after_top.dbbox()
    if extent.left < -1 or extent.bottom < -1 or extent.right > die[0] + 1 or extent.top > die[1] + 1:
        raise CheckFailed(f"the ECO's GDS reaches {extent}, outside the die of {die[0]:g} x {die[1]:g} um")
    windows = {"cells": set(), "wires": set()}
    counts = {}
    (old, old_extents), (new, new_extents) = instances(before, before_top), instances(after, after_top)
    if not old or not new:
        raise CheckFailed("a GDS has no cell instances in its top cell")
    removed = old - new
    added = new - old
    counts["instances removed"] = sum(removed.values())
    counts["instances added"] = sum(added.values())
    for key in removed:
        windows["cells"] |= windows_of(old_extents[key], columns, rows, width, height)
    for key in added:
        windows["cells"] |= windows_of(new_extents[key], columns, rows, width, height)
    old_shapes, new_shapes = top_shapes(before, before_top), top_shapes(after, after_top)
    if not old_shapes or not new_shapes:
        raise CheckFailed("a GDS has no shapes in its top cell")
    polygons = 0
    for layer in sorted(set(old_shapes) | set(new_shapes)):
        empty = kdb.Region()
        difference = old_shapes.get(layer, empty) ^ new_shapes.get(layer, empty)
        for polygon in difference.each():
            box = polygon.bbox().to_dtype(after.dbu)
            windows["wires"] |= windows_of(box, columns, rows, width, height)
            polygons += 1
    counts["top-cell polygons changed"] = polygons
    return windows, counts, columns, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path, help="GDS that the ECO started from")
    parser.add_argument("after", type=Path, help="GDS of the ECO")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH_UM", "HEIGHT_UM"))
    parser.add_argument("--list", type=Path, help="windows of the ECO's draws, by draw")
    parser.add_argument("--output", type=Path, help="changed windows, one per line: column, row, kind")
    args = parser.parse_args()
    windows, counts, columns, rows = changed_windows(args.before, args.after, args.die)
    changed = windows["cells"] | windows["wires"]
    print(", ".join(f"{name} {count}" for name, count in counts.items()))
    print(f"changed windows: {len(changed)} of {columns * rows} ({len(windows['cells'])} with a changed cell, "
          f"{len(windows['wires'])} with a changed wire)")
    if not changed:
        raise CheckFailed("the two GDS files hold the same cells and wires")
    if args.output:
        lines = [f"# windows of the die's grid ({columns} by {rows}) that hold a change of the ECO; "
                 "written by scripts/eco_drc_windows.py", "# column\trow\tkind"]
        for column, row in sorted(changed):
            kind = "+".join(name for name in ("cells", "wires") if (column, row) in windows[name])
            lines.append(f"{column}\t{row}\t{kind}")
        args.output.write_text("\n".join(lines) + "\n")
    if not args.list:
        print(f"ECO_DRC_WINDOWS {len(changed)} changed windows, no draws given")
        return
    draws = read_list(args.list)
    if not draws:
        raise CheckFailed(f"{args.list} lists no draw")
    covered = set().union(*draws.values())
    open_windows = sorted(changed - covered)
    print(f"draws: {len(draws)} ({', '.join(sorted(draws))}), covering {len(changed & covered)} of the "
          f"{len(changed)} changed windows")
    if open_windows:
        print(f"changed windows no draw checked (column, row): {open_windows}")
        print(f"ECO_DRC_WINDOWS FAIL: {len(open_windows)} of {len(changed)} changed windows unchecked")
        sys.exit(1)
    print(f"ECO_DRC_WINDOWS PASS: all {len(changed)} changed windows checked by {len(draws)} draws")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as error:
        print(f"ECO_DRC_WINDOWS FAIL: {error}")
        sys.exit(1)
