#!/usr/bin/env python3
"""GDS layer comparison of two revisions."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db

METAL_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
SHAPE_KINDS = ("box", "polygon", "path", "text", "edge", "edge_pair")
FILLER = re.compile(r"sg13g2_(fill|decap|antenna)")


# Read the kit's layer names by layer and datatype
def read_layer_names(path):
    with open(path) as handle:
        text = handle.read()
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)[^<]*</source>", text):
        layer, datatype = (int(value) for value in source.split("/"))
        names[(layer, datatype)] = name
    if not names:
        raise ValueError(f"{path} names no layer")
    return names


class Layers:
    def __init__(self, names):
        self.names = names
        self.metal_numbers = {layer for (layer, datatype), name in names.items()
                              if name.split(".")[0] in METAL_LAYERS}
        missing = set(METAL_LAYERS) - {name.split(".")[0] for name in names.values()}
        if missing:
            raise ValueError(f"the kit's layer properties lack {sorted(missing)}")
        self.base_names = {layer: name.split(".")[0] for (layer, datatype), name in names.items()}

    def name(self, key):
        if key in self.names:
            return self.names[key]
        base = self.base_names.get(key[0])
        return f"{base}.{key[1]}" if base else "(not in the kit)"

    def mask(self, key):
        return self.base_names.get(key[0], f"layer {key[0]}")

    def is_metal(self, key):
        return key[0] in self.metal_numbers


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def layer_key(info):
    return (info.layer, info.datatype)


# Collect the differences by layer from the layout comparison
class Differences:
    def __init__(self, first, second):
        self.layouts = (first, second)
        self.counts = {}
        self.cell = None
        self.layer = None
        self.below = [{}, {}]
        self.notes = []

    def add(self, key, what, number=1):
        counts = self.counts.setdefault(key, {})
        counts[what] = counts.get(what, 0) + number

    # Layers with shapes in a cell or below it
    def layers_below(self, side, cell_index):
        cache = self.below[side]
        if cell_index not in cache:
            layout = self.layouts[side]
            cell = layout.cell(cell_index)
            cache[cell_index] = {layer_key(layout.get_info(index)) for index in layout.layer_indexes()
                                 if not cell.bbox(index).empty()}
        return cache[cell_index]

    def begin_cell(self, first, second):
        self.cell = (first or second).name

    def begin_layer(self, info, first_index, second_index):
        self.layer = layer_key(info)

    def shape(self, *arguments):
        self.add(self.layer, f"shapes in {self.cell}")

    def instance(self, side, array):
        for key in self.layers_below(side, array.cell_index):
            self.add(key, f"instances in {self.cell}")

    def lone_cell(self, side, cell):
        self.notes.append(f"cell {cell.name} only in the {('base', 'revision')[side]}")
        for key in self.layers_below(side, cell.cell_index()):
            self.add(key, f"cell {cell.name} only in one")

    def lone_layer(self, side, info, index):
        layout = self.layouts[side]
        if any(not layout.cell(top).bbox(index).empty() for top in layout.each_top_cell()):
            self.add(layer_key(info), "layer only in one")


def compare(base, revision):
    differences = Differences(base, revision)
    diff = db.LayoutDiff()
    diff.on_begin_cell(differences.begin_cell)
    diff.on_begin_layer(differences.begin_layer)
    for kind in SHAPE_KINDS:
        getattr(diff, f"on_{kind}_in_a_only")(differences.shape)
        getattr(diff, f"on_{kind}_in_b_only")(differences.shape)
    diff.on_instance_in_a_only(lambda array, properties: differences.instance(0, array))
    diff.on_instance_in_b_only(lambda array, properties: differences.instance(1, array))
    diff.on_cell_in_a_only(lambda cell: differences.lone_cell(0, cell))
    diff.on_cell_in_b_only(lambda cell: differences.lone_cell(1, cell))
    diff.on_layer_in_a_only(lambda info: differences.lone_layer(0, info, base.find_layer(info)))
    diff.on_layer_in_b_only(lambda info: differences.lone_layer(1, info, revision.find_layer(info)))
    # Leave out the properties (net and instance names), which make no mask
    diff.compare(base, revision, db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties)
    return differences


def run_check(arguments):
    start = time.time()
    properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), LAYER_PROPERTIES)
    for path in (arguments.base, arguments.revision, properties):
        if not os.path.isfile(path):
            print(f"GDS layer comparison FAILED: {path} is missing")
            return 1
    layers = Layers(read_layer_names(properties))
    print(f"Layer names from {properties}: {len(layers.names)} layers", flush=True)

    # Read both streams side by side
    print(f"Reading base {arguments.base} and revision {arguments.revision}", flush=True)
    with ThreadPoolExecutor(max_workers=2) as pool:
        base, revision = pool.map(read_layout, (arguments.base, arguments.revision))
    print(f"Read both in {time.time() - start:.1f} s", flush=True)

    # Compare the units and top cells before the content
    problems = []
    if abs(base.dbu - revision.dbu) > 1e-12:
        problems.append(f"database units differ ({base.dbu} and {revision.dbu} um)")
    tops = [[layout.cell(index).name for index in layout.each_top_cell()] for layout in (base, revision)]
    if len(tops[0]) != 1 or tops[0] != tops[1]:
        problems.append(f"top cells differ or are not one each (base {tops[0]}, revision {tops[1]})")
    if problems:
        print("GDS layer comparison FAILED: " + "; ".join(problems))
        return 1
    print(f"Top cell {tops[0][0]}: {base.top_cell().child_instances()} instances in the base, "
          f"{revision.top_cell().child_instances()} in the revision, {base.cells()} and {revision.cells()} cells",
          flush=True)

    compared = time.time()
    differences = compare(base, revision)
    print(f"Compared cells, instances and shapes by layer in {time.time() - compared:.1f} s", flush=True)

    # Report every layer of either stream
    keys = sorted({layer_key(layout.get_info(index)) for layout in (base, revision) for index in layout.layer_indexes()}
                  | set(differences.counts))
    print(f"{'Layer':<9} {'Name':<20} {'Kind':<11} Result")
    for key in keys:
        kind = "metal" if layers.is_metal(key) else "base"
        counts = differences.counts.get(key)
        if counts:
            detail = ", ".join(f"{number} {what}" for what, number in sorted(counts.items(), key=lambda item: -item[1])[:3])
            more = f" and {len(counts) - 3} more" if len(counts) > 3 else ""
            result = f"differs ({detail}{more})"
        else:
            result = "same"
        print(f"{key[0]}/{key[1]:<{8 - len(str(key[0]))}} {layers.name(key):<20} {kind:<11} {result}")
    for note in differences.notes[:10]:
        print(f"Note: {note}")

    changed = [key for key in keys if key in differences.counts]
    masks = sorted({layers.mask(key) for key in changed}, key=lambda name: (
        METAL_LAYERS.index(name) if name in METAL_LAYERS else -1, name))
    print(f"Changed layers: {', '.join(f'{key[0]}/{key[1]} {layers.name(key)}' for key in changed) or 'none'}")
    print(f"Masks to be made: {', '.join(masks) or 'none'}")
    print(f"Time: {time.time() - start:.1f} s")
    front = [key for key in changed if not layers.is_metal(key)]
    if front:
        print("GDS layer comparison FAILED: base layers differ: "
              + ", ".join(f"{key[0]}/{key[1]} {layers.name(key)}" for key in front))
        return 1
    print(f"GDS layer comparison passed: {len(changed)} metal and via layers differ, no base layer")
    return 0


# Write a copy of the base with one cell instance of the top moved by one site
def write_moved_cell(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    active, poly = layout.find_layer(1, 0), layout.find_layer(5, 0)
    if active is None or poly is None:
        raise ValueError(f"{source} has no Activ or GatPoly layer")
    chosen = next((instance for instance in top.each_inst() if not instance.is_regular_array()
                   and not FILLER.match(instance.cell.name) and not instance.cell.bbox(active).empty()
                   and not instance.cell.bbox(poly).empty()), None)
    if chosen is None:
        raise ValueError(f"{source} has no logic cell with Activ and GatPoly shapes")
    what = f"{chosen.cell.name} at {chosen.trans} (database units) moved by 0.48 um"
    chosen.transform(db.Trans(db.Vector(int(round(0.48 / layout.dbu)), 0)))
    layout.update()
    layout.write(target)
    return what


# Write a copy of the base with one Metal2 shape of the top moved by one track
def write_moved_wire(source, target):
    layout = db.Layout()
    layout.read(source)
    metal = layout.find_layer(10, 0)
    shapes = layout.top_cell().shapes(metal) if metal is not None else None
    if shapes is None or shapes.is_empty():
        raise ValueError(f"{source} has no Metal2 shape in its top cell")
    shape = next(iter(shapes.each()))
    what = f"Metal2 shape {shape} moved by 0.42 um"
    shape.transform(db.Trans(db.Vector(int(round(0.42 / layout.dbu)), 0)))
    layout.write(target)
    return what


def expect(arguments, name, base, revision, passes, lines):
    command = [sys.executable, os.path.abspath(__file__), "--base", base, "--revision", revision]
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout.splitlines()
    print("\n".join(line for line in output if not re.match(r"\d+/\d+ ", line) or "differs" in line))
    if result.stderr.strip():
        print(result.stderr.rstrip())
    seen = (result.returncode == 0) == passes and result.returncode in (0, 1) and \
        all(any(line.startswith(start_text) and text in line for line in output) for start_text, text in lines)
    verdict = ("passes", "pass") if passes else ("fails", "fail")
    print(f"Test {name}: " + (f"{verdict[0]} as it must ({time.time() - start:.1f} s)" if seen
                              else f"does NOT {verdict[1]} with {lines}"), flush=True)
    return seen


def run_test(arguments):
    if not os.path.isfile(arguments.base):
        print(f"GDS layer comparison test FAILED: {arguments.base} is missing")
        return 1
    os.makedirs(arguments.scratch, exist_ok=True)

    # Base against itself
    print(f"Test same: {arguments.base} against itself", flush=True)
    same = expect(arguments, "same", arguments.base, arguments.base, True,
                  [("Changed layers:", "none"), ("Masks to be made:", "none"), ("GDS layer comparison passed", "")])

    # One cell instance moved by a site
    moved = os.path.join(arguments.scratch, "one_cell_moved.gds")
    start = time.time()
    what = write_moved_cell(arguments.base, moved)
    print(f"Test cell: {what} in {moved}, written in {time.time() - start:.1f} s", flush=True)
    cell = expect(arguments, "cell", arguments.base, moved, False,
                  [("GDS layer comparison FAILED: base layers differ", "Activ.drawing"),
                   ("GDS layer comparison FAILED: base layers differ", "GatPoly.drawing")])

    # One wire moved, which changes a metal layer alone
    start = time.time()
    what = write_moved_wire(arguments.base, moved)
    print(f"Test wire: {what} in {moved}, written in {time.time() - start:.1f} s", flush=True)
    wire = expect(arguments, "wire", arguments.base, moved, True,
                  [("Changed layers:", "10/0 Metal2.drawing"), ("Masks to be made:", "Metal2"),
                   ("GDS layer comparison passed: 1 metal", "")])
    os.remove(moved)

    if same and cell and wire:
        print("Test passed: the base passes against itself with no changed layer, fails with one cell moved, "
              "and passes with one wire moved, giving its mask")
        return 0
    print("Test FAILED")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base revision's GDS")
    parser.add_argument("--revision", help="the GDS of the revision made on it")
    parser.add_argument("--test", action="store_true", help="show the base passing against itself and a moved cell failing")
    parser.add_argument("--scratch", default="build/gds_layers")
    arguments = parser.parse_args()
    if not arguments.test and not arguments.revision:
        parser.error("--revision is needed without --test")
    try:
        return run_test(arguments) if arguments.test else run_check(arguments)
    except (OSError, RuntimeError, ValueError, subprocess.SubprocessError) as error:
        print(f"GDS layer comparison FAILED: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
