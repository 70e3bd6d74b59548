#!/usr/bin/env python3
"""Picture of an ECO's changes over the die: runs/lane_fault_eco.png.

Draws the die, the macros and the windows of the DRC grid that hold a change, with the cells
that the ECO added (red) and removed (blue) and the wires it changed (yellow), from the GDS it
started from and the ECO's GDS (scripts/eco_drc_windows.py finds the changes).

Usage: python3 flow/eco_image.py BEFORE.gds AFTER.gds --die WIDTH_UM HEIGHT_UM --macro-lef LEF [--output PNG]
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from eco_drc_windows import WINDOW_UM, CheckFailed, changed_windows, instances, read_gds, top_shapes  # noqa: E402

MACRO = "fakeregfile_128x64"


def ring(box, dbu, width_um=0.3):
    """The outline of a box as a region of solid shapes."""
    outer = kdb.Region(box.to_itype(dbu))
    return outer - outer.sized(-round(width_um / dbu))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--die", type=float, nargs=2, required=True)
    parser.add_argument("--macro-lef", type=Path, required=True, help="the kit's LEF of the table macro")
    parser.add_argument("--output", type=Path, default=Path("runs/lane_fault_eco.png"))
    args = parser.parse_args()
    windows, _, columns, rows = changed_windows(args.before, args.after, args.die)
    before, before_top = read_gds(args.before)
    after, after_top = read_gds(args.after)
    (old, old_extents), (new, new_extents) = instances(before, before_top), instances(after, after_top)

    picture = kdb.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("eco")
    layers = {name: picture.layer(number, 0) for number, name in
              enumerate(["die", "macro", "window", "wire", "removed", "added"], 1)}
    top.shapes(layers["die"]).insert(ring(kdb.DBox(0, 0, *args.die), picture.dbu))
    # the macros have no layout in the GDS: their outline comes from the kit's LEF
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", args.macro_lef.read_text(), re.M)
    if not size:
        raise CheckFailed(f"no SIZE in {args.macro_lef}")
    outline = kdb.DBox(0, 0, float(size.group(1)), float(size.group(2)))
    macros = [instance for instance in after_top.each_inst() if instance.cell.name == MACRO]
    if not macros:
        raise CheckFailed(f"no {MACRO} in {args.after}")
    for instance in macros:
        top.shapes(layers["macro"]).insert(outline.transformed(instance.dcplx_trans))
    width, height = args.die[0] / columns, args.die[1] / rows
    for column, row in windows["cells"] | windows["wires"]:
        top.shapes(layers["window"]).insert(ring(kdb.DBox(column * width, row * height,
                                                          (column + 1) * width, (row + 1) * height), picture.dbu))
    for key in old - new:
        if "via" not in key[0].lower() and "FILL" not in key[0] and "DECAP" not in key[0]:
            top.shapes(layers["removed"]).insert(old_extents[key])
    for key in new - old:
        if "via" not in key[0].lower() and "FILL" not in key[0] and "DECAP" not in key[0]:
            top.shapes(layers["added"]).insert(new_extents[key])
    old_shapes, new_shapes = top_shapes(before, before_top), top_shapes(after, after_top)
    for layer in set(old_shapes) | set(new_shapes):
        if not 30 <= layer[0] <= 70:  # M3 to M7, where the signal wires lie
            continue
        empty = kdb.Region()
        difference = new_shapes.get(layer, empty) - old_shapes.get(layer, empty)
        for polygon in difference.each():
            top.shapes(layers["wire"]).insert(polygon.to_dtype(after.dbu).to_itype(picture.dbu))

    view = klay.LayoutView()
    index = view.show_layout(picture, False)
    # the last layer of the list is drawn on top
    style = {"die": 0x999999, "macro": 0x444444, "window": 0x3d85c6, "wire": 0xf1c232,
             "removed": 0x6fa8dc, "added": 0xe06666}
    for name in style:
        layer = layers[name]
        info = picture.get_info(layer)
        properties = klay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = properties.frame_color = style[name]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(kdb.DBox(-2, -2, args.die[0] + 2, args.die[1] + 2))
    view.save_image(str(args.output), 960, 620)
    print(f"ECO_IMAGE {args.output}: {len(windows['cells'] | windows['wires'])} windows, "
          f"{sum((new - old).values())} instances added, {sum((old - new).values())} removed")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as error:
        print(f"ECO_IMAGE FAIL: {error}")
        sys.exit(1)
