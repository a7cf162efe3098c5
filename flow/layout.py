# Layout picture and GDS

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["R", "L", "SL"]
masters = ["fakeram_256x128", "fakeram_256x64"]

# Take the kit's LEF/DEF reader settings and layer map
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    + [os.path.join(platform, "lef", f"{master}.lef") for master in masters]
)
config.read_lef_with_def = False

# Draw cells from the kit's GDS, the SRAMs from their LEF
mode = globals().get("mode", "picture")
cell_libraries = []
if mode == "gds":
    for flavour in flavours:
        library = pya.Layout()
        library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
        cell_libraries.append(library)
    config.macro_layouts = cell_libraries
else:
    config.dbu = 0.001
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.macro_resolution_mode = 1
    config.instance_property_name = "name"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"layout: read {def_file}, top cell {top.name}, {top.child_instances()} instances")

if mode == "gds":
    layout.write(out_file)
    print(f"layout: wrote {out_file}")
    sys.exit(0)

# Sort instance outlines into layers by kind
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
kinds = {
    "logic": ("#8ca0b4", 1),
    "flop": ("#2f6db5", 2),
    "tap": ("#c8c8c8", 3),
    "decap": ("#b8dcb0", 8),
    "spare": ("#10a040", 9),
    "macro": ("#e0a030", 4),
    "keep-out": ("#d02020", 5),
    "corridor": ("#c020c0", 10),
    "pin": ("#000000", 6),
    "die": ("#404040", 7),
}
layers = {kind: picture.layer(number, 0) for kind, (colour, number) in kinds.items()}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    box = instance.bbox()
    if name.startswith("fakeram"):
        kind = "macro"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    elif name.startswith("DECAP"):
        kind = "decap"
    elif str(instance.property("name") or "").startswith("spare_"):
        kind = "spare"
    elif name.startswith(("SDFH", "DFF")):
        kind = "flop"
    else:
        kind = "logic"
    canvas.shapes(layers[kind]).insert(box)
for layer_info in layout.layer_infos():
    source = layout.layer(layer_info)
    if layer_info.name.endswith(".PIN") and layer_info.name[:2] in ("M4", "M5"):
        canvas.shapes(layers["pin"]).insert(top.shapes(source))
    if "BLK" in layer_info.name:
        kind = "corridor" if layer_info.name.startswith("M5") else "keep-out"
        canvas.shapes(layers[kind]).insert(top.shapes(source))

# Draw the routing blockages on M5, the monitor's corridor, from the DEF's text since the layer map leaves them out
with open(def_file) as source:
    for line in source:
        found = re.match(r"\s*- LAYER M5 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            left, bottom, right, top_edge = (int(int(value) * 0.001 / layout.dbu) for value in found.groups())
            canvas.shapes(layers["corridor"]).insert(pya.Box(left, bottom, right, top_edge))
die = top.bbox()
canvas.shapes(layers["die"]).insert(pya.Path([pya.Point(die.left, die.bottom), pya.Point(die.right, die.bottom), pya.Point(die.right, die.top), pya.Point(die.left, die.top), pya.Point(die.left, die.bottom)], 200))

# Render with one colour a kind
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).set_cell_name(top.name)
for kind, (colour, number) in kinds.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = 0x805000 if kind == "macro" else int(colour[1:], 16)
    node.width = 2 if kind == "macro" else 1
    node.dither_pattern = 0
    node.name = kind
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
height = int(int(width) * die.height() / die.width())
view.save_image(out_file, int(width), height)
print(f"layout: wrote {out_file}")
