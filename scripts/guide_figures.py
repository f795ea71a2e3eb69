#!/usr/bin/env python3
"""Figures of the integration guide."""

import argparse
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys

from check_clock import INSERTION_LIMIT, SKEW_LIMIT, read_corner
from netlist import read_netlist
from scan_shift import trace_chains

DESIGN = "shortcut_engine"
CLOCK = "clk_core"
CORNERS = ("slow", "typical", "fast")
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# Table points of the guide's arc figures, in ns and pF
CLOCK_SLEW = 0.1
INPUT_SLEW = 0.1
LOAD = 0.0234

# Port groups of the guide's arc table, in its order
ARC_ROWS = [
    ("MAC inputs", r"mac_(data|empty|eop|error|sop|valid)\[", "setup"),
    ("MAC inputs", r"mac_(data|empty|eop|error|sop|valid)\[", "hold"),
    ("mac_ready", r"mac_ready\[", "clock to output"),
    ("SAR outputs", r"sar_(data|descriptor|empty|eop|error|sop|valid)\[", "clock to output"),
    ("sar_ready", r"sar_ready\[", "setup"),
    ("sar_ready", r"sar_ready\[", "hold"),
    ("ctrl_in_*, ctrl_out_ready", r"ctrl_in_(data|last|valid)|ctrl_out_ready", "setup"),
    ("ctrl_in_*, ctrl_out_ready", r"ctrl_in_(data|last|valid)|ctrl_out_ready", "hold"),
    ("ctrl_out_*, ctrl_in_ready", r"ctrl_out_(data|last|valid)|ctrl_in_ready", "clock to output"),
    ("scan_out", r"scan_out\[", "clock to output"),
]
ARC_TYPES = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output"}

# Pins of one group along an edge lie at most this far apart, in um
GAP = 20.0

# The ECO comparison's bound, from the guide's section Revisions
ARC_BOUND = 0.08

# Cells that a count of changed instances leaves out
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap)_\d+$|sg13g2_antennanp$")
FLIP_FLOP = re.compile(r"sg13g2_s?df\w*$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv)_\d+$")
SRAM = re.compile(r"RM_IHPSG13_")
SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+)_\d+$")


class Missing(Exception):
    pass


def need(value, item):
    if value is None or value == [] or value == {}:
        raise Missing(item)
    return value


def progress(message):
    print(f"guide-figures: {message}", file=sys.stderr, flush=True)


def read_text(path, item):
    if not path or not os.path.isfile(path):
        raise Missing(f"{item} ({path})")
    with open(path) as handle:
        return handle.read()


