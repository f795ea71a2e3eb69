#!/usr/bin/env python3
"""Spare cell check of the final layout."""

import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, SCRIPTS)
from check_floorplan import KIT_VIEWS, PLATFORM_VIEWS

SETTINGS = ["spare_prefix", "spare_group", "spare_tie_low", "spare_tie_high", "spare_tie_fanout", "spare_high_pins",
            "spare_flow_pins", "spare_region_size", "spare_logic_share", "spare_late_share", "spare_late_split",
            "macro_halo", "core_margin", "clock_fanout_limit", "scan_enable_port", "scan_input_port",
            "scan_output_port"]
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")
COMPONENT = re.compile(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, passed, message, details=()):
        print(("ok    " if passed else "FAIL  ") + message, flush=True)
        for detail in list(details)[:6]:
            print(f"      {detail}")
        if not passed:
            self.items.append(message)


# Read the settings by sourcing them in Tcl
def read_settings(path):
    script = f"source {{{os.path.abspath(path)}}}\n" + "".join(
        f"puts \"{name} [join ${name}]\"\n" for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"{path} does not source: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split(" ", 1)
        settings[name] = value.strip()
    group = settings["spare_group"].split()
    settings["spare_group"] = [(group[i], group[i + 1], int(group[i + 2])) for i in range(0, len(group), 3)]
    for name in ("spare_high_pins", "spare_flow_pins"):
        settings[name] = settings[name].split()
    for name in ("spare_tie_fanout", "spare_late_split", "clock_fanout_limit"):
        settings[name] = int(settings[name])
    for name in ("spare_region_size", "spare_logic_share", "spare_late_share", "macro_halo", "core_margin"):
        settings[name] = float(settings[name])
    return settings


# Read the cells' sizes and pins from the kit's LEF
def read_lef(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            cells[name] = (float(size.group(1)), float(size.group(2)), pins)
    return cells


def lef_paths():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_VIEWS)
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), PLATFORM_VIEWS)
    paths = [os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_stdcell.lef")]
    folder = os.path.join(kit, "sg13g2_sram/lef")
    paths += [os.path.join(folder, name) for name in sorted(os.listdir(folder))]
    return [copy if os.path.isfile(copy := os.path.join(platform, os.path.basename(path))) else path for path in paths]


# Read the components, nets, rows and blockages of a DEF, without the wires
def read_def(path):
    design = {"components": {}, "nets": {}, "uses": {}, "rows": [], "blockages": [], "units": 1000.0}
    section = None
    statement = ""
    skipping = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    design["die"] = [float(value) for value in re.findall(r"-?\d+", stripped)[:4]]
                elif stripped.startswith("ROW "):
                    fields = stripped.split()
                    design["rows"].append((float(fields[3]), float(fields[4]), fields[5], int(fields[7]), float(fields[11])))
                elif re.match(r"(COMPONENTS|NETS|BLOCKAGES) \d+", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                match = COMPONENT.search(statement)
                fields = statement.split()
                status = match.group(3) if match else None
                place = (float(match.group(4)), float(match.group(5)), match.group(6)) if match else None
                design["components"][fields[1]] = (fields[2], status, place)
                statement = ""
            elif section == "BLOCKAGES":
                numbers = re.findall(r"-?\d+", stripped)
                if stripped.startswith("- PLACEMENT") and len(numbers) >= 4:
                    design["blockages"].append(tuple(float(value) for value in numbers[:4]))
            elif section == "NETS":
                if stripped.startswith("- "):
                    statement = stripped
                    skipping = False
                elif not skipping:
                    statement += " " + stripped
                if not skipping and ("+" in statement or statement.endswith(";")):
                    name = statement.split()[1]
                    head = statement.split("+")[0]
                    design["nets"][name] = CONNECTION.findall(head)
                    use = re.search(r"\+ USE (\w+)", statement)
                    design["uses"][name] = use.group(1) if use else "SIGNAL"
                    skipping = True
                if stripped.endswith(";"):
                    skipping = True
                    if statement:
                        use = re.search(r"\+ USE (\w+)", stripped)
                        if use:
                            design["uses"][statement.split()[1]] = use.group(1)
    return design


# Read the regions and groups that the placement chose
def read_plan(path):
    regions = {}
    groups = {}
    boxes = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "region":
                column, row = int(fields[1]), int(fields[2])
                regions[(column, row)] = {"box": tuple(float(value) for value in fields[3:7]),
                                          "logic": float(fields[7]), "late": float(fields[8]), "groups": int(fields[9])}
            elif fields[0] == "group":
                groups[int(fields[1])] = (int(fields[2]), int(fields[3]))
                boxes[int(fields[1])] = tuple(float(value) for value in fields[4:8])
    return regions, groups, boxes


# Read the metal revision's list of spare pins whose connection changed
# An empty net, or -, stands for an unconnected pin, as the base leaves the spare gates' outputs.
USED_HEADER = ["instance", "master", "group", "pin", "base_net", "net"]


def read_used(path):
    used = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != USED_HEADER:
        raise ValueError(f"{path} does not begin with the header {' '.join(USED_HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(USED_HEADER) or not fields[2].isdigit():
            raise ValueError(f"{path} line {number} is not instance, master, group number, pin, base net and net")
        instance, master, group, pin, base_net, net = fields
        if (instance, pin) in used:
            raise ValueError(f"{path} line {number} lists {instance}/{pin} a second time")
        used[(instance, pin)] = {"master": master, "group": int(group), "base_net": base_net.strip("-") or None,
                                 "net": net.strip("-") or None}
    if not used:
        raise ValueError(f"{path} lists no pin")
    return used


class Layout:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.units = design["units"]
        self.net_of = {}
        self.drivers = {}
        self.loads = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    continue
                master = design["components"].get(instance, ("",))[0]
                direction = cells.get(master, (0, 0, {}))[2].get(pin, ("INPUT", ""))[0]
                if direction == "OUTPUT":
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.design["components"].get(instance, ("",))[0]

    def box(self, instance):
        master, status, place = self.design["components"][instance]
        width, height = self.cells[master][:2]
        x, y = place[0] / self.units, place[1] / self.units
        if place[2] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def is_scan_flop(self, instance):
        return "SCD" in self.cells.get(self.master(instance), (0, 0, {}))[2]

    # Follow a net back through buffers, delay cells and inverter pairs to the pin or port that drives it
    # Repairs hang loads of a wide net behind inverter pairs, so a scan input can sit two inverters from its source.
    def source(self, net, inverted=False, depth=0):
        ports = [pin for instance, pin in self.design["nets"].get(net, []) if instance == "PIN"]
        drivers = self.drivers.get(net, [])
        if len(drivers) + len(ports) != 1:
            return None
        if ports:
            return None if inverted else ("PIN", ports[0])
        instance, pin = drivers[0]
        master = self.master(instance)
        if (PASS_THROUGH.match(master) or INVERTER.match(master)) and depth < 400:
            return self.source(self.net_of.get((instance, "A")), inverted ^ bool(INVERTER.match(master)), depth + 1)
        return None if inverted else (instance, pin)

    # Follow a net forward through buffers, delay cells and inverter pairs to the scan inputs and ports it reaches
    def scan_stops(self, net, inverted=False, depth=0):
        stops = [("PIN", pin, inverted) for instance, pin in self.design["nets"].get(net, []) if instance == "PIN"]
        for instance, pin in self.loads.get(net, []):
            master = self.master(instance)
            if PASS_THROUGH.match(master) and pin == "A" and depth < 400:
                stops += self.scan_stops(self.net_of.get((instance, "X")), inverted, depth + 1)
            elif INVERTER.match(master) and pin == "A" and depth < 400:
                stops += self.scan_stops(self.net_of.get((instance, "Y")), not inverted, depth + 1)
            else:
                stops.append((instance, pin, inverted))
        return stops


def overlaps(first, second):
    return first[0] < second[2] - 1e-3 and second[0] < first[2] - 1e-3 and \
        first[1] < second[3] - 1e-3 and second[1] < first[3] - 1e-3


def inside(box, outer):
    return outer[0] - 0.01 <= box[0] and outer[1] - 0.01 <= box[1] and box[2] <= outer[2] + 0.01 and box[3] <= outer[3] + 0.01


def check_groups(layout, settings, regions, planned, footprints, failures):
    prefix = settings["spare_prefix"]
    name_pattern = re.compile(rf"{re.escape(prefix)}_(\d+)_([a-z0-9]+)_(\d+)$")
    spares = {}
    strays = []
    for instance in layout.design["components"]:
        if not instance.startswith(prefix):
            continue
        match = name_pattern.match(instance)
        if match:
            spares.setdefault(int(match.group(1)), {}).setdefault(match.group(2), []).append(instance)
        else:
            strays.append(instance)
    cell_count = sum(len(members) for kinds in spares.values() for members in kinds.values())
    print(f"Found {cell_count} spare cells in {len(spares)} groups", flush=True)
    failures.check(not strays, f"every {prefix}* cell named {prefix}_GROUP_KIND_INDEX", strays)

    # Compare each group's cells with the settings' mix
    expected = {kind: (master, count) for kind, master, count in settings["spare_group"]}
    low_inputs = 0
    high_inputs = 0
    for kind, master, count in settings["spare_group"]:
        for pin, (direction, use) in layout.cells[master][2].items():
            if direction == "INPUT" and use == "SIGNAL" and pin not in settings["spare_flow_pins"]:
                if pin in settings["spare_high_pins"]:
                    high_inputs += count
                else:
                    low_inputs += count
    fanout = settings["spare_tie_fanout"]
    expected["tielo"] = (settings["spare_tie_low"], -(-low_inputs // fanout))
    expected["tiehi"] = (settings["spare_tie_high"], -(-high_inputs // fanout))
    wrong = []
    for group, kinds in sorted(spares.items()):
        for kind, (master, count) in expected.items():
            members = kinds.get(kind, [])
            masters = sorted({layout.master(member) for member in members})
            if len(members) != count or masters != [master]:
                wrong.append(f"group {group} has {len(members)} {kind} of {masters}, not {count} {master}")
        for kind in set(kinds) - set(expected):
            wrong.append(f"group {group} has cells of kind {kind}")
    failures.check(not wrong, f"each group holds {sum(count for master, count in expected.values())} cells as the settings "
                   "give, at their own sizes", wrong)

    # Check the plan against the settings' rule
    split = settings["spare_late_split"] ** 2
    rule = []
    for (column, row), region in sorted(regions.items()):
        if region["logic"] < settings["spare_logic_share"]:
            want = 0
        elif region["late"] >= settings["spare_late_share"]:
            want = split
        else:
            want = 1
        if region["groups"] != want:
            rule.append(f"region {column},{row} planned {region['groups']} groups, the rule gives {want}")
    xs = sorted({region["box"][0] for region in regions.values()} | {region["box"][2] for region in regions.values()})
    ys = sorted({region["box"][1] for region in regions.values()} | {region["box"][3] for region in regions.values()})
    columns, rows = len(xs) - 1, len(ys) - 1
    size = settings["spare_region_size"]
    die = [value / layout.units for value in layout.design["die"]]
    margin = settings["core_margin"]
    grid = columns * rows == len(regions) and columns == max(1, round((xs[-1] - xs[0]) / size)) and \
        rows == max(1, round((ys[-1] - ys[0]) / size)) and \
        all(abs(edge - expected_edge) < margin / 2 for edge, expected_edge in
            zip((xs[0], ys[0], xs[-1], ys[-1]), (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)))
    failures.check(grid and not rule, f"plan of {len(regions)} regions in a {columns} x {rows} grid of about {size:.0f} um "
                   f"over the core, {sum(r['groups'] for r in regions.values())} groups by the settings' rule",
                   rule if grid else [f"the regions do not tile the core by {size:.0f} um"] + rule)

    # Count the groups in each region by their place
    counts = {}
    outside = []
    moved = []
    for group, kinds in sorted(spares.items()):
        boxes = [layout.box(member) for members in kinds.values() for member in members
                 if layout.design["components"][member][2] is not None]
        if not boxes:
            continue
        footprint = footprints.get(group)
        strays = [member for members in kinds.values() for member in members
                  if footprint and layout.design["components"][member][2] is not None and
                  not inside(layout.box(member), footprint)]
        if strays:
            moved.append(f"group {group}: {strays[0]} and {len(strays) - 1} more outside its place {footprint}")
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        found = [key for key, region in regions.items()
                 if region["box"][0] <= x < region["box"][2] and region["box"][1] <= y < region["box"][3]]
        if not found:
            outside.append(f"group {group} at ({x:.1f}, {y:.1f}) lies in no region")
            continue
        counts[found[0]] = counts.get(found[0], 0) + 1
        if planned.get(group) not in (None, found[0]):
            outside.append(f"group {group} lies in region {found[0][0]},{found[0][1]}, planned in "
                           f"{planned[group][0]},{planned[group][1]}")
    mismatched = [f"region {column},{row} holds {counts.get((column, row), 0)} of {region['groups']} groups"
                  for (column, row), region in sorted(regions.items()) if counts.get((column, row), 0) != region["groups"]]
    failures.check(not mismatched and not outside and len(spares) == len(planned),
                   f"{len(spares)} groups, {len(planned)} planned, each region holding its planned count",
                   mismatched + outside)
    failures.check(not moved, "each group's cells where the placement put them", moved)
    return spares


def check_places(layout, spares, settings, failures):
    units = layout.units
    rows = {}
    for x, y, orientation, count, step in layout.design["rows"]:
        rows.setdefault(y / units, []).append((x / units, x / units + count * step / units, orientation, step / units))
    halo = settings["macro_halo"]
    obstacles = [tuple(value / units for value in box) for box in layout.design["blockages"]]
    for instance, (master, status, place) in layout.design["components"].items():
        if master.startswith("RM_") and place is not None:
            box = layout.box(instance)
            obstacles.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
    members = [member for kinds in spares.values() for group in kinds.values() for member in group]
    unfixed = []
    off_rows = []
    blocked = []
    for member in sorted(members):
        master, status, place = layout.design["components"][member]
        if status not in ("FIXED", "FIRM"):
            unfixed.append(f"{member} is {status}")
            continue
        box = layout.box(member)
        spans = [span for span in rows.get(round(box[1], 3), []) if span[0] - 1e-3 <= box[0] and box[2] <= span[1] + 1e-3]
        if not spans or abs((box[0] - spans[0][0]) / spans[0][3] - round((box[0] - spans[0][0]) / spans[0][3])) > 1e-3:
            off_rows.append(f"{member} at ({box[0]:.2f}, {box[1]:.2f}) is on no row site")
        elif spans[0][2] != place[2]:
            off_rows.append(f"{member} is {place[2]} on a row of {spans[0][2]}")
        for obstacle in obstacles:
            if overlaps(box, obstacle):
                blocked.append(f"{member} overlaps a blockage or macro halo at {obstacle}")
                break
    failures.check(not unfixed, f"all {len(members)} spare cells fixed", unfixed)
    failures.check(not off_rows, "spare cells on row sites in the rows' orientation", off_rows)
    failures.check(not blocked, "spare cells clear of macros, halos and blockages", blocked)

    # Look for any cell over a spare, row by row
    spare_set = set(members)
    by_row = {}
    for member in members:
        if layout.design["components"][member][2] is not None:
            box = layout.box(member)
            by_row.setdefault(round(box[1], 3), []).append((box, member))
    crowded = []
    for instance, (master, status, place) in layout.design["components"].items():
        if place is None or master.startswith("RM_") or master not in layout.cells:
            continue
        box = layout.box(instance)
        for spare_box, spare in by_row.get(round(box[1], 3), []):
            if spare != instance and overlaps(box, spare_box):
                crowded.append(f"{instance} overlaps {spare}")
    failures.check(not crowded, "no cell overlaps a spare cell", crowded)
    return spare_set


def check_ties(layout, spares, settings, failures, used):
    prefix = settings["spare_prefix"]
    tie_masters = {settings["spare_tie_low"]: "L_LO", settings["spare_tie_high"]: "L_HI"}
    untied = []
    resets = []
    loaded = []
    for group, kinds in sorted(spares.items()):
        for kind, members in kinds.items():
            for member in members:
                master = layout.master(member)
                for pin, (direction, use) in layout.cells[master][2].items():
                    if use != "SIGNAL" or (member, pin) in used:
                        continue
                    net = layout.net_of.get((member, pin))
                    if direction == "OUTPUT":
                        if master in tie_masters or "SCD" in layout.cells[master][2] and pin == "Q":
                            continue
                        if net is not None and layout.loads.get(net):
                            loaded.append(f"{member}/{pin} drives {layout.loads[net][:2]}")
                        continue
                    if pin in settings["spare_flow_pins"]:
                        continue
                    drivers = layout.drivers.get(net, []) if net else []
                    tie = drivers[0][0] if len(drivers) == 1 else None
                    if tie is None or not tie.startswith(prefix) or layout.master(tie) not in tie_masters or \
                            not net.startswith(prefix):
                        untied.append(f"{member}/{pin} not on a spare tie (net {net}, drivers {drivers})")
                    elif pin in settings["spare_high_pins"] and layout.master(tie) != settings["spare_tie_high"]:
                        resets.append(f"{member}/{pin} held by {tie}, not high")
    tie_nets = {net for net, drivers in layout.drivers.items()
                if len(drivers) == 1 and drivers[0][0].startswith(prefix) and layout.master(drivers[0][0]) in tie_masters}
    # A tie net may be left without loads where the change took every one of them
    emptied = {row["base_net"] for row in used.values()}
    crowded = [f"{net} has {len(layout.loads.get(net, []))} loads" for net in sorted(tie_nets)
               if not 0 < len(layout.loads.get(net, [])) <= settings["spare_tie_fanout"]
               and not (net in emptied and not layout.loads.get(net))]
    foreign = [f"{net} reaches {instance}" for net in sorted(tie_nets) for instance, pin in layout.loads.get(net, [])
               if not instance.startswith(prefix)]
    unlisted = "unlisted " if used else ""
    failures.check(not untied, f"every {unlisted}input of every spare cell on a net driven by a spare tie", untied)
    failures.check(not crowded and not foreign, f"{len(tie_nets)} tie nets, each with 1 to {settings['spare_tie_fanout']} "
                   "spare loads", crowded + foreign)
    failures.check(not resets, f"{unlisted}spare flip-flop resets held inactive", resets)
    failures.check(not loaded, f"{unlisted}spare gate outputs unloaded", loaded)


def check_used(layout, used, settings, failures):
    prefix = settings["spare_prefix"]
    name_pattern = re.compile(rf"{re.escape(prefix)}_(\d+)_[a-z0-9]+_\d+$")
    tie_masters = {settings["spare_tie_low"], settings["spare_tie_high"]}
    wrong_cells = []
    wrong_pins = []
    wrong_nets = []
    for (instance, pin), row in sorted(used.items()):
        master = layout.master(instance)
        match = name_pattern.match(instance)
        if not master:
            wrong_cells.append(f"{instance} is not in the layout")
            continue
        if not match or master in tie_masters:
            wrong_cells.append(f"{instance} ({master}) is not a spare gate or flip-flop")
            continue
        if master != row["master"] or int(match.group(1)) != row["group"]:
            wrong_cells.append(f"{instance} is {master} of group {match.group(1)}, listed as {row['master']} "
                               f"of group {row['group']}")
        pins = layout.cells[master][2]
        if pin not in pins or pins[pin][1] != "SIGNAL":
            wrong_pins.append(f"{instance}/{pin} is no signal pin of {master}")
        elif pin in settings["spare_flow_pins"]:
            wrong_pins.append(f"{instance}/{pin} keeps its clock or scan connection and cannot be used")
        net = layout.net_of.get((instance, pin))
        # The DEF escapes the brackets of hierarchical names, and the list does not
        if (net or "").replace("\\", "") != (row["net"] or "").replace("\\", ""):
            wrong_nets.append(f"{instance}/{pin} is on {net or 'no net'}, not {row['net'] or 'no net'} as listed")
    failures.check(not wrong_cells, f"{len({instance for instance, pin in used})} used spares in the layout with "
                   "their listed masters and groups", wrong_cells)
    failures.check(not wrong_pins, "used pins are signal pins other than clock and scan", wrong_pins)
    failures.check(not wrong_nets, f"{len(used)} used pins on their listed nets", wrong_nets)

    # Count the used spares by master
    masters = {}
    for instance in {instance for instance, pin in used}:
        masters[layout.master(instance) or "(missing)"] = masters.get(layout.master(instance) or "(missing)", 0) + 1
    groups = {row["group"] for row in used.values()}
    print(f"Used spares: {sum(masters.values())} cells in {len(groups)} group{'s' if len(groups) != 1 else ''}, "
          f"{len(used)} pins: "
          + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())), flush=True)


def check_flops(layout, spares, settings, failures, used):
    flops = sorted(member for kinds in spares.values() for members in kinds.values() for member in members
                   if layout.is_scan_flop(member))
    limit = settings["clock_fanout_limit"]
    used_flops = {instance for instance, pin in used}
    used_nets = {row["net"] for row in used.values()}
    clocks = []
    enables = []
    chains = []
    leaves = set()
    for flop in flops:
        # Clock on a leaf of the tree from the clock port
        net = layout.net_of.get((flop, "CLK"))
        drivers = layout.drivers.get(net, []) if net else []
        sinks = layout.loads.get(net, []) if net else []
        if len(drivers) != 1 or not CLOCK_CELL.match(layout.master(drivers[0][0])):
            clocks.append(f"{flop}/CLK on {net}, driven by {drivers}, not by a tree buffer")
        elif len(sinks) > limit or any(pin != "CLK" for instance, pin in sinks):
            clocks.append(f"{flop}/CLK on {net} with {len(sinks)} loads, not a leaf within {limit}")
        else:
            leaves.add(net)
            root, depth = net, 0
            while root is not None and depth < 400:
                root_drivers = layout.drivers.get(root, [])
                if len(root_drivers) != 1 or not CLOCK_CELL.match(layout.master(root_drivers[0][0])):
                    break
                root, depth = layout.net_of.get((root_drivers[0][0], "A")), depth + 1
            ports = [pin for instance, pin in layout.design["nets"].get(root, []) if instance == "PIN"]
            if len(ports) != 1 or layout.drivers.get(root):
                clocks.append(f"{flop}/CLK leaf {net} does not reach a clock port through the tree")

        # Scan enable from the scan_en port
        source = layout.source(layout.net_of.get((flop, "SCE")))
        if source != ("PIN", settings["scan_enable_port"]):
            enables.append(f"{flop}/SCE comes from {source}")

        # Chain places on both sides
        source = layout.source(layout.net_of.get((flop, "SCD")))
        if source is None or not (source[0] == "PIN" and source[1].startswith(settings["scan_input_port"] + "[")
                                  or source[1] == "Q" and layout.is_scan_flop(source[0])):
            chains.append(f"{flop}/SCD comes from {source}, not a scan flip-flop's Q or a scan input")
        # A used flip-flop's output, or one that listed pins now load, keeps its scan link and may
        # drive the change's logic beside it
        stops = layout.scan_stops(layout.net_of.get((flop, "Q")))
        used_flop = flop in used_flops or layout.net_of.get((flop, "Q")) in used_nets
        out = [stop for stop in stops if stop[0] == "PIN" and stop[1].startswith(settings["scan_output_port"] + "[")]
        nxt = [stop for stop in stops if stop[1] == "SCD" and layout.is_scan_flop(stop[0])]
        links = out + nxt
        if len(links) != 1 or links[0][2] or len(stops) != 1 and not used_flop:
            chains.append(f"{flop}/Q reaches {stops[:3]}, not exactly one scan input or scan output")
    print(f"Spare flip-flops: {len(flops)} on {len(leaves)} clock leaves", flush=True)
    failures.check(flops and not clocks, f"spare flip-flops clocked from tree leaves of at most {limit} loads", clocks)
    failures.check(not enables, f"spare flip-flop scan enables from {settings['scan_enable_port']}", enables)
    failures.check(not chains, "spare flip-flops in the scan chains, fed by a scan flip-flop or input and feeding exactly one scan input or output",
                   chains)


def run_check(arguments):
    failures = Failures()
    for path in (arguments.def_file, arguments.plan, arguments.settings) + ((arguments.used,) if arguments.used else ()):
        if not os.path.isfile(path):
            print(f"Spare check FAILED: {path} is missing")
            return 1
    settings = read_settings(arguments.settings)
    cells = read_lef(lef_paths())
    regions, planned, footprints = read_plan(arguments.plan)
    print(f"Plan {arguments.plan}: {len(regions)} regions, {len(planned)} groups", flush=True)
    if not regions or not planned:
        print("Spare check FAILED: the plan holds no regions or no groups")
        return 1
    print(f"Reading {arguments.def_file}", flush=True)
    design = read_def(arguments.def_file)
    unknown = sorted({master for master, status, place in design["components"].values() if master not in cells})
    print(f"Read {len(design['components'])} components and {len(design['nets'])} nets", flush=True)
    if unknown:
        print(f"Spare check FAILED: no LEF view of {unknown[:3]}")
        return 1
    layout = Layout(design, cells)
    used = {}
    if arguments.used:
        used = read_used(arguments.used)
        print(f"Used list {arguments.used}: {len(used)} pins", flush=True)

    spares = check_groups(layout, settings, regions, planned, footprints, failures)
    print("Checking places", flush=True)
    check_places(layout, spares, settings, failures)
    if used:
        print("Checking the used spares against their list", flush=True)
        check_used(layout, used, settings, failures)
    print("Checking ties and outputs", flush=True)
    check_ties(layout, spares, settings, failures, used)
    print("Checking clocks, scan enables and chains", flush=True)
    check_flops(layout, spares, settings, failures, used)

    # Report the spares' share of the cells
    members = [member for kinds in spares.values() for group in kinds.values() for member in group]
    placed = [(name, master) for name, (master, status, place) in design["components"].items()
              if place is not None and not master.startswith("RM_") and not re.match(r"sg13g2_(fill|decap|antenna)", master)]
    area = sum(cells[layout.master(member)][0] * cells[layout.master(member)][1] for member in members)
    total = sum(cells[master][0] * cells[master][1] for name, master in placed)
    print(f"Spares: {len(spares)} groups, {len(members)} of {len(placed)} placed cells ({100 * len(members) / len(placed):.2f}%), "
          f"{area:.0f} of {total:.0f} um2 ({100 * area / total:.2f}%), fill, decap and diodes aside")
    if failures.items:
        print(f"Spare check FAILED: {len(failures.items)} of the checks above")
        return 1
    print("Spare check passed")
    return 0


# Write a copy of the DEF with the given components dropped and the given pins moved to a new net
def write_damaged(source, target, dropped_prefix=None, loose=None):
    drop = re.compile(rf"\( {re.escape(dropped_prefix)}\S+ \S+ \) ?") if dropped_prefix else None
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            stripped = line.strip()
            if re.match(r"(COMPONENTS|NETS) \d+", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                if stripped == "END NETS" and loose:
                    writer.write(f"    - {loose[2]} ( {loose[0]} {loose[1]} ) + USE SIGNAL ;\n")
                section = None
            if section == "COMPONENTS" and drop and stripped.startswith(f"- {dropped_prefix}"):
                continue
            if section == "NETS":
                if drop:
                    line = drop.sub("", line)
                if loose:
                    line = line.replace(f"( {loose[0]} {loose[1]} )", "")
            writer.write(line)


# Run the check on a damaged copy and expect it to fail on the given line
def expect_failure(arguments, name, path, expected, used=None):
    command = [sys.executable, os.path.abspath(__file__), "--def", path, "--plan", arguments.plan,
               "--settings", arguments.settings] + (["--used", used] if used else [])
    result = subprocess.run(command, capture_output=True, text=True)
    print("\n".join(line for line in result.stdout.splitlines() if line.startswith(("FAIL", "      ", "Spare check"))))
    caught = result.returncode == 1 and any(line.startswith("      ") and expected in line for line in result.stdout.splitlines())
    print(f"Test {name}: " + ("fails as it must" if caught else f"NOT caught, expected \"{expected}\""), flush=True)
    return caught


def run_test(arguments):
    for path in (arguments.def_file, arguments.plan, arguments.settings) + ((arguments.used,) if arguments.used else ()):
        if not os.path.isfile(path):
            print(f"Spare check test FAILED: {path} is missing")
            return 1
    settings = read_settings(arguments.settings)
    regions, planned, footprints = read_plan(arguments.plan)
    if not planned:
        print("Spare check test FAILED: the plan holds no groups")
        return 1
    used = read_used(arguments.used) if arguments.used else {}
    os.makedirs(arguments.scratch, exist_ok=True)
    prefix = settings["spare_prefix"]
    lists = [None, arguments.used] if arguments.used else [None]
    results = []

    # Remove the last group of a split region
    split = [group for group, region in planned.items() if regions[region]["groups"] > 1]
    group = max(split) if split else max(planned)
    column, row = planned[group]
    groups = regions[(column, row)]["groups"]
    removed = os.path.join(arguments.scratch, "group_removed.def")
    print(f"Test group: group {group} of region {column},{row} removed in {removed}", flush=True)
    write_damaged(arguments.def_file, removed, dropped_prefix=f"{prefix}_{group}_")
    for listed in lists:
        results.append(expect_failure(arguments, "group" + (" with the used list" if listed else ""), removed,
                                      f"region {column},{row} holds {groups - 1} of {groups} groups", listed))

    # Take the first input of a gate that the list does not use off its tie
    cells = read_lef(lef_paths())
    candidates = [(f"{prefix}_{number}_{kind}_{index}", pin) for number in sorted(planned)
                  for kind, master, count in settings["spare_group"] if "SCD" not in cells[master][2]
                  for index in range(count)
                  for pin in sorted(name for name, (direction, use) in cells[master][2].items()
                                    if direction == "INPUT" and use == "SIGNAL")]
    used_instances = {instance for instance, pin in used}
    instance, pin = next(candidate for candidate in candidates if candidate[0] not in used_instances)
    untied = os.path.join(arguments.scratch, "input_untied.def")
    print(f"Test tie: {instance}/{pin} moved off its tie onto a net of its own in {untied}", flush=True)
    write_damaged(arguments.def_file, untied, loose=(instance, pin, f"{prefix}_test_loose"))
    for listed in lists:
        results.append(expect_failure(arguments, "tie" + (" with the used list" if listed else ""), untied,
                                      f"{instance}/{pin} not on a spare tie", listed))

    # Move the first listed pin with a net onto another net
    if used:
        (instance, pin), row = next(item for item in sorted(used.items()) if item[1]["net"])
        other = os.path.join(arguments.scratch, "used_pin_moved.def")
        print(f"Test used: {instance}/{pin}, listed on {row['net']}, moved onto a net of its own in {other}", flush=True)
        write_damaged(arguments.def_file, other, loose=(instance, pin, f"{prefix}_test_other"))
        results.append(expect_failure(arguments, "used", other,
                                      f"{instance}/{pin} is on {prefix}_test_other, not {row['net']} as listed",
                                      arguments.used))

    if all(results):
        print(f"Test passed: all {len(results)} damaged DEFs fail the spare check")
        return 0
    print("Test FAILED: a damaged DEF passed")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="the regions and groups that the placement wrote")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--used", help="the metal revision's spare pins whose connection changed")
    parser.add_argument("--test", action="store_true", help="show that damaged DEFs fail the check")
    parser.add_argument("--scratch", default="build/check_spares")
    arguments = parser.parse_args()
    try:
        return run_test(arguments) if arguments.test else run_check(arguments)
    except (OSError, RuntimeError, KeyError, ValueError, IndexError, subprocess.SubprocessError) as error:
        print(f"Spare check FAILED: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
