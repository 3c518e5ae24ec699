# Layout picture for the README: instances coloured by unit, macros grey
import os
import klayout.db as db
import klayout.lay as lay

colours = {
    "macro": "#808080", "u_sketch": "#1f77b4", "u_hash": "#17becf", "u_table": "#d62728",
    "u_gradient": "#2ca02c", "u_msg_queue": "#ff7f0e", "u_desc_pipe": "#9467bd",
    "u_pass_through": "#8c564b", "u_registers": "#e377c2", "u_ring_station": "#bcbd22",
    "other": "#c7c7c7",
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cic")
layers = {}
for index, unit in enumerate(colours):
    layers[unit] = layout.layer(index + 1, 0)

with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        unit, *numbers = line.split()
        x0, y0, x1, y1 = (float(n) for n in numbers)
        shape = db.DBox(x0, y0, x1, y1)
        if unit == "die":
            outline = layout.layer(100, 0)
            top.shapes(outline).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                 db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.5))
            continue
        top.shapes(layers.get(unit, layers["other"])).insert(shape)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for unit, layer in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{list(colours).index(unit) + 1}/0@1"
    props.fill_color = int(colours[unit][1:], 16)
    props.frame_color = int(colours[unit][1:], 16)
    props.dither_pattern = 0
    props.name = unit
    view.insert_layer(view.end_layers(), props)
outline_props = lay.LayerPropertiesNode()
outline_props.source = "100/0@1"
outline_props.fill_color = 0
outline_props.frame_color = 0
view.insert_layer(view.end_layers(), outline_props)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = 800
view.save_image(os.environ["PICTURE_PNG"], width, round(width * box.height() / box.width()))