# Round half up from the views' three decimals, as the guide's figures are rounded
def number(value, digits=1):
    step = 10 ** (3 - digits)
    rounded = (round(value * 1000) + step // 2) // step
    return f"{rounded / 10 ** digits:,.{digits}f}"


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title, "-" * len(title)]
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("  ".join("=" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines) + "\n"


def compress_bits(numbers):
    numbers = sorted(numbers)
    parts = []
    start = previous = numbers[0]
    for value in numbers[1:] + [None]:
        if value is not None and value == previous + 1:
            previous = value
            continue
        parts.append(str(start) if start == previous else f"{start} to {previous}")
        if value is not None:
            start = previous = value
    return ", ".join(parts)


# Abstract

def read_lef(path):
    text = read_text(path, "the abstract")
    macro = re.search(rf"^MACRO\s+{DESIGN}\b(.*?)^END\s+{DESIGN}\b", text, re.S | re.M)
    body = need(macro, f"MACRO {DESIGN} in {path}").group(1)
    size = need(re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body), f"SIZE of {DESIGN} in {path}")
    foreign = need(re.search(r"FOREIGN\s+\S+\s+(-?[\d.]+)\s+(-?[\d.]+)", body), f"FOREIGN of {DESIGN} in {path}")
    abstract = {"width": float(size.group(1)), "height": float(size.group(2)),
                "foreign": (float(foreign.group(1)), float(foreign.group(2))), "pins": {}}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin = match.groups()
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        abstract["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "shapes": need(shapes, f"shapes of pin {name}")}
    need(abstract["pins"], f"pins in {path}")
    return abstract


# Timing models

LIBERTY_TOKEN = re.compile(r'\s*(?:/\*.*?\*/|(\})|([\w.]+)\s*\(([^)]*)\)\s*(\{|;)?|([\w.]+)\s*:\s*("[^"]*"|[^;]*?)\s*;)', re.S)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Parse a Liberty file into nested groups
def parse_liberty(path, item):
    text = read_text(path, item)
    root = Group("file", path)
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise Missing(f"a readable statement in {item} at line {line} ({path})")
        close, name, arguments, opening, attribute, value = match.groups()
        if close:
            if len(stack) == 1:
                raise Missing(f"a balanced group in {item} ({path})")
            stack.pop()
        elif name and opening == "{":
            group = Group(name, arguments.strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif name:
            stack[-1].attributes[name] = arguments.strip()
        elif attribute:
            stack[-1].attributes[attribute] = value.strip().strip('"')
        position = match.end()
    if len(stack) != 1:
        raise Missing(f"the end of an open group in {item} ({path})")
    return root


def numbers_of(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


# Read a table's value at the guide's point, nearest index on the slew axes
# A clock-to-output table whose load axis has no 23.4 fF point is interpolated linearly in load between
# its neighbouring points, because its nearest point can lie at 4 or 61 fF.
def table_value(table, templates, item):
    values_text = need(table.attributes.get("values"), f"values of {item}")
    rows = [numbers_of(row) for row in re.findall(r'"([^"]*)"', values_text)]
    if table.name == "scalar":
        return need(rows and rows[0], f"the value of {item}")[0], {}
    template = need(templates.get(table.name), f"template {table.name} of {item}")
    points = {}
    axes = []
    for axis in ("1", "2"):
        variable = template.get(f"variable_{axis}")
        if variable is None:
            continue
        index = numbers_of(table.attributes.get(f"index_{axis}", template.get(f"index_{axis}", "")))
        need(index, f"index_{axis} of {item}")
        target = {"related_pin_transition": CLOCK_SLEW, "constrained_pin_transition": INPUT_SLEW,
                  "input_net_transition": CLOCK_SLEW, "total_output_net_capacitance": LOAD}.get(variable)
        if target is None:
            raise Missing(f"a known axis of {item} ({variable})")
        nearest = min(range(len(index)), key=lambda number: abs(index[number] - target))
        if variable != "total_output_net_capacitance" or abs(index[nearest] - target) < 1e-9 or len(index) == 1:
            points[variable] = index[nearest]
            axes.append([(nearest, 1.0)])
            continue
        upper = min(max(next((number for number, value in enumerate(index) if value > target), len(index) - 1), 1),
                    len(index) - 1)
        lower = upper - 1
        share = (target - index[lower]) / (index[upper] - index[lower])
        points[variable] = "interpolated"
        axes.append([(lower, 1.0 - share), (upper, share)])
    if len(axes) == 1:
        axes = [[(0, 1.0)]] + axes if len(rows) == 1 else axes + [[(0, 1.0)]]
    try:
        value = sum(rows[row][column] * row_weight * column_weight
                    for row, row_weight in axes[0] for column, column_weight in axes[1])
    except IndexError:
        raise Missing(f"a value at the table point of {item}")
    return value, points


def read_model(path, corner):
    root = parse_liberty(path, f"the {corner} model")
    library = need(root.find("library"), f"library group in the {corner} model ({path})")[0]
    for key, expected in (("time_unit", "1ns"), ("capacitive_load_unit", "1,pF")):
        if library.attributes.get(key, "").replace(" ", "") != expected:
            raise Missing(f"{key} {expected} in the {corner} model ({path})")
    templates = {group.name: group.attributes for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.name == DESIGN]
    cell = need(cells, f"cell {DESIGN} in the {corner} model ({path})")[0]
    model = {"voltage": float(need(library.attributes.get("nom_voltage"), f"nom_voltage of the {corner} model")),
             "temperature": float(need(library.attributes.get("nom_temperature"),
                                       f"nom_temperature of the {corner} model")),
             "pins": {}, "points": set(), "tree": {}, "period": None}
    pins = list(cell.find("pin"))
    for bus in cell.find("bus"):
        pins.extend(bus.find("pin"))
    for pin in pins:
        arcs = {}
        interpolated = False
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            item = f"{kind} of pin {pin.name} in the {corner} model"
            if pin.name == CLOCK and kind.endswith("clock_tree_path"):
                # Registers and SRAMs clock on the rising edge, so the rise table is the tree's figure.
                tables = need(timing.find("cell_rise"), f"cell_rise of {item}")
                model["tree"][kind], points = table_value(tables[0], templates, item)
                model["points"].update(points.items())
                continue
            if pin.name == CLOCK and kind == "minimum_period":
                tables = need(timing.find("rise_constraint"), f"rise_constraint of {item}")
                model["period"] = table_value(tables[0], templates, item)[0]
                continue
            if kind not in ARC_TYPES or timing.attributes.get("related_pin") != CLOCK:
                continue
            # Early clock-to-output tables carry an sdf_cond, the late ones none.
            timing_group = "early" if "sdf_cond" in timing.attributes else "late"
            names = ("cell_rise", "cell_fall") if kind == "rising_edge" else ("rise_constraint", "fall_constraint")
            # A reset's recovery-like setup arc has a rise table only.
            need([name for name in names if timing.find(name)], f"{' or '.join(names)} of {item}")
            for name in names:
                for found in timing.find(name):
                    value, points = table_value(found, templates, f"{name} of {item}")
                    interpolated |= points.get("total_output_net_capacitance") == "interpolated"
                    model["points"].update((variable, point) for variable, point in points.items()
                                           if point != "interpolated")
                    arcs[(ARC_TYPES[kind], timing_group, name)] = value
        model["pins"][pin.name] = {"direction": pin.attributes.get("direction"), "arcs": arcs,
                                   "interpolated": interpolated}
    need(model["pins"].get(CLOCK), f"pin {CLOCK} in the {corner} model ({path})")
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        need(model["tree"].get(kind), f"{kind} of {CLOCK} in the {corner} model ({path})")
    need(model["period"], f"minimum_period of {CLOCK} in the {corner} model ({path})")
    return model


# Netlist ports

def read_ports(netlist_path):
    text = read_text(netlist_path, "the netlist")
    module = need(re.search(rf"\bmodule\s+{DESIGN}\b.*?;(.*?)\bendmodule", text, re.S), f"module {DESIGN} in the netlist")
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(1)):
        for name in names.replace("\\", "").split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return need(ports, f"ports of module {DESIGN} in the netlist")


# Outputs that a tie cell drives, directly or through buffers
def tied_outputs(netlist, ports):
    tied = set()
    for port, direction in ports.items():
        if direction != "output":
            continue
        net = netlist.assigns.get(port, port)
        for _ in range(20):
            driver = netlist.drivers.get(net)
            if not driver:
                break
            cell = netlist.cell(driver[0])
            if cell.startswith("sg13g2_tie"):
                tied.add(port)
                break
            if not PASS_THROUGH.match(cell):
                break
            net = netlist.pin(driver[0], "A")
    return tied


# Final layout

def read_def(path):
    if not path or not os.path.isfile(path):
        raise Missing(f"the final DEF ({path})")
    layout = {"components": {}, "sections": {}}
    section = None
    digest = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if words[:1] == ["UNITS"]:
                    layout["units"] = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    layout["die"] = tuple(int(value) for value in words[2:4] + words[6:8])
                elif words[:1] and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    digest = hashlib.sha256()
                continue
            if line.startswith(f"END {section}"):
                layout["sections"][section] = digest.hexdigest()
                section = None
                continue
            if section == "NETS":
                continue
            digest.update(line.encode())
            if section != "COMPONENTS":
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[:1] != ["-"]:
                continue
            place = None
            for keyword in ("PLACED", "FIXED"):
                if keyword in words:
                    at = words.index(keyword)
                    place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            layout["components"][re.sub(r"\\(.)", r"\1", words[1])] = (words[2], place)
    for item in ("units", "die"):
        need(layout.get(item), f"{item.upper()} in the final DEF ({path})")
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        need(layout["sections"].get(section), f"section {section} in the final DEF ({path})")
    need(layout["components"], f"components in the final DEF ({path})")
    return layout


# Sign-off report

def signoff_figure(report, key, item):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)):
        raise Missing(f"figure {key} ({item}) in the sign-off report")
    return float(value)


