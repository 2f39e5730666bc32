# picture of a routed layout: klayout -zz -r flow/common/picture_gds.py -rd gds=FILE -rd lyp=FILE -rd png=FILE -rd height=N
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cell = view.cellview(0).cell
box = cell.dbbox()
size = int(height)
width = max(48, int(size * box.width() / box.height()))
view.save_image_with_options(png, width, size, 0, 0, 0, box, False)
