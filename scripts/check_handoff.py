#!/usr/bin/env python3
"""Hand-off views of one revision."""

import argparse
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("slow", "fast", "typical")
MODES = ("func", "shift")

# Nominal voltage and temperature of each corner's cell views
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0), "typical": (1.20, 25.0)}

# Ports whose interface budgets the timing model must carry as arcs to the clock
TIMED_PORTS = re.compile(r"^(mac_|sar_|ctrl_)")


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, passed, message):
        print(("PASS  " if passed else "FAIL  ") + message, flush=True)
        if not passed:
            self.count += 1
        return passed


# Read the Tcl settings of the flow
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def glob_match(patterns, name):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns.split())


# Read the ports of the netlist's top module, one entry a bit
def read_netlist_ports(path, design):
    ports = {}
    with open(path) as handle:
        header = []
        for line in handle:
            header.append(line)
            if re.match(r"^\s*(wire|sg13g2_|RM_IHPSG13_)", line):
                break
    text = "".join(header)
    if f"module {design} " not in text and f"module {design}(" not in text:
        return ports
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                 text, re.M):
        for name in names.replace(",", " ").split():
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    return ports


# Read the die of the final DEF in microns
def read_die(path):
    with open(path) as handle:
        units = 1000
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return [int(value) / units for value in match.groups()]
    return None


# Read the abstract back with the layout tool
def read_abstract(command, lef, log):
    environment = dict(os.environ, ABSTRACT_LEF=lef)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=600).returncode
        except (subprocess.TimeoutExpired, FileNotFoundError) as error:
            status = str(error)
    with open(log) as handle:
        text = handle.read()
    abstract = {"status": status, "size": None, "pins": {}, "blockages": []}
    match = re.search(r"^Abstract: macro (\S+) class (\S+) size (\S+) (\S+)$", text, re.M)
    if match:
        abstract["name"], abstract["class"] = match.group(1), match.group(2)
        abstract["size"] = (float(match.group(3)), float(match.group(4)))
    for name, direction, use, layer, *box in re.findall(
            r"^Pin: (\S+) (\S+) (\S+) (\S+)\s+(\S+) (\S+) (\S+) (\S+)$", text, re.M):
        pin = abstract["pins"].setdefault(name, {"direction": direction, "use": use, "boxes": []})
        pin["boxes"].append((layer, *map(float, box)))
    for layer, *box in re.findall(r"^Blockage: (\S+) (\S+) (\S+)\s+(\S+) (\S+)$", text, re.M):
        abstract["blockages"].append((layer, *map(float, box)))
    return abstract


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# Hold the abstract to the netlist, the DEF and the floorplan settings
def check_abstract(abstract, ports, die, settings, failures):
    width, height = die[2] - die[0], die[3] - die[1]
    if not failures.check(abstract["status"] == 0 and abstract["size"] is not None,
                          f"abstract read back (exit {abstract['status']})"):
        return
    failures.check(abstract["class"] == "BLOCK", f"abstract class {abstract['class']}")
    failures.check(abs(abstract["size"][0] - width) < 0.001 and abs(abstract["size"][1] - height) < 0.001,
                   f"abstract outline {abstract['size'][0]:.3f} x {abstract['size'][1]:.3f} um, "
                   f"die {width:.3f} x {height:.3f} um")

    # Signal pins against the netlist's ports
    signals = {name: pin for name, pin in abstract["pins"].items() if pin["use"] == "SIGNAL"}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    failures.check(not missing and not extra, f"{len(signals)} signal pins for {len(ports)} netlist ports"
                   + (f", missing {missing[:3]}" if missing else "") + (f", extra {extra[:3]}" if extra else ""))
    wrong = [name for name, pin in signals.items() if name in ports and pin["direction"] != ports[name]]
    failures.check(not wrong, "pin directions as in the netlist" + (f", not {wrong[:3]}" if wrong else ""))

    # Sides and layers
    sides = {"west": settings["mac_pins"], "east": settings["sar_pins"], "north": settings["ctrl_pins"],
             "south": settings["south_pins"]}
    layers = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
              "north": settings["pin_layer_vertical"], "south": settings["pin_layer_vertical"]}
    counts = {side: 0 for side in sides}
    misplaced = []
    for name, pin in signals.items():
        side = next((side for side, patterns in sides.items() if glob_match(patterns, re.sub(r"\[\d+\]$", "", name))),
                    None)
        if side is None:
            misplaced.append(f"{name} matches no side")
            continue
        counts[side] += 1
        for layer, x0, y0, x1, y1 in pin["boxes"]:
            edge = {"west": x0 <= 0.001, "east": x1 >= width - 0.001, "south": y0 <= 0.001,
                    "north": y1 >= height - 0.001}[side]
            if layer != layers[side] or not edge:
                misplaced.append(f"{name} on {layer} at ({x0}, {y0})")
    failures.check(not misplaced, "signal pins on their edges and layers ("
                   + ", ".join(f"{side} {counts[side]} on {layers[side]}" for side in sides) + ")"
                   + (f": {misplaced[:3]}" if misplaced else ""))

    # Supply pins
    supply_layer = settings["supply_top_layer"]
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = abstract["pins"].get(name)
        layers_used = {box[0] for box in pin["boxes"]} if pin else set()
        failures.check(pin is not None and pin["use"] == use and layers_used == {supply_layer},
                       f"supply pin {name} ({use}) on {supply_layer}, "
                       f"{len(pin['boxes']) if pin else 0} straps")

    # Blockages through the signal layers and TopMetal1, none above
    die_area = width * height
    blocked = {}
    for layer, *box in abstract["blockages"]:
        blocked[layer] = blocked.get(layer, 0.0) + area(box)
    signal_layers = [f"Metal{level}" for level in range(1, int(settings["signal_top_layer"][-1]) + 1)]
    full = [layer for layer in signal_layers if abs(blocked.get(layer, 0.0) - die_area) > 1.0]
    failures.check(not full, f"{', '.join(signal_layers)} blocked over the whole die" + (f", not {full}" if full else ""))
    straps = sum(area(box[1:]) for name in ("VDD", "VSS") if name in abstract["pins"]
                 for box in abstract["pins"][name]["boxes"])
    failures.check(abs(blocked.get(supply_layer, 0.0) + straps - die_area) < 1.0,
                   f"{supply_layer} blocked between the supply straps ({blocked.get(supply_layer, 0.0):.0f} um2 "
                   f"blocked, {straps:.0f} um2 of straps, die {die_area:.0f} um2)")
    above = sorted(set(blocked) - set(signal_layers) - {supply_layer})
    failures.check(not above, "no blockage above " + supply_layer + (f", found on {above}" if above else ""))