def signoff_item(report, check, name):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry.get("text", "")
    raise Missing(f"item {name} of check {check} in the sign-off report")


# Clock tree cells, from the clock port through buffers and clock gates to the clock pins
def clock_tree(netlist):
    cells = set()
    nets = [CLOCK]
    while nets:
        net = nets.pop()
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cell(instance)
            if instance in cells:
                continue
            output = None
            if PASS_THROUGH.match(cell) and pin == "A":
                output = "Y" if "_inv_" in cell else "X"
            elif CLOCK_GATE.match(cell) and pin == "CLK":
                output = "GCLK"
            if output:
                cells.add(instance)
                nets.append(netlist.pin(instance, output))
    return cells


# Name of an instance without the netlist's escape
def plain(name):
    return name[1:] if name.startswith("\\") else name


class Revision:
    def __init__(self, handoff, def_path, label):
        self.label = label
        progress(f"{label}: reading the abstract, models, netlist and final DEF")
        self.abstract = read_lef(os.path.join(handoff, f"{DESIGN}.lef"))
        self.models = {corner: read_model(os.path.join(handoff, f"{DESIGN}_{corner}.lib"), corner) for corner in CORNERS}
        netlist_path = os.path.join(handoff, f"{DESIGN}.v")
        self.ports = read_ports(netlist_path)
        self.netlist = read_netlist(netlist_path)
        need(self.netlist.instances, f"instances in the netlist ({netlist_path})")
        self.layout = read_def(def_path)
        self.tied = tied_outputs(self.netlist, self.ports)
        progress(f"{label}: tracing the scan chains")
        self.chains, problems = trace_chains(self.netlist)
        if problems:
            raise Missing(f"whole scan chains in the netlist: {problems[0]}")
        self.keys = {plain(key): key for key in self.netlist.instances}
        self.tree = {plain(key) for key in clock_tree(self.netlist)}


# Placing the block

def placing_section(revision):
    abstract = revision.abstract
    signal = [name for name, pin in abstract["pins"].items() if pin["use"] == "SIGNAL"]
    rows = [("Die (abstract SIZE)", f"{number(abstract['width'], 2)} x {number(abstract['height'], 2)} um"),
            ("FOREIGN origin offset", f"{abstract['foreign'][0]:.3f} {abstract['foreign'][1]:.3f}"),
            ("Signal pins", f"{len(signal)}")]
    return table("Placing the block", ("Item", "Value"), rows)


# Ports

def edge_of(shape, width, height):
    left, bottom, right, top = shape
    if left <= 0.0:
        return "West"
    if right >= width:
        return "East"
    if bottom <= 0.0:
        return "South"
    if top >= height:
        return "North"
    return None


def family_of(name):
    for prefix in ("mac_", "sar_", "ctrl_in_", "ctrl_out_"):
        if name.startswith(prefix):
            return prefix + "*"
    return re.sub(r"\[\d+\]$", "", name)


def pin_list(names):
    buses = {}
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(name, [])
    return "; ".join(f"{bus}[{compress_bits(bits)}]" if bits else bus for bus, bits in buses.items())


