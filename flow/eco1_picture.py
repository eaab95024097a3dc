# Picture of the ECO layout with the cells that the ECO added marked, for the run record
# Run as: klayout -zz -r flow/eco1_picture.py -rd def_file=ECO_DEF -rd start_def=START_DEF -rd out=PNG
#   -rd platform=DIR [-rd width=PIXELS]
import glob
import os
import re

import pya

platform = platform  # noqa: F821, set by -rd
width = int(globals().get("width", "300"))
marker_um = 2.0


def placed_components(path):
    """Component name to (x, y) in DEF units, fill and taps aside, and the DEF's units."""
    places = {}
    units = 1000
    inside = False
    pattern = re.compile(r"^-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line.strip())
                if match and not re.match(r"(FILLER|TAPCELL|DECAP)", match.group(2)):
                    places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return places, units


options = pya.LoadLayoutOptions()
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_64x256", "fakeram7_256x256", "fakeram_256x128")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)  # noqa: F821, set by -rd as def_file
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# new cells: in the ECO DEF and not in the start DEF
eco_places, units = placed_components(def_file)  # noqa: F821
start_places, _ = placed_components(start_def)  # noqa: F821
added = [name for name in eco_places if name not in start_places]
marker = layout.layer(pya.LayerInfo(999, 0, "ECO_ADDED"))
half = marker_um / 2
for name in added:
    x, y = eco_places[name]
    x_um, y_um = x / units, y / units
    top.shapes(marker).insert(pya.DBox(x_um - half, y_um - half, x_um + half, y_um + half))
print(f"eco picture: {len(added)} added cells marked")

# Only M6 and M7 are shown, in grey, under the markers.
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    name = info.name if info is not None else ""
    properties.visible = name in ("M6", "M7")
    properties.fill_color = 0xC8C8C8
    properties.frame_color = 0xC8C8C8
    node.next()
marker_view = pya.LayerPropertiesNode()
marker_view.source = "999/0"
marker_view.fill_color = 0xE00000
marker_view.frame_color = 0xE00000
marker_view.dither_pattern = 0
view.insert_layer(view.end_layers(), marker_view)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
bounding = top.dbbox()
height = int(width * bounding.height() / bounding.width())
view.save_image(out, width, height)  # noqa: F821, set by -rd
