# Small PNG of a finished block's GDS, drawn by KLayout with the platform's layer colours:
# klayout -zz -r scripts/layout_render.py -rd gds=GDS -rd png=PNG [-rd width=640] [-rd levels=N]
# levels limits the hierarchy drawn, so that a top shows its blocks as outlines.
import os
import pya

width = int(globals().get("width", "640"))
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp"))
view.max_hier()
if "levels" in globals():
    view.max_hier_levels = int(levels)

# Upper routing and the grid only: the lower layers and the fill would cover everything
shown = [f"M{index} drawing" for index in range(4, 10)]
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(name in properties.name for name in shown)
    layer.next()
view.set_config("background-color", "#101018")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"wrote {png} ({width} x {height})")