def ports_section(revision):
    abstract = revision.abstract
    width, height = abstract["width"], abstract["height"]
    signal_ports = {name for name in revision.ports if name not in ("VDD", "VSS")}
    missing = sorted(signal_ports - set(abstract["pins"]))
    if missing:
        raise Missing(f"pin {missing[0]} of the netlist in the abstract ({len(missing)} missing)")
    edges = {}
    sizes = {}
    for name, pin in abstract["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            raise Missing(f"one shape for pin {name} in the abstract ({len(pin['shapes'])} found)")
        layer, shape = pin["shapes"][0]
        edge = edge_of(shape, width, height)
        if edge is None:
            raise Missing(f"a die edge under pin {name} in the abstract")
        along = (shape[1] + shape[3]) / 2 if edge in ("West", "East") else (shape[0] + shape[2]) / 2
        edges.setdefault(edge, []).append((along, name, layer))
        sizes.setdefault(layer, set()).add(f"{shape[2] - shape[0]:.2f} x {shape[3] - shape[1]:.2f}")

    # Tabulate each edge
    rows = []
    groups = []
    for edge in ("West", "East", "North", "South"):
        pins = sorted(need(edges.get(edge), f"signal pins on the {edge.lower()} edge of the abstract"))
        layers = sorted({layer for _, _, layer in pins})
        families = sorted({family_of(name) for _, name, _ in pins})
        axis = "y" if edge in ("West", "East") else "x"
        # The grid is the greatest common step between the pins' centres, in half nanometres.
        steps = [round((along - pins[0][0]) * 2000) for along, _, _ in pins[1:]]
        grid = math.gcd(*steps) / 2000 if steps else 0.0
        rows.append((edge, ", ".join(layers), ", ".join(families), len(pins),
                     f"{axis} from {number(pins[0][0])} to {number(pins[-1][0])}", f"{grid:.2f}"))

        # Split runs at a change of port family or a gap over 10 um
        run = [pins[0]]
        for previous, current in zip(pins, pins[1:] + [None]):
            if current and family_of(current[1]) == family_of(previous[1]) and current[0] - previous[0] <= GAP:
                run.append(current)
                continue
            names = [name for _, name, _ in run]
            spacing = min((b[0] - a[0] for a, b in zip(run, run[1:])), default=0.0)
            members = pin_list(names) if len(run) <= 40 else ""
            groups.append((edge, family_of(run[0][1]), len(run), f"{axis} {number(run[0][0])}" if len(run) == 1 else
                           f"{axis} from {number(run[0][0])} to {number(run[-1][0])}",
                           f"{number(run[-1][0] - run[0][0])}", f"{spacing:.2f}" if len(run) > 1 else "", members))
            if current:
                run = [current]
    text = table("Ports: pins by edge (abstract, centres from the die's lower left corner, um)",
                 ("Edge", "Layer", "Ports", "Pins", "Span along the edge", "Grid"), rows)
    text += "\n" + table(f"Ports: runs of pins along each edge (split at a new port family or a gap over {GAP:g} um)",
                         ("Edge", "Ports", "Pins", "Place", "Length", "Closest", "Members"), groups)
    text += "\n" + table("Ports: pin shapes", ("Layer", "Width x height (um)"),
                         [(layer, ", ".join(sorted(shapes))) for layer, shapes in sorted(sizes.items())])
    return text


# Clock

def clock_section(revision, clock_folder, report):
    rows = []
    problems = []
    own = {}
    for corner in CORNERS:
        own[corner] = read_corner(corner, os.path.join(clock_folder, f"clock_{corner}.log"), problems)
    if problems:
        raise Missing(f"the own clock report: {problems[0]}")
    for corner in CORNERS:
        tree = revision.models[corner]["tree"]
        registers, srams = own[corner]["registers"], own[corner]["srams"]
        rows.append((corner, f"{tree['min_clock_tree_path']:.3f} to {tree['max_clock_tree_path']:.3f}",
                     f"{registers['insertion']:.3f} latest, {registers['earliest']:.3f} earliest, "
                     f"skew {registers['skew']:.3f}", f"{registers['count']:,}",
                     f"{srams['earliest']:.3f} to {srams['insertion']:.3f}", f"{srams['count']}"))
    slew = sorted(value for variable, value in revision.models["slow"]["points"] if variable == "input_net_transition")
    text = table(f"Clock: insertion delay by corner (ns; model at a {CLOCK} slew of {slew[0] if slew else CLOCK_SLEW} ns, "
                 "rise)", ("Corner", "Model clock tree path", "Own check, registers", "Registers",
                           "Own check, SRAM clock pins", "SRAM pins"), rows)
    slow = own["slow"]["registers"]
    gates = sum(1 for cell, _ in revision.netlist.instances.values() if CLOCK_GATE.match(cell))
    skew = signoff_figure(report, "clock_skew_ns", "sign-off clock skew")
    mean = signoff_figure(report, f"clock_arrival_{CLOCK}_func_{SIGNOFF_CORNERS['slow']}_ns", "mean clock arrival")
    worst = max(own[corner]["registers"]["skew"] for corner in CORNERS)
    rows = [("Clock gates in the netlist", f"{gates}"),
            ("Clock tree cells (buffers, inverters and gates from the port)", f"{len(revision.tree):,}"),
            ("Latest register, own check, slow", slow.get("latest_pin", "?")),
            ("Sign-off clock skew", f"{skew:.3f} ns"),
            ("Sign-off mean arrival at the registers, slow", f"{mean:.3f} ns"),
            ("Slow insertion delay inside the limit", f"{INSERTION_LIMIT - slow['insertion']:.3f} ns "
                                                      f"(limit {INSERTION_LIMIT} ns)"),
            ("Largest own-check skew of the three corners", f"{worst:.3f} ns (limit {SKEW_LIMIT} ns)")]
    return text + "\n" + table("Clock: other figures", ("Item", "Value"), rows)


# Timing model

def arc_range(revision, corner, pattern, kind):
    pins = revision.models[corner]["pins"]
    selected = [name for name in pins if re.match(pattern, name)]
    need(selected, f"ports matching {pattern} in the {corner} model")
    values = []
    bare = []
    for name in selected:
        found = [value for (arc, _, _), value in pins[name]["arcs"].items() if arc == kind]
        if found:
            values.extend(found)
        elif name not in revision.tied:
            bare.append(name)
    if bare:
        raise Missing(f"{kind} arcs of {bare[0]} in the {corner} model ({len(bare)} ports without)")
    need(values, f"{kind} arcs of ports matching {pattern} in the {corner} model")
    return min(values), max(values), len(selected) - sum(1 for name in selected if name in revision.tied)


def timing_section(revision, report, sdc):
    rows = []
    for corner in CORNERS:
        model = revision.models[corner]
        rows.append((corner, f"{model['voltage']:.2f} V, {model['temperature']:.0f} C", f"{DESIGN}_{corner}.lib"))
    text = table("Timing model: corners of the models", ("Corner", "Cells (model's nominal)", "Model"), rows)

    rows = []
    for label, pattern, kind in ARC_ROWS:
        figures = [arc_range(revision, corner, pattern, kind) for corner in CORNERS]
        rows.append((label, kind, figures[0][2], *(f"{low:.3f} to {high:.3f}" for low, high, _ in figures)))
    points = {}
    for corner in CORNERS:
        for variable, value in revision.models[corner]["points"]:
            points.setdefault(variable, set()).add(value)
    used = "; ".join(f"{variable} {', '.join(f'{value:g}' for value in sorted(values))}"
                     for variable, values in sorted(points.items()))
    text += "\n" + table("Timing model: port arcs at the tables' nearest points (ns, range over the group)",
                         ("Ports", "Arc", "Pins", "Slow", "Typical", "Fast"), rows)
    text += f"Table points used: {used}\n"
    for corner in CORNERS:
        pins = revision.models[corner]["pins"]
        outputs = [name for name, pin in pins.items() if any(arc == "clock to output" for arc, _, _ in pin["arcs"])]
        interpolated = [name for name in outputs if pins[name]["interpolated"]]
        text += (f"Outputs of the {corner} model without a {LOAD * 1000:g} fF point, interpolated in load: "
                 f"{len(interpolated)} of {len(outputs)}\n")

    # Minimum period and what the slow one leaves
    period = sdc["func"]["period"]
    uncertainty = sdc["func"]["setup"]
    slack = signoff_figure(report, f"setup_slack_func_{SIGNOFF_CORNERS['slow']}_ns", "sign-off setup slack, slow")
    slow_period = revision.models["slow"]["period"]
    rows = [(corner, f"{revision.models[corner]['period']:.3f}") for corner in CORNERS]
    text += "\n" + table(f"Timing model: minimum period of {CLOCK} (ns)", ("Model", "Minimum period"), rows)
    text += (f"Setup slack of the slow model's layout session: {period - uncertainty - slow_period:.3f} ns "
             f"({period:.3f} ns less {uncertainty} ns uncertainty less {slow_period:.3f} ns)\n"
             f"Sign-off setup slack, slow: {slack:.3f} ns, which gives {period - uncertainty - slack:.3f} ns, "
             f"{period - uncertainty - slack - slow_period:+.3f} ns against the slow model\n")

    # Ports without arcs
    rows = []
    for direction, kinds in (("input", {"setup", "hold"}), ("output", {"clock to output"})):
        for corner in CORNERS:
            pins = revision.models[corner]["pins"]
            without = sorted(name for name, port in revision.ports.items()
                             if port == direction and name != CLOCK and name in pins
                             and not kinds & {arc for arc, _, _ in pins[name]["arcs"]})
            rows.append((direction, corner, len(without), pin_list(without)))
    only_setup = sorted(name for name, pin in revision.models["slow"]["pins"].items()
                        if {arc for arc, _, _ in pin["arcs"]} == {"setup"})
    tied = sorted(name for name in revision.tied)
    text += "\n" + table("Timing model: ports without arcs to clk_core", ("Direction", "Model", "Ports", "Names"), rows)
    text += f"Outputs tied to a constant in the netlist: {len(tied)} ({pin_list(tied)})\n"
    text += f"Inputs with a setup arc only (slow model): {pin_list(only_setup) if only_setup else 'none'}\n"
    return text


# Constraints

def read_sdc(handoff, mode):
    path = os.path.join(handoff, f"{DESIGN}.{mode}.sdc")
    text = read_text(path, f"the {mode} mode's written constraints")
    period = need(re.search(rf"create_clock\s+-name\s+{CLOCK}\s+-period\s+([\d.]+)", text),
                  f"the {CLOCK} period in {path}")
    setup = need(re.search(r"set_clock_uncertainty\s+-setup\s+([\d.]+)", text), f"the setup uncertainty in {path}")
    hold = need(re.search(r"set_clock_uncertainty\s+-hold\s+([\d.]+)", text), f"the hold uncertainty in {path}")
    references = sorted(set(re.findall(r"-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]", text)))
    need(references, f"a -reference_pin in {path}")
    budgets = {}
    for kind, value, ports in re.findall(r"set_(input|output)_delay\s+([\d.]+)\s+.*?-max\b.*?\[get_ports\s+\{([^}]+)\}\]",
                                         text):
        for port in ports.split():
            key = (kind, family_of(port))
            budgets[key] = max(budgets.get(key, 0.0), float(value))
    return {"period": float(period.group(1)), "setup": float(setup.group(1)), "hold": float(hold.group(1)),
            "references": references, "budgets": budgets}


def constraints_section(sdc):
    rows = [("clk_core period", *(f"{sdc[mode]['period']:g} ns" for mode in ("func", "shift"))),
            ("Uncertainty", *(f"{sdc[mode]['setup']:g} ns setup, {sdc[mode]['hold']:g} ns hold" for mode in ("func", "shift"))),
            ("Reference register", *(", ".join(sdc[mode]["references"]) for mode in ("func", "shift")))]
    keys = sorted(set(sdc["func"]["budgets"]) | set(sdc["shift"]["budgets"]))
    for key in keys:
        rows.append((f"Largest {key[0]} delay, {key[1]}",
                     *(f"{sdc[mode]['budgets'][key]:g} ns" if key in sdc[mode]["budgets"] else "none"
                       for mode in ("func", "shift"))))
    return table("Constraints: the written SDC files", ("Item", "Functional mode", "Scan shift mode"), rows)


# Supply

def supply_section(revision, report):
    abstract = revision.abstract
    rows = []
    counts = {}
    for net in ("VDD", "VSS"):
        pin = need(abstract["pins"].get(net), f"pin {net} in the abstract")
        shapes = pin["shapes"]
        counts[net] = len(shapes)
        layers = {layer for layer, _ in shapes}
        widths = {round(shape[2] - shape[0], 3) for _, shape in shapes}
        straps = {}
        for _, shape in shapes:
            straps.setdefault(round(shape[0], 3), []).append(shape)
        lefts = sorted(straps)
        # The regular pitch is the most common step between neighbouring straps of one net.
        steps = [round(b - a, 3) for a, b in zip(lefts, lefts[1:])]
        pitch = max(set(steps), key=steps.count)
        tallest = max(shape[3] - shape[1] for _, shape in shapes)
        regular = []
        for anchor in lefts:
            lattice = [left for left in lefts if abs(((left - anchor) / pitch) - round((left - anchor) / pitch)) < 1e-3]
            if len(lattice) > len(regular):
                regular = lattice
        full = [left for left in regular if len(straps[left]) == 1 and straps[left][0][3] - straps[left][0][1] > 0.9 * tallest]
        if len(full) != len(regular):
            raise Missing(f"one full-height shape for every regular {net} strap in the abstract")
        bottoms = sorted({number(straps[left][0][1]) for left in regular})
        tops = sorted({number(straps[left][0][3]) for left in regular})
        rows.append((net, len(regular), f"{number(regular[0])} to {number(regular[-1])}", f"{pitch:.1f} um",
                     f"{' or '.join(bottoms)} to {' or '.join(tops)}", f"{', '.join(f'{w:g}' for w in sorted(widths))} um",
                     ", ".join(sorted(layers))))
        for left in lefts:
            if left in regular:
                continue
            pieces = sorted(straps[left], key=lambda shape: shape[1])
            rows.append((net, 1, number(left), "", " and ".join(f"{number(s[1])} to {number(s[3])}" for s in pieces),
                         "", ""))
        counts[f"{net} regular"] = regular
    offset = min(abs(vdd - vss) for vdd in counts["VDD regular"] for vss in counts["VSS regular"] if vdd > vss)
    text = table("Supply: straps of the abstract (x at each strap's left edge, um)",
                 ("Net", "Straps", "x", "Pitch", "y", "Width", "Layer"), rows)
    note = " ".join(report.get("checks", {}).get("ir", {}).get("notes", []))
    held = {net: re.search(rf"{net} over its (\d+) pin shapes", note) for net in ("VDD", "VSS")}
    rows = [(net, counts[net], need(held[net], f"the {net} pin shapes held by sign-off's IR check").group(1))
            for net in ("VDD", "VSS")]
    text += f"A VDD strap lies {offset:.1f} um east of the VSS strap west of it\n"
    text += "\n" + table("Supply: pin shapes", ("Net", "Shapes in the abstract", "Shapes held by sign-off's IR check"), rows)

    # Power and static drop
    power = signoff_figure(report, "power_mw", "power")
    total = signoff_item(report, "power", "total")
    rows = [("Power, typical corner", f"{power:.1f} mW", total)]
    for net in ("VDD", "VSS"):
        drop = signoff_item(report, "ir", f"drop/{net}")
        match = need(re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([^)]*)\)", drop),
                     f"the figures of sign-off's drop/{net} item")
        rows.append((f"Static drop on {net}", f"{float(match.group(1)):.3f}% ({float(match.group(3)):.2f} mV)",
                     f"worst at {match.group(4)} ({match.group(5)}), limit {match.group(2)}%"))
    return text + "\n" + table("Supply: sign-off's power and static drop", ("Item", "Value", "Where"), rows)