# Hold the GDS to the abstract's outline and pins
def check_gds(gds, lef, abstract, layer_map, failures):
    try:
        import klayout.db as db
    except ImportError:
        failures.check(False, "GDS read: no klayout module in this Python")
        return
    with open(lef) as handle:
        match = re.search(r"^\s*FOREIGN\s+\S+\s+(\S+)\s+(\S+)\s*;", handle.read(), re.M)
    offset = (float(match.group(1)), float(match.group(2))) if match else (0.0, 0.0)
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if not failures.check(len(tops) == 1, f"GDS has one top cell ({', '.join(cell.name for cell in tops)})"):
        return
    top = tops[0]
    bounds = top.dbbox()
    size = abstract["size"] or (0.0, 0.0)
    expected = (offset[0], offset[1], offset[0] + size[0], offset[1] + size[1])
    found = (bounds.left, bounds.bottom, bounds.right, bounds.top)
    failures.check(all(abs(a - b) < 0.001 for a, b in zip(found, expected)),
                   "GDS extent (%.3f, %.3f) to (%.3f, %.3f) is the abstract's outline at its FOREIGN point" % found)

    # Find each signal pin of the abstract on drawn metal of the GDS
    numbers = {}
    with open(layer_map) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and "NET" in fields[1].split(","):
                numbers[fields[0]] = (int(fields[2]), int(fields[3]))
    scale = 1 / layout.dbu
    regions = {}
    uncovered = []
    pins = [(name, box) for name, pin in abstract["pins"].items() if pin["use"] == "SIGNAL" for box in pin["boxes"]]
    for name, (layer, x0, y0, x1, y1) in pins:
        if layer not in regions:
            index = layout.find_layer(*numbers.get(layer, (-1, -1)))
            edge = db.Region()
            if index is not None:
                for strip in edge_strips(bounds, scale):
                    edge += db.Region(top.begin_shapes_rec_touching(index, strip))
            regions[layer] = edge.merged()
        box = db.Box(round((x0 + offset[0]) * scale), round((y0 + offset[1]) * scale),
                     round((x1 + offset[0]) * scale), round((y1 + offset[1]) * scale))
        if not (db.Region(box) - regions[layer]).is_empty():
            uncovered.append(name)
    failures.check(pins and not uncovered, f"{len(pins) - len(uncovered)} of {len(pins)} signal pins of the abstract "
                   f"lie on GDS metal" + (f", not {uncovered[:3]}" if uncovered else ""))


