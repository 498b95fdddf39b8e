"""Picture of a partition's GDS."""

import os
import sys

import klayout.lay as lay

source, image = sys.argv[1:3]
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (189, 0)}

# Load the layout with the kit's colours and show the signal metals
view = lay.LayoutView()
view.load_layout(source, True)
view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
view.max_hier()
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown
view.zoom_fit()
view.save_image(image, 900, 640)
print(f"picture: wrote {image}")
