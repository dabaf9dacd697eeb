#!/usr/bin/env python3
# ============================================================================
# render_layout.py : picture of a GDS with the kit's layer colours
# ============================================================================

import sys

import klayout.lay as lay

if len(sys.argv) != 5:
    sys.exit("usage: render_layout.py LAYOUT.gds LAYERS.lyp OUT.png SIZE")
layout_file, layer_file, out_file, size = sys.argv[1:5]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, True)
view.load_layer_props(layer_file)
view.max_hier()
view.zoom_fit()
view.save_image(out_file, int(size), int(size))