def edge_strips(bounds, scale, depth=5.0):
    import klayout.db as db
    left, bottom, right, top = (round(value * scale) for value in (bounds.left, bounds.bottom, bounds.right, bounds.top))
    reach = round(depth * scale)
    return [db.Box(left, bottom, left + reach, top), db.Box(right - reach, bottom, right, top),
            db.Box(left, bottom, right, bottom + reach), db.Box(left, top - reach, right, top)]


# Find the group that opens at a position and return its body
def group_body(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:position]
    return ""


# Read a timing model's pins and arcs
def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    model = {"library": None, "cell": None, "pins": {}}
    match = re.search(r"^\s*library\s*\(\s*\"?([^\")]+)", text, re.M)
    model["library"] = match.group(1) if match else None
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*(-?[\d.]+)", text, re.M)
        model[key] = float(match.group(1)) if match else None
    match = re.search(r"^\s*cell\s*\(\s*\"?([^\")]+)", text, re.M)
    model["cell"] = match.group(1) if match else None
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text, re.M):
        body = group_body(text, match.start())
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = []
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            arc = group_body(body, timing.start())
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", arc)
            delays = [float(value) for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{([^}]*)\}", arc)
                      for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table.split("values", 1)[-1])]
            arcs.append({"type": kind.group(1) if kind else "combinational",
                         "related": related.group(1).strip() if related else None, "delays": delays})
        model["pins"][match.group(1)] = {"direction": direction.group(1).upper() if direction else None, "arcs": arcs}
    return model


# Smallest and largest clock-to-output delay of an output's tables
def clock_to_output(pin, clock):
    delays = [value for arc in pin["arcs"] if arc["type"] == "rising_edge" and arc["related"] == clock
              for value in arc["delays"]]
    return (min(delays), max(delays)) if delays else None


# Find the outputs that a tie cell drives, directly or through one buffer
def tied_outputs(netlist, names):
    with open(netlist) as handle:
        statements = handle.read().split(";")
    drivers = {}
    ties = set()
    for statement in statements:
        tie = re.search(r"\.L_(?:LO|HI)\(\\?([^\s)]+)\s*\)", statement)
        if tie:
            ties.add(tie.group(1))
        for name in names:
            if re.search(rf"\.(?:X|Y|L_LO|L_HI)\({re.escape(name)}\)", statement):
                source = re.search(r"\.A\(\\?([^\s)]+)\s*\)", statement)
                drivers[name] = source.group(1) if source else name
    return {name for name in names if name in drivers and (drivers[name] in ties or drivers[name] == name)}


# Hold each corner's model to the netlist and the fast model's outputs to the slow one's
def check_models(models, ports, design, clock, netlist, failures):
    constant = set()
    unarced = {name for model in models.values() for name in ports
               if ports[name] == "OUTPUT" and name in model["pins"] and not model["pins"][name]["arcs"]}
    if unarced:
        constant = tied_outputs(netlist, sorted(unarced))
        failures.check(constant == unarced, f"{len(unarced)} outputs without arcs, {len(constant)} of them tied "
                       f"to a constant in the netlist ({', '.join(sorted(constant)[:4])} ...)")
    for corner, model in models.items():
        voltage, temperature = CORNER_CONDITIONS[corner]
        failures.check(model["cell"] == design and model["library"] == f"{design}_{corner}"
                       and model["nom_voltage"] == voltage and model["nom_temperature"] == temperature,
                       f"{corner} model: library {model['library']}, cell {model['cell']}, "
                       f"{model['nom_voltage']} V, {model['nom_temperature']} C")
        pins = model["pins"]
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        failures.check(not missing and not extra, f"{corner} model: {len(pins)} pins for {len(ports)} netlist ports"
                       + (f", missing {missing[:3]}" if missing else "") + (f", extra {extra[:3]}" if extra else ""))
        untimed = []
        for name, direction in ports.items():
            if not TIMED_PORTS.match(name) or name not in pins or name in constant:
                continue
            kinds = {arc["type"] for arc in pins[name]["arcs"] if arc["related"] == clock}
            needed = {"setup_rising", "hold_rising"} if direction == "INPUT" else {"rising_edge"}
            if not needed <= kinds:
                untimed.append(name)
        timed = sum(1 for name in ports if TIMED_PORTS.match(name) and name not in constant)
        failures.check(not untimed, f"{corner} model: {timed - len(untimed)} of {timed} interface ports have "
                       f"their arcs to {clock}" + (f", not {untimed[:3]}" if untimed else ""))
        tree = [arc for arc in pins.get(clock, {"arcs": []})["arcs"] if arc["type"].endswith("clock_tree_path")]
        failures.check(len(tree) == 2, f"{corner} model: {clock} has its minimum and maximum clock tree paths")

    # Clock-to-output by corner
    outputs = [name for name, direction in ports.items()
               if direction == "OUTPUT" and TIMED_PORTS.match(name) and name not in constant]
    delays = {corner: [clock_to_output(model["pins"].get(name, {"arcs": []}), clock) for name in outputs]
              for corner, model in models.items()}
    print("Clock to output over the interface outputs, smallest to largest table entry: "
          + ", ".join(f"{corner} {min(value[0] for value in values if value):.3f} to "
                      f"{max(value[1] for value in values if value):.3f} ns"
                      for corner, values in delays.items() if any(values)), flush=True)
    if "slow" in delays and "fast" in delays:
        slower = [name for name, fast, slow in zip(outputs, delays["fast"], delays["slow"])
                  if fast is None or slow is None or fast[0] >= slow[0] or fast[1] >= slow[1]]
        failures.check(not slower, f"fast clock-to-output below the slow one at {len(outputs) - len(slower)} of "
                       f"{len(outputs)} outputs" + (f", not at {slower[:3]}" if slower else ""))


