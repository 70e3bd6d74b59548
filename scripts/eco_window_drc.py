#!/usr/bin/env python3
"""Stand-in for a DRC window that no draw of sign-off's drc check reaches: does the ECO add a marker?

Sign-off's drc check runs the flow's KLayout deck on a draw of the die's windows, and some windows
that hold a change of the ECO are in no draw that any seed gives. For such a window this script
clips the GDS before and after the ECO to the window with a halo, runs the same flow deck
(platforms/asap7/drc/asap7.lydrc of OpenROAD flow scripts) on both clips, and compares the
markers that lie inside the window, rule by rule and place by place. A marker in the ECO's clip
that the clip before the ECO does not have fails the check. It judges only what the ECO changed,
not the rules that sign-off judges: a marker that both clips share is not counted.

Usage: scripts/eco_window_drc.py BEFORE.gds AFTER.gds --die W H --window COLUMN ROW --work DIR
"""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as kdb

WINDOW_UM = 10.0
HALO_UM = 2.0
DECK_MINUTES = 30


class CheckFailed(Exception):
    pass


def clip(path, box, output):
    if not path.is_file():
        raise CheckFailed(f"no GDS {path}")
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckFailed(f"{path} has {len(tops)} top cells")
    clipped = layout.clip(tops[0].cell_index(), box.to_itype(layout.dbu))
    cell = layout.cell(clipped)
    cell.name = tops[0].name
    # drop the original tree and keep the clip as the only top cell
    layout.delete_cell_rec(tops[0].cell_index())
    layout.write(str(output))
    return layout.dbu


def run_deck(deck, gds, report, log):
    klayout = shutil.which("klayout")
    if not klayout:
        raise CheckFailed("no klayout")
    command = [klayout, "-b", "-zz", "-rd", f"in_gds={gds}", "-rd", f"report_file={report}", "-r", str(deck)]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=60 * DECK_MINUTES)
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"the deck ran over {DECK_MINUTES} min on {gds}") from None
    if result.returncode != 0:
        raise CheckFailed(f"the deck exited {result.returncode} on {gds} (log {log})")
    if not report.is_file():
        raise CheckFailed(f"the deck wrote no report for {gds} (log {log})")


def markers(report, window):
    """Markers inside the window (um) as a count by (rule, rounded place)."""
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CheckFailed(f"{report}: {error}") from None
    categories = root.find("categories")
    if categories is None or not len(categories):
        raise CheckFailed(f"{report} lists no rule")
    found = Counter()
    items = root.find("items")
    if items is None:
        raise CheckFailed(f"{report} has no items section")
    for item in items:
        rule = item.findtext("category", "").strip("'")
        for value in item.iter("value"):
            text = (value.text or "").strip()
            kind, _, body = text.partition(": ")
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", body)]
            if len(numbers) < 2 or len(numbers) % 2:
                raise CheckFailed(f"{report}: unparsed marker '{text[:80]}'")
            xs, ys = numbers[0::2], numbers[1::2]
            centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            if window.left <= centre[0] < window.right and window.bottom <= centre[1] < window.top:
                found[(rule, round(centre[0], 3), round(centre[1], 3), kind)] += 1
    return found, len(categories)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--die", type=float, nargs=2, required=True)
    parser.add_argument("--window", type=int, nargs=2, required=True, metavar=("COLUMN", "ROW"))
    parser.add_argument("--deck", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/drc/asap7.lydrc")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    if not args.deck.is_file():
        raise CheckFailed(f"no deck {args.deck}")
    columns, rows = math.ceil(args.die[0] / WINDOW_UM), math.ceil(args.die[1] / WINDOW_UM)
    column, row = args.window
    if not (0 <= column < columns and 0 <= row < rows):
        raise CheckFailed(f"window ({column}, {row}) lies outside the die's {columns} by {rows}")
    width, height = args.die[0] / columns, args.die[1] / rows
    window = kdb.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
    args.work.mkdir(parents=True, exist_ok=True)
    found = {}
    for name, path in (("before", args.before), ("after", args.after)):
        gds = args.work / f"{name}.gds"
        clip(path, window.enlarged(HALO_UM, HALO_UM), gds)
        report = args.work / f"{name}.lyrdb"
        report.unlink(missing_ok=True)
        run_deck(args.deck, gds, report, args.work / f"{name}.log")
        found[name] = markers(report, window)
    (before, rules), (after, _) = found["before"], found["after"]
    new = after - before
    print(f"window ({column}, {row}), x {window.left:.2f} to {window.right:.2f} um, y {window.bottom:.2f} to "
          f"{window.top:.2f} um: deck of {rules} rules; {sum(before.values())} markers inside before the ECO, "
          f"{sum(after.values())} after")
    by_rule = Counter(key[0] for key in after.elements())
    print("after, by rule: " + (", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items())) or "none"))
    if new:
        for (rule, x, y, kind), count in sorted(new.items()):
            print(f"  new: {rule} at ({x}, {y}) {kind} x{count}")
        print(f"ECO_WINDOW_DRC FAIL: {sum(new.values())} markers that the window did not have before the ECO")
        sys.exit(1)
    print("ECO_WINDOW_DRC PASS: no marker that the window did not have before the ECO")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as error:
        print(f"ECO_WINDOW_DRC FAIL: {error}")
        sys.exit(1)
