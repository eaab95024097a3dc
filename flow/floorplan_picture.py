# Floorplan picture of the routed block for the README
# Run as: klayout -zz -r flow/floorplan_picture.py -rd def_file=DEF -rd gds_file=GDS -rd platform=DIR -rd out=PNG
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

def_file = def_file  # noqa: F821, set by -rd
gds_file = gds_file  # noqa: F821, set by -rd
platform = platform  # noqa: F821, set by -rd
out = out  # noqa: F821, set by -rd
width = int(globals().get("width", "300"))

LABELS = {
    "timer_wheel": "timer wheel",
    "signature": "signature",
    "address_pair": "address pair",
    "hole_list": "hole list",
    "context_record": "context record",
}
LABELS.update({f"bank_{index}": f"bank {index}" for index in range(8)})

MAX_TEXT = 5.4
REGION_TEXT = 4.6
MARGIN = 1.2
ROW_HEIGHT = 0.27


# Die, rows and SRAM placements from the routed DEF
def read_def(path):
    units = 1000.0
    die = None
    rows = []
    macros = []
    statement = ""
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = pya.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                x, y, sites, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                rows.append(pya.DBox(x / units, y / units, (x + sites * step) / units, y / units + ROW_HEIGHT))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section == "components":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                found = re.match(r"\s*-\s+(\S+)\s+(fakeram\w+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 statement)
                if found:
                    name, master, x, y, orient = found.groups()
                    macros.append((master, name.replace("\\", ""), float(x) / units, float(y) / units, orient))
                statement = ""
    if die is None or not rows or len(macros) != 13:
        raise RuntimeError(f"{path}: die {die}, {len(rows)} rows, {len(macros)} SRAMs")
    return die, rows, macros


die, rows, macros = read_def(def_file)
sizes = floorplan.read_lef_sizes([os.path.join(platform, "lef", master + ".lef") for master in floorplan.MACRO_ROLES])
roles = floorplan.assign_macro_roles([(master, name) for master, name, _, _, _ in macros])
role_of = {name: role for role, (name, _) in roles.items()}

core = pya.DBox()
for row in rows:
    core += row


# Supply straps on M8 and M9 from the GDS
# Only these two layers are read, and the kit's GDS grid of 0.25 nm is scaled to the picture's 1 nm.
gds_options = pya.LoadLayoutOptions()
layer_map = pya.LayerMap()
layer_map.map(pya.LayerInfo(80, 0), 0)
layer_map.map(pya.LayerInfo(90, 0), 1)
gds_options.set_layer_map(layer_map, False)
gds = pya.Layout()
gds.read(gds_file, gds_options)
gds_top = gds.top_cell()
straps = {}
for name, number in (("M8", 80), ("M9", 90)):
    index = gds.find_layer(pya.LayerInfo(number, 0))
    region = pya.Region(gds_top.begin_shapes_rec(index)) if index is not None else pya.Region()
    if region.is_empty():
        raise RuntimeError(f"{gds_file}: no {name} shapes")
    straps[name] = region.merged().transformed(pya.ICplxTrans(gds.dbu / 0.001))


# Picture layout
picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("floorplan")
layers = {key: picture.layer(number, 0) for number, key in enumerate(
    ["cells", "M8", "M9", "context_sram", "bank_sram", "text", "region_text", "die"], start=1)}

die_region = pya.Region(die.to_itype(picture.dbu))
macro_region = pya.Region()
for master, name, x, y, orient in macros:
    macro_width, macro_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        macro_width, macro_height = macro_height, macro_width
    box = pya.DBox(x, y, x + macro_width, y + macro_height)
    role = role_of[name]
    layer = layers["bank_sram"] if role.startswith("bank") else layers["context_sram"]
    top.shapes(layer).insert(box)
    macro_region.insert(box.to_itype(picture.dbu))

core_region = pya.Region(core.to_itype(picture.dbu)) - macro_region.sized(int(floorplan.HALO / picture.dbu))
top.shapes(layers["cells"]).insert(core_region)
for name, region in straps.items():
    top.shapes(layers[name]).insert(region & die_region)
top.shapes(layers["die"]).insert(die)


# Labels
# Text is drawn as polygons, so it keeps its size in the picture whatever the view's font.
generator = pya.TextGenerator.default_generator()
glyph_height = generator.height() * generator.dbu() * 7 / 8
advance = generator.width() * generator.dbu()


def text_size(lines, height):
    magnification = height / glyph_height
    return max(len(line) for line in lines) * advance * magnification, len(lines) * 1.5 * height - 0.5 * height


def fitted_height(lines, room_width, room_height):
    width_at_one, height_at_one = text_size(lines, 1.0)
    return min(MAX_TEXT, room_width / width_at_one, room_height / height_at_one)


def place_text(text, box, layer, largest):
    """Centres text in box, across or along it, whichever allows the larger letters."""
    room = box.enlarged(-MARGIN, -MARGIN)
    options = [(fitted_height([text], room.width(), room.height()), [text], False),
               (fitted_height(text.split(" "), room.width(), room.height()), text.split(" "), False),
               (fitted_height([text], room.height(), room.width()), [text], True)]
    height, lines, rotated = max(options, key=lambda option: (min(option[0], largest), not option[2]))
    height = min(height, largest)
    magnification = height / glyph_height
    shapes = pya.Region()
    for index, line in enumerate(lines):
        line_region = generator.text(line, picture.dbu, magnification)
        line_width = line_region.bbox().width()
        shift = pya.Trans(-line_width // 2, -int(index * 1.5 * height / picture.dbu))
        shapes += line_region.transformed(shift)
    bounds = shapes.bbox()
    shapes = shapes.transformed(pya.Trans(-bounds.center().x, -bounds.center().y))
    if rotated:
        shapes = shapes.transformed(pya.Trans(pya.Trans.R90))
    centre = box.center().to_itype(picture.dbu)
    top.shapes(layer).insert(shapes.transformed(pya.Trans(centre.x, centre.y)))


for master, name, x, y, orient in macros:
    macro_width, macro_height = sizes[master]
    place_text(LABELS[role_of[name]], pya.DBox(x, y, x + macro_width, y + macro_height), layers["text"], MAX_TEXT)

# Standard-cell regions between and beside the columns
column_a_right = max(x + sizes[master][0] for master, name, x, _, _ in macros if not role_of[name].startswith("bank"))
bank_boxes = [pya.DBox(x, y, x + sizes[master][0], y + sizes[master][1])
              for master, name, x, y, _ in macros if role_of[name].startswith("bank")]
column_b = pya.DBox(min(box.left for box in bank_boxes), min(box.bottom for box in bank_boxes),
                    max(box.right for box in bank_boxes), max(box.top for box in bank_boxes))
for text, left, right in (("centre channel", column_a_right + floorplan.HALO, column_b.left - floorplan.HALO),
                          ("east strip", column_b.right + floorplan.HALO, core.right)):
    place_text(text, pya.DBox(left, column_b.bottom, right, column_b.top), layers["region_text"], REGION_TEXT)
south_end = pya.DBox(core.left, core.bottom, core.right, column_b.bottom - floorplan.HALO)
place_text("ring, registers, scan", south_end, layers["region_text"], REGION_TEXT)


# View and image
view = pya.LayoutView()
view.show_layout(picture, False)
view.active_cellview().cell = top
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

STYLES = [
    ("cells", "#e9efe4", "#e9efe4", 0, 0),
    ("M8", "#d6dae1", "#d6dae1", 0, 0),
    ("M9", "#c4c9d4", "#c4c9d4", 0, 0),
    ("context_sram", "#b9d3ee", "#1f4e8c", 0, 2),
    ("bank_sram", "#f5d3a6", "#9a5a12", 0, 2),
    ("text", "#1a1a1a", "#1a1a1a", 0, 0),
    ("region_text", "#4d5a46", "#4d5a46", 0, 0),
    ("die", "#ffffff", "#000000", 1, 2),
]
for key, fill, frame, dither, line_width in STYLES:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[key]).layer}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
frame = die.enlarged(1.5, 1.5)
height = int(round(width * frame.height() / frame.width()))
view.save_image_with_options(out, width, height, 0, 3, 0, frame, False)
print(f"floorplan picture: {out}, {width} x {height} px, {len(macros)} SRAMs, die {die.width():.2f} x {die.height():.2f} um")