# Hold each corner's parasitics to the design and its ports
def check_parasitics(path, corner, design, ports, failures):
    header = {}
    listed = []
    with open(path) as handle:
        section = None
        for line in handle:
            if line.startswith("*D_NET"):
                break
            if line.startswith("*DESIGN ") or line.startswith("*C_UNIT"):
                header[line.split()[0]] = line.split(None, 1)[1].strip()
            elif line.startswith("*"):
                section = line.split()[0]
            elif section == "*PORTS" and line.strip():
                listed.append(line.split()[0])
    failures.check(header.get("*DESIGN") == f'"{design}"' and set(listed) == set(ports),
                   f"{corner} parasitics: design {header.get('*DESIGN')}, {len(listed)} ports, "
                   f"capacitance unit {header.get('*C_UNIT')}")


# Hold each mode's constraints to the project's mode file
def check_constraints(path, source, mode, failures):
    with open(path) as handle:
        text = handle.read()
    with open(source) as handle:
        wanted = re.search(r"create_clock\s.*-period\s+([\d.]+)", handle.read())
    period = re.search(r"create_clock\s.*-period\s+([\d.]+)", text)
    helper = re.search(r"^\s*source\s", text, re.M)
    failures.check(period is not None and wanted is not None and float(period.group(1)) == float(wanted.group(1))
                   and not helper and "set_driving_cell" in text and "set_input_delay" in text,
                   f"{mode} constraints: period {period.group(1) if period else None} ns, "
                   f"{len(re.findall(r'^set_input_delay', text, re.M))} input delays, "
                   f"{'a helper is sourced' if helper else 'no helper sourced'}")


def check(arguments):
    failures = Failures()
    design = arguments.design
    handoff = arguments.handoff
    views = {"gds": f"{design}.gds", "lef": f"{design}.lef", "netlist": f"{design}.v"}
    views.update({f"model {corner}": f"{design}_{corner}.lib" for corner in arguments.corners})
    views.update({f"parasitics {corner}": f"{design}.{corner}.spef" for corner in arguments.corners})
    views.update({f"constraints {mode}": f"{design}.{mode}.sdc" for mode in arguments.modes})
    absent = [name for name in views.values() if not os.path.isfile(os.path.join(handoff, name))]
    failures.check(not absent, f"{len(views) - len(absent)} of {len(views)} views in {handoff}"
                   + (f", missing {absent}" if absent else ""))
    if absent:
        print(f"Hand-off check FAILED: {failures.count} of the checks above")
        return 1
    path = {key: os.path.join(handoff, name) for key, name in views.items()}
    settings = read_settings(arguments.settings)

    print("Netlist", flush=True)
    ports = read_netlist_ports(path["netlist"], design)
    failures.check(len(ports) > 0, f"netlist module {design} with {len(ports)} port bits")
    die = read_die(arguments.def_file)

    print("Abstract", flush=True)
    os.makedirs(arguments.out, exist_ok=True)
    abstract = read_abstract(arguments.command, path["lef"], os.path.join(arguments.out, "read_abstract.log"))
    check_abstract(abstract, ports, die, settings, failures)
    check_gds(path["gds"], path["lef"], abstract, arguments.layer_map, failures)

    print("Timing models", flush=True)
    models = {corner: read_liberty(path[f"model {corner}"]) for corner in arguments.corners}
    check_models(models, ports, design, arguments.clock, path["netlist"], failures)

    print("Parasitics", flush=True)
    for corner in arguments.corners:
        check_parasitics(path[f"parasitics {corner}"], corner, design, ports, failures)

    print("Constraints", flush=True)
    for mode in arguments.modes:
        check_constraints(path[f"constraints {mode}"], os.path.join(arguments.constraints, f"{mode}.sdc"), mode,
                          failures)

    if failures.count:
        print(f"Hand-off check FAILED: {failures.count} of the checks above")
        return 1
    print(f"Hand-off check passed: every view in {handoff} agrees with the netlist and the layout")
    return 0


