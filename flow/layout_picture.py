# Small picture of a placed or routed DEF for the README and run records
# Run as: klayout -zz -r flow/layout_picture.py -rd def_file=DEF -rd out=PNG -rd platform=DIR [-rd width=PIXELS] [-rd layers=M4,M5]
import glob
import os

import pya

platform = platform  # noqa: F821, set by -rd
width = int(globals().get("width", "260"))

options = pya.LoadLayoutOptions()
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_64x256", "fakeram7_256x256", "fakeram_256x128")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)  # noqa: F821, set by -rd as def_file
view.max_hier()

# A routed layout is a solid block of first-metal rails and wires: there, only the layers named in
# -rd layers (for example M4,M5,M6,M7) are shown.
shown = [name for name in globals().get("layers", "").split(",") if name]
if shown:
    layout = view.active_cellview().layout()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
        name = info.name if info is not None else ""
        properties.visible = any(name == layer or name.startswith(layer + ".") for layer in shown)
        node.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

bounding = view.active_cellview().cell.dbbox()
height = int(width * bounding.height() / bounding.width())
view.save_image(out, width, height)  # noqa: F821, set by -rd
