# Picture of a gre_top database: klayout -zz -r flow/gre_top/picture.py -rd layout=X.def -rd lefs="A.lef B.lef" -rd out=X.png
# [-rd routed=1: the signal wires on M2 to M7 are shown and the supply mesh is left out]
import os
import pya

try:
    routed
except NameError:
    routed = ""

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
if routed:
    options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("text-visible", "false")
# The supply straps would cover the cells: show the outlines, the cells' pins and the partitions' blockages
hidden = ("M8", "M9", "V", "Pad") if routed else ("M5", "M6", "M7", "M8", "M9", "V", "Pad")
names = []
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or properties.name or ""
    names.append(name)
    blockage = "OBS" in name.upper() or "BLK" in name.upper()
    label = name.endswith(".LABEL") or name.endswith(".PIN")
    if any(name.startswith(prefix) for prefix in hidden) or (routed and (blockage or label or name.startswith("M1"))):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
if os.environ.get("PICTURE_LAYERS"):
    print(names)
view.zoom_fit()
view.save_image(out, 1600, 1024)
