"""Stream the routed DEF to GDS with the kit's cell layouts, and draw a small picture of it."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--png")
args = parser.parse_args()

platform = os.environ["PLATFORM_DIR"]

# DEF reader
# The LEF files are given with absolute paths: a technology file's own LEF paths count from the DEF's folder, and a
# missing LEF costs the vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# Cell layouts in place of the LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(args.top)
streamed_top.copy_tree(top)

# The memories' bit-cell kit holds a few cells that are empty by design
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr"
                           r"|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in streamed.each_cell()
         if cell.is_empty() and not allowed_empty.match(cell.name)]
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty))}")
orphans = [cell.name for cell in streamed.top_cells() if cell.name != args.top]
if orphans:
    sys.exit(f"cells outside the top: {' '.join(sorted(orphans))}")

# Block pins as metal
# The deck reads pin shapes (datatype 2) apart from drawn metal (datatype 0), so any pin that the DEF gave only as
# a pin is drawn as metal too.
for index in streamed.layer_indexes():
    info = streamed.get_info(index)
    if info.datatype != 2:
        continue
    pins = db.Region(streamed_top.shapes(index))
    drawn_index = streamed.layer(info.layer, 0)
    missing = pins - db.Region(streamed_top.shapes(drawn_index))
    if not missing.is_empty():
        streamed_top.shapes(drawn_index).insert(missing)
        print(f"drew {missing.count()} pin shapes of layer {info.layer} as metal")

streamed.write(args.out)
print(f"wrote {args.out}: {sum(1 for _ in streamed.each_cell())} cells")

# Picture
if args.png:
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.load_layout(args.out, False)
    view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, 800, 400)
    print(f"wrote {args.png}: {os.path.getsize(args.png)} bytes")