# Scan and test

def scan_section(revision, report):
    lengths = [len(chain) for chain in revision.chains]
    by_length = {}
    for chain, length in enumerate(lengths):
        by_length.setdefault(length, []).append(chain)
    cells = {}
    spares = 0
    for chain in revision.chains:
        for flop in chain:
            cells[revision.netlist.cell(flop)] = cells.get(revision.netlist.cell(flop), 0) + 1
            spares += bool(SPARE.match(flop))
    registers = signoff_figure(report, "registers", "registers")
    rows = [("Chains", f"{len(lengths)}"),
            ("Flip-flops on the chains", f"{sum(lengths):,} ({spares} of them spare cells)"),
            ("Registers (sign-off)", f"{registers:,.0f}")]
    for length in sorted(by_length):
        rows.append((f"Chains of {length:,} flip-flops", compress_bits(by_length[length])))
    for cell in sorted(cells):
        rows.append((f"{cell} on the chains", f"{cells[cell]:,}"))
    return table("Scan and test: chains of the netlist", ("Item", "Value"), rows)


# Revisions

def arc_differences(eco, base):
    differences = []
    eco_pins, base_pins = eco.models["slow"]["pins"], base.models["slow"]["pins"]
    for name in sorted(set(eco_pins) | set(base_pins)):
        eco_arcs = eco_pins.get(name, {"arcs": {}})["arcs"]
        base_arcs = base_pins.get(name, {"arcs": {}})["arcs"]
        if set(eco_arcs) != set(base_arcs):
            raise Missing(f"the same arcs of {name} in both revisions' slow models")
        kinds = {}
        for key in eco_arcs:
            change = eco_arcs[key] - base_arcs[key]
            if abs(change) > abs(kinds.get(key[0], 0.0)):
                kinds[key[0]] = change
            kinds.setdefault(key[0], change)
        differences.extend((abs(change), change, name, kind) for kind, change in kinds.items())
    return sorted(differences, reverse=True)


