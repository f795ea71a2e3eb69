# Stream of the routed layout

import os
import re
import sys

import pya

design = "shortcut_engine"
build = os.environ["FLOW_BUILD"]
def_file = os.path.abspath(os.path.join(build, "final", design + ".def"))
gds_file = os.path.abspath(os.path.join(build, "final", design + ".gds"))
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


# Stop with a message and a failing exit code
# KLayout's Python ends with exit code 0 on sys.exit with a message, so the message and code go apart.
def fail(message):
    print(f"Stream: FAILED, {message}", file=sys.stderr, flush=True)
    if os.path.exists(gds_file):
        os.remove(gds_file)
    sys.exit(1)


# Take the flow platform's copy of a view where it has one, as the layout scripts do
def view(folder, kit_path):
    copy = os.path.join(platform, folder, os.path.basename(kit_path))
    return copy if os.path.exists(copy) else kit_path


# Remove the last stream, so that a failed run leaves none
if os.path.exists(gds_file):
    os.remove(gds_file)

# Find the SRAMs that the layout places
with open(def_file) as handle:
    text = handle.read()
memories = sorted(set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)", text, re.MULTILINE)))
components = int(re.search(r"^COMPONENTS\s+(\d+)", text, re.MULTILINE).group(1))
memory_instances = len(re.findall(r"^\s*-\s+\S+\s+RM_IHPSG13_\w+", text, re.MULTILINE))
signal_nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
signal_vias = len(re.findall(r"\)\s+(?!RECT\b|MASK\b|NEW\b|VIRTUAL\b)[A-Za-z_][\w\-]*", signal_nets))
del text, signal_nets
print(f"Stream: {len(memories)} SRAM views: {' '.join(memories)}", flush=True)

# List the physical and layout views
lef_files = [
    view("lef", os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")),
    view("lef", os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")),
]
gds_files = [view("gds", os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))]
for memory in memories:
    lef_files.append(view("lef", os.path.join(kit, "sg13g2_sram", "lef", memory + ".lef")))
    gds_files.append(view("gds", os.path.join(kit, "sg13g2_sram", "gds", memory + ".gds")))
for path in lef_files + gds_files:
    if not os.path.isfile(path):
        fail(f"missing view {path}")

# Read the DEF with the platform's layer map
# The technology file names its LEF files relative to the DEF's folder, so the LEF files and the layer
# map are given here with whole paths. A LEF that is not found costs the layout its vias with no error.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"the DEF has no cell {design}")
print(f"Stream: read {def_file}", flush=True)

# Empty the abstract cells so that the layout views fill them
abstracts = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        abstracts.append(cell.name)
for path in gds_files:
    layout.read(path)
    print(f"Stream: merged {path}", flush=True)

# Copy the design into a layout of its own, leaving the unused library cells behind
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

# Copy the port shapes from the pin datatype to the drawing datatype
# The DEF's pins may come out on the pin datatype alone, and the decks see metal on the drawing one.
pin_layers = {}
drawing_layers = {}
via_layers = {}
with open(options.lefdef_config.map_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 4 and fields[0] in metals:
            if fields[1] == "PIN,LEFPIN":
                pin_layers[fields[0]] = (int(fields[2]), int(fields[3]))
            elif fields[1].startswith("NET,"):
                drawing_layers[fields[0]] = (int(fields[2]), int(fields[3]))
        if len(fields) == 4 and fields[1] == "VIA":
            via_layers[fields[0]] = int(fields[2])
for name in metals:
    pin_layer = result.find_layer(*pin_layers[name])
    if pin_layer is None:
        continue
    drawing_shapes = result_top.shapes(result.layer(*drawing_layers[name]))
    pins = pya.Region(result_top.shapes(pin_layer))
    missing = pins - pya.Region(drawing_shapes)
    drawing_shapes.insert(missing)
    print(f"Stream: {name} has {pins.count()} pin shapes, {missing.count()} pieces copied to drawing",
          flush=True)

# Check that every cell of the DEF has its layout
# Some of the SRAMs' own subcells are empty in the kit's stream, so only the DEF's cells are judged.
empty = [name for name in abstracts if result.cell(name) is not None and result.cell(name).is_empty()]
orphans = [cell.name for cell in result.each_cell()
           if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0]
if empty or orphans:
    fail(f"cells without layout {empty[:10]}, cells outside the design {orphans[:10]}")

result.write(gds_file)
print(f"Stream: wrote {gds_file}", flush=True)

# Read the stream back and count its cells, instances and vias
# A via layer with no shapes means the LEF files were not found, and a missing SRAM means its view was.
written = pya.Layout()
written.read(gds_file)
written_top = written.cell(design)
instances = 0
placed_memories = 0
via_placements = {}
for instance in written_top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        via_placements[instance.cell_index] = via_placements.get(instance.cell_index, 0) + instance.size()
        continue
    instances += instance.size()
    if name.startswith("RM_IHPSG13_"):
        placed_memories += instance.size()
faults = []
print(f"Stream check: {written.cells()} cells, {instances} placed cells of {components} in the DEF, "
      f"{placed_memories} SRAMs of {memory_instances}, {sum(via_placements.values())} placed vias "
      f"for {signal_vias} in the DEF's signal nets and those of the grid", flush=True)
if instances != components:
    faults.append("placed cells differ from the DEF")
if placed_memories != memory_instances:
    faults.append("SRAMs differ from the DEF")
if sum(via_placements.values()) < signal_vias:
    faults.append("vias of the signal nets are missing")

# Count the cuts of the wiring's own vias, leaving out those inside the cells and SRAMs
for name in ["Via1", "Via2", "Via3", "Via4", "TopVia1"]:
    number = via_layers[name]
    layer = written.find_layer(number, 0)
    cuts = 0
    if layer is not None:
        cuts = written_top.shapes(layer).size()
        for index, count in via_placements.items():
            cuts += count * written.cell(index).shapes(layer).size()
    print(f"Stream check: {name} ({number}/0) has {cuts} cuts in the wiring", flush=True)
    if cuts == 0:
        faults.append(f"no wiring vias on {name}")
if faults:
    fail(", ".join(faults))
print("Stream check: passed", flush=True)
