#!/usr/bin/env python3
"""Render a placed or routed DEF to a small PNG with KLayout (python with the klayout module)."""
import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=480)
args = parser.parse_args()

options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.max_hier()
view.zoom_fit()
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
print(f"wrote {args.png} ({args.width} x {height})")