def revisions_section(eco, base, report, base_report):
    base_components = base.layout["components"]
    eco_components = eco.layout["components"]

    # Count the changed instances, fill, decap and antenna cells left out
    def logical(components):
        return {name: value for name, value in components.items() if not PHYSICAL_ONLY.match(value[0])}
    base_logic, eco_logic = logical(base_components), logical(eco_components)
    added = sorted(set(eco_logic) - set(base_logic))
    removed = sorted(set(base_logic) - set(eco_logic))
    common = set(eco_logic) & set(base_logic)
    resized = sorted(name for name in common if eco_logic[name][0] != base_logic[name][0])
    moved = sorted(name for name in common if eco_logic[name][1] != base_logic[name][1])
    srams = sorted(name for name in set(eco_components) | set(base_components)
                   if SRAM.match((eco_components.get(name) or base_components.get(name))[0])
                   and eco_components.get(name) != base_components.get(name))
    tree = eco.tree | base.tree
    tree_changed = sorted(name for name in tree if eco_components.get(name) != base_components.get(name))

    # New flip-flops and the clock nets they join
    new_flops = [name for name in added if FLIP_FLOP.match(eco_logic[name][0])]
    leaves = []
    for flop in new_flops:
        net = need(eco.netlist.pin(eco.keys.get(flop, flop), "CLK"), f"the clock net of {flop} in the ECO netlist")
        driver = eco.netlist.drivers.get(net)
        existing = bool(driver and plain(driver[0]) in base.tree
                        and base.netlist.pin(base.keys[plain(driver[0])], driver[1]) == net)
        leaves.append(f"{flop} on {net} ({'existing leaf' if existing else 'NOT a base leaf'})")

    base_lengths = [len(chain) for chain in base.chains]
    eco_lengths = [len(chain) for chain in eco.chains]
    changes = {}
    for chain, (before, after) in enumerate(zip(base_lengths, eco_lengths)):
        if after != before:
            changes.setdefault(after - before, []).append(chain)
    changed = ", ".join(f"{change:+d} on chains {compress_bits(chains)}" for change, chains in sorted(changes.items()))
    rows = [("Changed instances", "none",
             f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved"),
            ("Signal pins (DEF PINS)", "", "same" if base.layout["sections"]["PINS"] == eco.layout["sections"]["PINS"]
             else "DIFFERENT"),
            ("Supply shapes (DEF SPECIALNETS)", "", "same" if base.layout["sections"]["SPECIALNETS"] ==
             eco.layout["sections"]["SPECIALNETS"] else "different (the ECO's repair also touches special wiring)"),
            ("SRAMs changed", "", f"{len(srams)}"),
            ("Clock tree cells changed", "", f"{len(tree_changed)} of {len(tree):,}"),
            ("Registers (sign-off)", f"{signoff_figure(base_report, 'registers', 'base registers'):,.0f}",
             f"{signoff_figure(report, 'registers', 'ECO registers'):,.0f}"),
            ("Flip-flops on the scan chains", f"{sum(base_lengths):,}", f"{sum(eco_lengths):,}, {len(new_flops)} new"),
            ("Scan chain lengths", f"{min(base_lengths):,} to {max(base_lengths):,}",
             f"{min(eco_lengths):,} to {max(eco_lengths):,}, {changed or 'no chain changed'}"),
            ("Minimum period, slow model", f"{base.models['slow']['period']:.3f} ns", f"{eco.models['slow']['period']:.3f} ns"),
            ("Sign-off", f"SIGNOFF {need(base_report.get('verdict'), 'the base verdict')}",
             f"SIGNOFF {need(report.get('verdict'), 'the ECO verdict')}")]
    text = table("Revisions: base against ECO", ("Item", "Base revision", "ECO revision"), rows)
    text += "New flip-flops and their clock nets:\n" + "".join(f"  {line}\n" for line in leaves)
    for label, names, components in (("Resized", resized, eco_logic), ("Moved", moved, eco_logic),
                                     ("Removed", removed, base_logic)):
        if names:
            text += f"{label}: " + ", ".join(f"{name} ({components[name][0]})" for name in names[:12])
            text += f" and {len(names) - 12} more\n" if len(names) > 12 else "\n"
    text += f"Chain lengths, base: {' '.join(str(value) for value in base_lengths)}\n"
    text += f"Chain lengths, ECO:  {' '.join(str(value) for value in eco_lengths)}\n"

    differences = arc_differences(eco, base)
    need(differences, "port arcs to compare between the revisions")
    over = [entry for entry in differences if entry[0] > ARC_BOUND]
    rows = [(name, kind, f"{change:+.3f}") for _, change, name, kind in differences[:max(5, len(over))]]
    text += "\n" + table(f"Revisions: ECO against base, slow model at the table points, largest changes "
                         f"({len(over)} of {len(differences)} port arcs over {ARC_BOUND} ns)",
                         ("Port", "Arc", "ECO less base (ns)"), rows)
    return text


# Spare cells

def spares_section(revision, plan_path):
    groups = {}
    for name, (cell, _) in revision.layout["components"].items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), []).append(cell)
    need(groups, "spare cells (instances named spare_<group>_...) in the final DEF")
    mixes = {}
    for cells in groups.values():
        mix = tuple(sorted((cell, cells.count(cell)) for cell in set(cells)))
        mixes[mix] = mixes.get(mix, 0) + 1
    text = read_text(plan_path, "the spare cell plan")
    regions = []
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "region":
            if len(fields) != 10:
                raise Missing(f"ten fields in a region line of the spare cell plan ({plan_path})")
            regions.append((int(fields[1]), int(fields[2]), *(float(value) for value in fields[3:7]), int(fields[9])))
    need(regions, f"regions in the spare cell plan ({plan_path})")
    sizes = sorted({(round(right - left, 2), round(top - bottom, 2)) for _, _, left, bottom, right, top, _ in regions})
    columns = len({region[0] for region in regions})
    rows_count = len({region[1] for region in regions})
    by_count = {}
    for region in regions:
        by_count[region[6]] = by_count.get(region[6], 0) + 1
    flops = sum(count for mix in mixes for cell, count in mix if FLIP_FLOP.match(cell)) if len(mixes) == 1 else None
    rows = [("Groups in the final DEF", f"{len(groups)}"),
            ("Spare cells", f"{sum(len(cells) for cells in groups.values()):,}"),
            ("Group mixes", f"{len(mixes)} ({', '.join(f'{cell} x{count}' for cell, count in next(iter(mixes)))})"
             if len(mixes) == 1 else f"{len(mixes)} different mixes"),
            ("Spare flip-flops", f"{flops * len(groups) if flops is not None else 'mixes differ'}"),
            ("Region grid", f"{columns} x {rows_count} regions of "
                            + " or ".join(f"{width:.1f} x {height:.1f} um" for width, height in sizes)),
            ("Regions by planned groups", ", ".join(f"{count} with {groups_planned}"
                                                    for groups_planned, count in sorted(by_count.items()))),
            ("Groups planned", f"{sum(region[6] for region in regions)}")]
    return table("Spare cells", ("Item", "Value"), rows)


