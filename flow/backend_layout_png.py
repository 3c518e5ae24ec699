# Picture of the cic layout for the README, from the streamed GDS
import os
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["LAYOUT_GDS"], True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp"))
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
box = view.active_cellview().cell.dbbox()
width = 800
view.save_image(os.environ["LAYOUT_PNG"], width, round(width * box.height() / box.width()))
