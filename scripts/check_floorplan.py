#!/usr/bin/env python3
"""Floorplan, routing layer and scan check of the placed or routed design."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

KIT_VIEWS = "ihp-sg13g2/libs.ref"
PLATFORM_VIEWS = "platforms/ihp-sg13g2/lef"
ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ROUTING = re.compile(r"(?:ROUTED|FIXED|COVER|NEW) (\S+)")
VIA_USE = re.compile(r"\)\s+(?!RECT\b|MASK\b|VIRTUAL\b|NEW\b)([A-Za-z]\w*)")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, passed, message):
        print(("ok    " if passed else "FAIL  ") + message, flush=True)
        if not passed:
            self.items.append(message)


# Read the Tcl settings of the flow
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            elif value.startswith("["):
                continue
            else:
                try:
                    value = float(value)
                except ValueError:
                    pass
            settings[match.group(1)] = value
    return settings


# Read cell sizes and macro pin edges from the kit's LEF
def read_lef_sizes(paths):
    sizes = {}
    pin_bottoms = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            signal_y = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                    continue
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                    signal_y.append(float(rect[1]))
            if signal_y:
                pin_bottoms[name] = max(signal_y) < 1.0
    return sizes, pin_bottoms


# Read the metal layers of each via in the technology LEF
def read_lef_vias(path):
    with open(path) as handle:
        text = handle.read()
    vias = {}
    for via in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
        vias[via.group(1)] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", via.group(2), re.M)
    return vias


# Read the parts of a DEF that the checks need
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wire_layers": set(), "special_layers": set(),
              "vias": {}, "wire_vias": set(), "special_vias": set(), "routed_nets": 0}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif stripped.startswith("ROW "):
                    fields = stripped.split()
                    design["rows"].append((float(fields[3]), float(fields[4]), int(fields[7]), float(fields[11])))
                elif re.match(r"(VIAS|COMPONENTS|PINS|NETS|SPECIALNETS) \d+", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "VIAS":
                name = text.split()[1]
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                design["vias"][name] = list(layers.groups()) if layers else re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text)
            elif section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    design["components"][match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)), match.group(5))
                else:
                    name, master = text.split()[1:3]
                    design["components"][name] = (master, None, None, None)
            elif section == "PINS":
                name = text.split()[1]
                use = re.search(r"\+ USE (\S+)", text)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                layers = re.findall(r"\+ LAYER (\S+)", text)
                design["pins"][name] = {
                    "use": use.group(1) if use else "SIGNAL",
                    "place": (float(place.group(1)), float(place.group(2))) if place else None,
                    "layers": layers,
                }
            elif section == "NETS":
                name = text.split()[1]
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
                layers = re.findall(ROUTING, text)
                if layers:
                    design["routed_nets"] += 1
                    design["wire_layers"].update(layers)
                    design["wire_vias"].update(re.findall(VIA_USE, text))
            elif section == "SPECIALNETS":
                design["special_layers"].update(re.findall(ROUTING, text))
                design["special_vias"].update(re.findall(VIA_USE, text))
    return design


# Read the cell kinds of the synthesized netlist
def read_netlist_cells(path, known):
    counts = {}
    pattern = re.compile(r"^\s*(\S+)\s+\S+\s*\(\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in known:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def box_of(component, sizes, units):
    master, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def gap_between(lower, upper):
    return upper[1] - lower[3]


def overlaps_x(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 1.0


def side_of(place, die, units):
    x, y = place[0] / units, place[1] / units
    distances = {
        "west": abs(x - die[0] / units),
        "east": abs(die[2] / units - x),
        "south": abs(y - die[1] / units),
        "north": abs(die[3] / units - y),
    }
    return min(distances, key=distances.get)


def check_outline(design, settings, netlist_area, failures):
    units = design["units"]
    die = [value / units for value in design["die"]]
    margin = settings["core_margin"]
    row_left = min(row[0] for row in design["rows"]) / units
    row_bottom = min(row[1] for row in design["rows"]) / units
    row_right = max(row[0] + row[2] * row[3] for row in design["rows"]) / units
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    print(f"Core {core_width:.1f} x {core_height:.1f} um, die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")
    failures.check(abs(row_left - core[0]) < 1.0 and abs(row_right - core[2]) < 1.0 and row_bottom - core[1] < 4.0,
                   f"rows span the core within its {margin} um margin")
    site = design["rows"][0][3] / units
    heights = sorted({row[1] for row in design["rows"]})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:])) / units
    frozen = (settings["core_sites"] * site, settings["core_rows"] * row_height)
    failures.check(abs(core_width - frozen[0]) < 0.01 and abs(core_height - frozen[1]) < 0.01,
                   f"core {core_width:.2f} x {core_height:.2f} um, frozen at {settings['core_sites']:.0f} sites by "
                   f"{settings['core_rows']:.0f} rows, {frozen[0]:.2f} x {frozen[1]:.2f} um")
    utilization = netlist_area / (core_width * core_height)
    print(f"Outline ratio {core_width / core_height:.3f}, starting utilization {100 * utilization:.1f}% of the "
          "synthesized netlist")
    return core


def check_pins(design, settings, lookup_east, failures):
    units = design["units"]
    sides = {"west": settings["mac_pins"], "east": settings["sar_pins"], "north": settings["ctrl_pins"],
             "south": settings["south_pins"]}
    misplaced = []
    unplaced = []
    bad_layers = set()
    low = LAYER_ORDER.index("Metal1")
    high = LAYER_ORDER.index(settings["signal_top_layer"])
    signal_count = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            failures.check(set(pin["layers"]) == {settings["supply_top_layer"]},
                           f"supply pin {name} on {settings['supply_top_layer']} only")
            continue
        signal_count += 1
        if pin["place"] is None:
            unplaced.append(name)
            continue
        for layer in pin["layers"]:
            if layer not in LAYER_ORDER or not low <= LAYER_ORDER.index(layer) <= high:
                bad_layers.add(layer)
        expected = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        actual = side_of(pin["place"], design["die"], units)
        if not expected or actual != expected[0]:
            misplaced.append(f"{name} on {actual}")
        elif actual == "north" and pin["place"][0] / units < lookup_east:
            misplaced.append(f"{name} north but west of the lookup rows")
    failures.check(not unplaced, f"all {signal_count} signal pins placed" + (f", not {unplaced[:5]}" if unplaced else ""))
    failures.check(not misplaced, "signal pins on their interface's side" + (f", not {misplaced[:5]}" if misplaced else ""))
    failures.check(not bad_layers, f"signal pins on Metal1 to {settings['signal_top_layer']}" +
                   (f", not {sorted(bad_layers)}" if bad_layers else ""))


def check_macros(design, settings, sizes, pin_bottoms, core, failures):
    units = design["units"]
    halo = settings["macro_halo"]
    macros = {name: component for name, component in design["components"].items() if component[0].startswith("RM_IHPSG13")}
    boxes = {name: box_of(component, sizes, units) for name, component in macros.items()}
    failures.check(len(macros) == 15, f"{len(macros)} SRAM macros, 15 planned")

    # Orientation and facing
    for name, (master, x, y, orientation) in sorted(macros.items()):
        failures.check(orientation in ("N", "FS"), f"{name} is {ORIENTATIONS.get(orientation, orientation)}, R0 or MX allowed")
    for name in sorted(macros):
        master, orientation = macros[name][0], macros[name][3]
        if orientation not in ("N", "FS") or not pin_bottoms.get(master):
            continue
        box = boxes[name]
        pins_down = orientation == "N"
        facing = []
        for other, other_box in boxes.items():
            if other == name or not overlaps_x(box, other_box):
                continue
            gap = gap_between(other_box, box) if pins_down else gap_between(box, other_box)
            if gap >= 0:
                facing.append((gap, other))
        if "2P" in master:
            channel = settings["hold_channel"]
        elif "256x64" in master:
            channel = settings["lookup_channel"]
        else:
            channel = 2 * halo
        if facing:
            gap, other = min(facing)
            other_down = macros[other][3] == "N"
            faces_back = other_down != pins_down
            failures.check(gap >= channel - 0.5 and (faces_back or channel == 2 * halo),
                           f"{name} pins {'down' if pins_down else 'up'} face a {gap:.1f} um channel"
                           f" to {other} (pins {'down' if other_down else 'up'}), at least {channel:.0f} um")
        else:
            edge = box[1] - core[1] if pins_down else core[3] - box[3]
            failures.check(edge >= channel - 0.5, f"{name} pins face {edge:.1f} um of open core")

    # Arrangement by the plan
    cache = [name for name in macros if "256x64" in macros[name][0]]
    hold = [name for name in macros if "2P_256x32" in macros[name][0]]
    vc = [name for name in macros if "256x48" in macros[name][0]]
    if cache:
        top = max(boxes[name][3] for name in cache)
        failures.check(core[3] - top <= halo + 4.0, f"lookup rows along the north edge ({core[3] - top:.1f} um below it)")
        rows = sorted({round(boxes[name][1]) for name in cache})
        failures.check(len(rows) == 2 and all(sum(round(boxes[n][1]) == row for n in cache) == 3 for row in rows),
                       "lookup macros in two rows of three")
    if hold:
        east = max(boxes[name][2] for name in hold)
        bottom = min(boxes[name][1] for name in hold)
        columns = sorted({round(boxes[name][0]) for name in hold})
        failures.check(len(columns) == 2 and all(sum(round(boxes[n][0]) == column for n in hold) == 4 for column in columns),
                       "hold buffer in two columns of four")
        failures.check(core[2] - east >= settings["egress_strip"] - 0.5, f"egress strip of {core[2] - east:.1f} um east of the hold buffer")
        failures.check(bottom - core[1] <= halo + 4.0, f"hold buffer on the south edge ({bottom - core[1]:.1f} um above it)")
        if vc:
            hold_top = max(boxes[name][3] for name in hold)
            failures.check(boxes[vc[0]][1] > hold_top and any(overlaps_x(boxes[vc[0]], boxes[n]) for n in hold),
                           "VC table above the hold buffer")
            failures.check(macros[vc[0]][3] == "FS", "VC table pins up")

    # Halos
    for name, box in sorted(boxes.items()):
        inside = box[0] - halo >= core[0] - 0.01 and box[1] - halo >= core[1] - 0.01 and \
            box[2] + halo <= core[2] + 0.01 and box[3] + halo <= core[3] + 0.01
        failures.check(inside, f"{name} with its {halo:.0f} um halo inside the core")
    names = sorted(boxes)
    close = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            dx = max(b[0] - a[2], a[0] - b[2])
            dy = max(b[1] - a[3], a[1] - b[3])
            if max(dx, dy) < 2 * halo - 0.01:
                close.append(f"{first} and {second}")
    failures.check(not close, f"macros at least {2 * halo:.0f} um apart" + (f", not {close[:3]}" if close else ""))
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component[1] is None:
            continue
        if component[0] not in sizes:
            continue
        cell = box_of(component, sizes, units)
        for macro, box in boxes.items():
            if cell[0] < box[2] + halo - 0.01 and cell[2] > box[0] - halo + 0.01 and \
                    cell[1] < box[3] + halo - 0.01 and cell[3] > box[1] - halo + 0.01:
                intruders.append(f"{name} by {macro}")
                break
    failures.check(not intruders, "no cell inside a macro halo" + (f", not {intruders[:3]}" if intruders else ""))
    lookup_east = max((boxes[name][2] for name in cache), default=core[0])
    return lookup_east + halo


def trace_chains(design, settings, failures):
    components = design["components"]
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    scan_flops = {name for name, component in components.items()
                  if component[0].startswith("sg13g2_sdf")}
    synchronizer = settings["synchronizer_pattern"]
    synchronizer = synchronizer[0] if isinstance(synchronizer, list) else synchronizer

    # Follow a net through buffers and inverters to the next scan input or scan output
    def next_stops(net, inverted=False, depth=0):
        stops = []
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if pin.startswith(settings["scan_output_port"] + "["):
                    stops.append(("out", pin, inverted))
                continue
            master = components.get(instance, ("",))[0]
            if pin == "SCD" and instance in scan_flops:
                stops.append(("flop", instance, inverted))
            elif pin == "A" and depth < 40:
                kind = re.match(r"sg13g2_(buf|dlygate\w*|inv)_", master)
                output = "Y" if kind and kind.group(1) == "inv" else "X"
                if kind and (instance, output) in pin_net:
                    stops.extend(next_stops(pin_net[(instance, output)], inverted ^ (output == "Y"), depth + 1))
        return stops

    lengths = []
    chained = set()
    problems = []
    for chain in range(int(settings["scan_chains"])):
        port = f"{settings['scan_input_port']}[{chain}]"
        net = pin_net.get(("PIN", port))
        members = []
        ending = None
        while net is not None:
            stops = next_stops(net)
            flops = [stop for kind, stop, inverted in stops if kind == "flop"]
            outputs = [stop for kind, stop, inverted in stops if kind == "out"]
            if any(inverted for kind, stop, inverted in stops):
                problems.append(f"chain {chain} inverts after {len(members)} flops")
            if len(flops) == 1 and flops[0] not in chained:
                members.append(flops[0])
                chained.add(flops[0])
                net = pin_net.get((flops[0], "Q"))
            else:
                ending = outputs[0] if len(outputs) == 1 and not flops else None
                if ending is None:
                    problems.append(f"chain {chain} breaks after {len(members)} flops")
                break
        expected = f"{settings['scan_output_port']}[{chain}]"
        if ending != expected:
            problems.append(f"chain {chain} ends at {ending}, not {expected}")
        if members and fnmatch.fnmatchcase(members[-1].replace("\\", ""), synchronizer):
            problems.append(f"chain {chain} ends on synchronizer {members[-1]}")
        lengths.append(len(members))
    print(f"Scan chains: lengths {lengths}")
    failures.check(not problems, f"{len(lengths)} scan chains from scan_in to scan_out" +
                   (f", but {problems[:4]}" if problems else ""))
    spread = max(lengths) - min(lengths) if lengths else 0
    failures.check(lengths and spread <= 1, f"chain lengths within 1 flip-flop of each other (spread {spread})")
    enable_net = pin_net.get(("PIN", settings["scan_enable_port"]))
    enable_loads = len(design["nets"].get(enable_net, [])) - 1
    failures.check(0 < enable_loads <= 8, f"{settings['scan_enable_port']} drives a buffer tree ({enable_loads} loads at the port)")
    missing = len(scan_flops - chained)
    failures.check(missing == 0, f"all {len(scan_flops)} scan flip-flops on a chain ({missing} off)")


def check_layers(design, settings, failures, lef_vias, routed):
    top = LAYER_ORDER.index(settings["signal_top_layer"])
    vias = dict(lef_vias, **design["vias"])
    unknown = sorted(via for via in design["wire_vias"] | design["special_vias"] if via not in vias)
    wire_layers = set(design["wire_layers"])
    special_layers = set(design["special_layers"])
    for via in design["wire_vias"]:
        wire_layers.update(vias.get(via, []))
    for via in design["special_vias"]:
        special_layers.update(vias.get(via, []))
    signal = sorted(layer for layer in wire_layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top)
    failures.check(settings["signal_top_layer"] == "Metal5" and LAYER_ORDER.index(settings["signal_bottom_layer"]) >= 0,
                   f"router set to {settings['signal_bottom_layer']} to {settings['signal_top_layer']}")
    if routed:
        failures.check(design["routed_nets"] > 0 and not unknown,
                       f"{design['routed_nets']} routed signal nets, their vias known" +
                       (f", not {unknown[:3]}" if unknown else ""))
    failures.check(not signal, "signal wires and vias on Metal1 to Metal5" + (f", not {signal}" if signal else "") +
                   ("" if design["wire_layers"] else " (no routing yet)"))
    banned = sorted(layer for layer in special_layers if layer == "TopMetal2")
    failures.check(not banned, "no supply wire on TopMetal2")
    if routed:
        pins = sorted(name for name, pin in design["pins"].items() if "TopMetal2" in pin["layers"])
        users = [kind for kind, layers in (("signal wires", wire_layers), ("supply wires", special_layers))
                 if "TopMetal2" in layers or "TopVia2" in layers]
        users += [f"pin {name}" for name in pins[:3]]
        failures.check(not users, "nothing on TopMetal2" + (f", but {users}" if users else ""))


def run_check(arguments):
    failures = Failures()
    settings = read_settings(arguments.settings)
    kit = os.path.join(os.environ["PDK_ROOT"], KIT_VIEWS)
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), PLATFORM_VIEWS)
    lefs = [os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram/lef", name) for name in sorted(os.listdir(os.path.join(kit, "sg13g2_sram/lef")))]
    lefs = [platform_copy if os.path.isfile(platform_copy := os.path.join(platform, os.path.basename(path))) else path
            for path in lefs]
    sizes, pin_bottoms = read_lef_sizes(lefs)
    technology = os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_tech.lef")
    if os.path.isfile(platform_copy := os.path.join(platform, os.path.basename(technology))):
        technology = platform_copy
    if not os.path.isfile(technology):
        print(f"Floorplan check FAILED: {technology} is missing")
        return 1
    lef_vias = read_lef_vias(technology)
    print(f"Reading {arguments.def_file}", flush=True)
    design = read_def(arguments.def_file)
    print(f"Read {len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets, "
          f"{design['routed_nets']} of them routed", flush=True)
    counts = read_netlist_cells(arguments.netlist, sizes)
    netlist_area = sum(sizes[cell][0] * sizes[cell][1] * count for cell, count in counts.items())
    print(f"Synthesized netlist: {sum(counts.values())} cells, {netlist_area:.0f} um2 with macros")

    core = check_outline(design, settings, netlist_area, failures)
    lookup_east = check_macros(design, settings, sizes, pin_bottoms, core, failures)
    check_pins(design, settings, lookup_east, failures)
    check_layers(design, settings, failures, lef_vias, arguments.routed)
    trace_chains(design, settings, failures)

    placed_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in design["components"].values()
                      if c[0] in sizes and not re.match(r"sg13g2_(fill|decap)", c[0]))
    print(f"Placed utilization {100 * placed_area / ((core[2] - core[0]) * (core[3] - core[1])):.1f}% with scan and repairs")
    if failures.items:
        print(f"Floorplan check FAILED: {len(failures.items)} of the checks above")
        return 1
    print("Floorplan check passed")
    return 0


# Make a small DEF with one macro flipped, and for a routed DEF one net moved to TopMetal2
def write_bad_input(source, target, routed):
    with open(source) as handle:
        text = handle.read()
    header = text[:text.index("COMPONENTS ")]
    header = "\n".join(line for line in header.splitlines() if not line.startswith(("TRACKS", "GCELLGRID")))
    macros = re.findall(r"^\s*- \S+ RM_IHPSG13\S+ .*$", text, re.M)
    flipped = re.sub(r"\) N ;$", ") FN ;", macros[0])
    pins = text[text.index("\nPINS "):text.index("END PINS") + len("END PINS")]
    nets = ""
    if routed:
        start = text.index("\nNETS ")
        net = re.search(r"^\s*- [^;]*?\+ ROUTED Metal\d.*?;\s*$", text[start:], re.M | re.S).group(0)
        nets = "NETS 1 ;\n" + re.sub(r"\+ ROUTED Metal\d", "+ ROUTED TopMetal2", net, count=1).strip() + "\nEND NETS\n"
    with open(target, "w") as handle:
        handle.write(header + "\n")
        handle.write(f"COMPONENTS {len(macros)} ;\n" + "\n".join([flipped] + macros[1:]) + "\nEND COMPONENTS\n")
        handle.write(pins.strip() + "\n" + nets + "END DESIGN\n")
    return macros[0].split()[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--routed", action="store_true", help="the DEF is routed, check its wires too")
    parser.add_argument("--test", action="store_true", help="show that a flipped macro fails the check")
    parser.add_argument("--scratch", default="build/check_floorplan")
    arguments = parser.parse_args()
    for path in (arguments.def_file, arguments.netlist, arguments.settings):
        if not os.path.isfile(path):
            print(f"Floorplan check FAILED: {path} is missing")
            return 1
    if not arguments.test:
        return run_check(arguments)

    # Run the check on a flipped macro, and a routed DEF with a wire on TopMetal2, and expect it to fail there
    os.makedirs(arguments.scratch, exist_ok=True)
    bad = os.path.join(arguments.scratch, "flipped_macro.def")
    macro = write_bad_input(arguments.def_file, bad, arguments.routed)
    print(f"Test: {macro} flipped to MY in {bad}" + (", and one net routed on TopMetal2" if arguments.routed else ""))
    command = [sys.executable, __file__, "--def", bad, "--netlist", arguments.netlist, "--settings", arguments.settings]
    result = subprocess.run(command + (["--routed"] if arguments.routed else []), capture_output=True, text=True)
    print(result.stdout)
    expected = [f"FAIL  {macro} is MY"] + (["FAIL  nothing on TopMetal2"] if arguments.routed else [])
    caught = result.returncode == 1 and all(line in result.stdout for line in expected)
    print("Test passed: the damaged DEF fails the check" if caught else
          f"Test FAILED: the damaged DEF was not caught, expected {expected}")
    return 0 if caught else 1

if __name__ == "__main__":
    sys.exit(main())