# Check damaged copies of the views and expect each to fail
def run_test(arguments):
    design = arguments.design
    scratch = os.path.join(arguments.out, "test")
    if os.path.exists(scratch):
        shutil.rmtree(scratch)
    os.makedirs(scratch)
    source = os.path.abspath(arguments.handoff)
    names = [name for name in sorted(os.listdir(source)) if name.startswith(design)]
    lef = os.path.join(source, f"{design}.lef")
    if not os.path.isfile(lef):
        print(f"Test FAILED: no abstract {lef} to damage (build the views first)")
        return 1
    caught = []

    # Drop one signal pin from the abstract
    damaged = os.path.join(scratch, "dropped_pin")
    link_views(source, damaged, names)
    with open(lef) as handle:
        text = handle.read()
    text, count = re.subn(r"\n  PIN (mac_data\[0\])\n.*?\n  END \1\n", "\n", text, count=1, flags=re.S)
    replace_view(damaged, f"{design}.lef", text)
    caught.append(count == 1 and expect_failure("dropped pin", arguments, damaged, "missing ['mac_data[0]']"))

    # Give the fast corner the slow corner's model
    damaged = os.path.join(scratch, "slow_as_fast")
    link_views(source, damaged, names)
    with open(os.path.join(source, f"{design}_slow.lib")) as handle:
        text = handle.read().replace(f"{design}_slow", f"{design}_fast", 1)
    text = re.sub(r"nom_voltage\s*:\s*[\d.]+", "nom_voltage : 1.32", text, count=1)
    text = re.sub(r"nom_temperature\s*:\s*-?[\d.]+", "nom_temperature : -40.0", text, count=1)
    replace_view(damaged, f"{design}_fast.lib", text)
    caught.append(expect_failure("slow model as fast", arguments, damaged, "fast clock-to-output below the slow one"))

    if all(caught):
        print("Test passed: the dropped pin and the slow model given as fast both fail the hand-off check")
        return 0
    print("Test FAILED: a damaged view passed the hand-off check")
    return 1


def link_views(source, target, names):
    os.makedirs(target)
    for name in names:
        os.symlink(os.path.join(source, name), os.path.join(target, name))


def replace_view(folder, name, text):
    os.remove(os.path.join(folder, name))
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)


def expect_failure(name, arguments, handoff, expected):
    print(f"Test {name}: checking the views in {handoff}", flush=True)
    command = [sys.executable, os.path.abspath(__file__), "--handoff", handoff, "--design", arguments.design,
               "--def", arguments.def_file, "--settings", arguments.settings, "--constraints", arguments.constraints,
               "--layer-map", arguments.layer_map, "--out", handoff, "--corners", *arguments.corners,
               "--modes", *arguments.modes, "--", *arguments.command]
    result = subprocess.run(command, capture_output=True, text=True)
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    print("\n".join(failed))
    passed = result.returncode == 1 and any(expected in line for line in failed)
    print(f"Test {name}: " + ("fails as it must" if passed else "NOT caught"), flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the revision")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--constraints", required=True, help="folder of the modes' SDC files")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--test", action="store_true", help="show that damaged views fail the check")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the command that reads the abstract back")
    arguments = parser.parse_args()
    arguments.command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not arguments.command:
        print("Hand-off check FAILED: no command to read the abstract back")
        return 1
    unknown = [corner for corner in arguments.corners if corner not in CORNERS]
    if unknown:
        print(f"Hand-off check FAILED: unknown corner {unknown[0]}")
        return 1
    if arguments.test:
        return run_test(arguments)
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