def figures(arguments):
    report = json.loads(read_text(arguments.signoff, "the sign-off report"))
    revision = Revision(arguments.handoff, arguments.def_file, "revision")
    sdc = {mode: read_sdc(arguments.handoff, mode) for mode in ("func", "shift")}
    progress("writing the sections")
    sections = [placing_section(revision), ports_section(revision), clock_section(revision, arguments.clock, report),
                timing_section(revision, report, sdc), constraints_section(sdc), supply_section(revision, report),
                scan_section(revision, report)]
    if arguments.base_handoff or arguments.base_def or arguments.base_signoff:
        if not (arguments.base_handoff and arguments.base_def and arguments.base_signoff):
            raise Missing("all of --base-handoff, --base-def and --base-signoff for the comparison")
        base_report = json.loads(read_text(arguments.base_signoff, "the base's sign-off report"))
        base = Revision(arguments.base_handoff, arguments.base_def, "base")
        sections.append(revisions_section(revision, base, report, base_report))
    sections.append(spares_section(revision, arguments.spares))
    heading = (f"Figures of the integration guide for {arguments.handoff}\n"
               f"Final DEF {arguments.def_file}, clock reports {arguments.clock}, sign-off report {arguments.signoff} "
               f"(verdict {report.get('verdict')})\n")
    return heading + "\n" + "\n".join(sections)


