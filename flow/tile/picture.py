# Placed tile picture
import pya

# read the placed DEF with the kit's LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_regions = True
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
placed = pya.Layout()
placed.read(globals()["def"], options)
top = placed.top_cell()

# redraw the cells by kind on layers of their own
kinds = [
    ("straps and pins", "#a0d0a0"),
    ("cells", "#b0b0b0"),
    ("scan flops", "#3060c0"),
    ("SLVT cells", "#e08020"),
    ("clock gates", "#d02020"),
    ("taps", "#e0e0e0"),
    ("fence", "#c00000"),
]
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("dre_tile")
layers = {name: picture.layer(index, 0, name) for index, (name, _) in enumerate(kinds)}


def kind_of(master):
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith("SDFH"):
        return "scan flops"
    if master.startswith("ICG"):
        return "clock gates"
    if master.endswith("_SL"):
        return "SLVT cells"
    return "cells"


for instance in top.each_inst():
    canvas.shapes(layers[kind_of(instance.cell.name)]).insert(instance.bbox())

# copy the M5 and M6 straps, the pins and the fence
for info in placed.layer_infos():
    source = placed.layer(info)
    name = info.name or ""
    if info.name in ("M5", "M6") or "PIN" in name.upper():
        canvas.shapes(layers["straps and pins"]).insert(top.shapes(source))
    if "REGION" in name.upper():
        for shape in top.shapes(source).each():
            canvas.shapes(layers["fence"]).insert(pya.Path(
                [pya.Point(p.x, p.y) for p in shape.polygon.each_point_hull()] +
                [shape.polygon.each_point_hull().__next__()], 200))

# save the view
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for position, (name, color) in enumerate(kinds):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{position}/0@{index + 1}"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1100)
print("picture: wrote " + png)
