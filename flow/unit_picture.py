# Layout picture by unit

import os
import re

import pya

design = "shortcut_engine"
build = os.environ["FLOW_BUILD"]
def_file = os.environ.get("FLOW_PICTURE_DEF", os.path.join(build, "final", design + ".def"))
picture = os.environ.get("FLOW_PICTURE", os.path.join(build, "units.png"))
width = int(os.environ.get("FLOW_PICTURE_WIDTH", "800"))
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Units by instance name, in the order of the legend
units = [
    ("header processors", ("processors[",), "#e8a33c"),
    ("ingress and dispatcher", ("ingress[", "dispatcher."), "#8f5fbf"),
    ("lookup", ("lookup.",), "#3b8fd4"),
    ("ordering controller", ("ordering.",), "#d64545"),
    ("hold buffer", ("hold.",), "#3fae5a"),
    ("egress", ("egress[",), "#e07bb5"),
    ("control", ("control.",), "#8a6d3b"),
    ("buffers and clock tree", (), "#b4b4b4"),
]
physical = re.compile(r"^sg13g2_(fill|decap|antenna)")
macro_colour = "#4d5866"
pin_colour = "#1a1a1a"


# Take the flow platform's copy of a view where it has one, as the layout scripts do
def view(folder, kit_path):
    copy = os.path.join(platform, folder, os.path.basename(kit_path))
    return copy if os.path.exists(copy) else kit_path


# Read the cell sizes from the LEF views
sizes = {}
lef_files = [view("lef", os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))]
for memory in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"):
    lef_files.append(view("lef", os.path.join(kit, "sg13g2_sram", "lef", memory + ".lef")))
for path in lef_files:
    with open(path) as handle:
        for name, size_x, size_y in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(),
                                               re.M | re.S):
            sizes[name] = (float(size_x), float(size_y))

# Read the die, the components and the pins of the DEF
with open(def_file) as handle:
    text = handle.read()
units_per_micron = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                        text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")], re.M)
pins = re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+\s+\+\s+DIRECTION\s+\w+\s+\+\s+USE\s+SIGNAL.*?"
                  r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                  text[text.index("\nPINS "):text.index("\nEND PINS")], re.M | re.S)
del text
print(f"Picture: {len(components)} components and {len(pins)} signal pins in {def_file}", flush=True)

# Draw each placed cell as a box on its unit's layer
layout = pya.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell(design)
unit_layers = [layout.layer(number + 1, 0) for number in range(len(units))]
macro_layer = layout.layer(20, 0)
pin_layer = layout.layer(21, 0)
outline_layer = layout.layer(22, 0)
counts = [0] * len(units)
for name, master, x, y, orientation in components:
    if physical.match(master):
        continue
    size_x, size_y = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = pya.Box(int(x), int(y), int(x) + round(size_x * units_per_micron), int(y) + round(size_y * units_per_micron))
    if master.startswith("RM_IHPSG13_"):
        top.shapes(macro_layer).insert(box)
        continue
    name = name.replace("\\", "")
    unit = next((index for index, (_, prefixes, _) in enumerate(units) if name.startswith(prefixes)), len(units) - 1)
    top.shapes(unit_layers[unit]).insert(box)
    counts[unit] += 1
print("Picture: " + ", ".join(f"{label} {count}" for (label, _, _), count in zip(units, counts)), flush=True)

# Mark each signal pin with a tick outside its edge
tick = 30 * units_per_micron
half = 2 * units_per_micron
for name, x, y in pins:
    x, y = int(x), int(y)
    if x <= die[0] + units_per_micron:
        box = pya.Box(die[0] - tick, y - half, die[0], y + half)
    elif x >= die[2] - units_per_micron:
        box = pya.Box(die[2], y - half, die[2] + tick, y + half)
    elif y <= die[1] + units_per_micron:
        box = pya.Box(x - half, die[1] - tick, x + half, die[1])
    else:
        box = pya.Box(x - half, die[3], x + half, die[3] + tick)
    top.shapes(pin_layer).insert(box)
top.shapes(outline_layer).insert(pya.Box(*die))

# Put the legend below the die, three entries to a row
legend_top = die[1] - 3 * tick
swatch = 40 * units_per_micron
column = (die[2] - die[0]) // 3
text_layer = layout.layer(23, 0)
for index, (label, _, _) in enumerate(units + [("SRAM", (), macro_colour)]):
    left = die[0] + (index % 3) * column
    bottom = legend_top - (index // 3 + 1) * 2 * swatch
    layer = unit_layers[index] if index < len(units) else macro_layer
    top.shapes(layer).insert(pya.Box(left, bottom, left + swatch, bottom + swatch))
    text = pya.Text(label, pya.Trans(left + swatch + swatch // 2, bottom + swatch // 2))
    text.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(text)

# Colour the layers and save the picture
view_window = pya.LayoutView()
view_window.set_config("background-color", "#ffffff")
view_window.set_config("grid-visible", "false")
view_window.set_config("text-visible", "true")
view_window.set_config("default-text-size", "0.1")
view_window.set_config("text-color", pin_colour)
view_window.set_config("text-font", "0")
index = view_window.create_layout(False)
view_window.cellview(index).layout().assign(layout)
view_window.cellview(index).set_cell_name(design)
styles = [(number + 1, colour, 0) for number, (_, _, colour) in enumerate(units)]
styles += [(20, macro_colour, 0), (21, pin_colour, 0), (22, pin_colour, 1), (23, "#ffffff", 1)]
for number, colour, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = dither
    properties.width = 1
    view_window.insert_layer(view_window.end_layers(), properties)
bounds = top.dbbox()
margin = 20.0
area = pya.DBox(bounds.left - margin, bounds.bottom - margin, bounds.right + margin, bounds.top + margin)
height = round(width * area.height() / area.width())
view_window.max_hier()
view_window.save_image_with_options(picture, width, height, 0, 0, 0, area, False)
print(f"Picture: {picture}, {width} x {height} pixels", flush=True)