# Damaged copies of the inputs, each of which must stop the script

def run_test(arguments):
    scratch = arguments.scratch
    shutil.rmtree(scratch, ignore_errors=True)
    cases = []

    # Drop clk_core's timing groups from the slow model
    model = os.path.join(arguments.handoff, f"{DESIGN}_slow.lib")
    text = read_text(model, "the slow model")
    start = text.find(f'pin("{CLOCK}")')
    if start < 0:
        print(f"Test FAILED: no pin {CLOCK} in {model} to damage")
        return 1
    end = text.find("\n    pin(", start)
    damaged = text[:start] + re.sub(r"\n      timing\(\) \{.*?\n      \}", "", text[start:end], flags=re.S) + text[end:]
    if damaged == text:
        print(f"Test FAILED: no timing group of {CLOCK} removed from {model}")
        return 1
    cases.append(("model without clk_core's timing", f"{DESIGN}_slow.lib", damaged,
                  f"of {CLOCK} in the slow model"))

    # Drop one signal pin from the abstract
    abstract = os.path.join(arguments.handoff, f"{DESIGN}.lef")
    text = read_text(abstract, "the abstract")
    damaged = re.sub(r"\n  PIN scan_out\[7\]\n.*?\n  END scan_out\[7\]", "", text, count=1, flags=re.S)
    if damaged == text:
        print(f"Test FAILED: no pin scan_out[7] in {abstract} to remove")
        return 1
    cases.append(("abstract without scan_out[7]", f"{DESIGN}.lef", damaged, "pin scan_out[7] of the netlist"))

    passed = True
    for name, file_name, text, expected in cases:
        folder = os.path.join(scratch, re.sub(r"\W+", "_", name))
        os.makedirs(folder)
        for view in os.listdir(arguments.handoff):
            if view != file_name:
                os.symlink(os.path.abspath(os.path.join(arguments.handoff, view)), os.path.join(folder, view))
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write(text)
        command = [sys.executable, os.path.abspath(__file__), "--handoff", folder, "--def", arguments.def_file,
                   "--clock", arguments.clock, "--signoff", arguments.signoff, "--spares", arguments.spares]
        print(f"Test {name}: running on {folder}", flush=True)
        result = subprocess.run(command, capture_output=True, text=True)
        lines = [line for line in result.stderr.splitlines() if "FAILED" in line]
        print("\n".join(lines) if lines else "(no failure line)")
        caught = result.returncode == 1 and any(expected in line for line in lines) and not result.stdout.strip()
        print(f"Test {name}: " + ("stops the script as it must" if caught else "NOT caught"), flush=True)
        passed &= caught
    shutil.rmtree(scratch, ignore_errors=True)
    print("Test passed: both damaged inputs stop the script" if passed else "Test FAILED: a damaged input was not caught")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="the revision's hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="the revision's final DEF")
    parser.add_argument("--clock", required=True, help="the folder of the own clock report's logs")
    parser.add_argument("--signoff", required=True, help="the sign-off run's report.json")
    parser.add_argument("--spares", required=True, help="the spare cell plan of the base placement")
    parser.add_argument("--base-handoff")
    parser.add_argument("--base-def")
    parser.add_argument("--base-signoff")
    parser.add_argument("--out", help="write the figures here, only when every one was found")
    parser.add_argument("--test", action="store_true", help="show that damaged inputs stop the script")
    parser.add_argument("--scratch", default="build/guide_figures_test")
    arguments = parser.parse_args()
    if arguments.test:
        return run_test(arguments)
    try:
        text = figures(arguments)
    except Missing as missing:
        print(f"Guide figures FAILED: missing or unreadable: {missing}", file=sys.stderr)
        return 1
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        progress(f"wrote {arguments.out}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
