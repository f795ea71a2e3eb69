#!/usr/bin/env python3
"""Metal revision wiring."""

import argparse
import os
import re
import sys

# Default wire widths of the signal layers, in database units
WIDTHS = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200}
CHANGE_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}
CHANGE_VIAS = {"Via1", "Via2", "Via3"}
BRANCH_PIN = 1000
# Distance in database units within which a router fault lies at a spare's pins
SPARE_REACH = 10000


def plain(name):
    return name.replace("\\", "")


# Split a DEF into the text before NETS, the net statements by name in order, and the text after
def read_nets(path, section="NETS"):
    text = open(path).read()
    start = text.index(f"\n{section} ")
    body_start = text.index("\n", start + 1) + 1
    end = text.index(f"\nEND {section}", start)
    nets = {}
    order = []
    for statement in text[body_start:end].split(";\n"):
        if not statement.strip():
            continue
        name = plain(re.match(r"\s*- (\S+)", statement).group(1))
        nets[name] = statement.rstrip().rstrip(";").rstrip() + " ;"
        order.append(name)
    return text[:start + 1], nets, order, text[end + 1:]


def split_statement(statement):
    index = statement.find("+ ROUTED")
    if index < 0:
        return statement[:-1].rstrip(), ""
    return statement[:index].rstrip(), statement[index:-1].rstrip()


# Layers and vias that a net's wires use
def wire_layers(wiring, via_layers):
    layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", wiring))
    for via in re.findall(r"\) (\w+)(?=\s|$)", wiring):
        if via != "RECT":
            layers |= via_layers.get(via, {via})
    return layers


# Cut layers of each via that the technology LEF or the DEF defines
def read_via_layers(tech_lef, def_text):
    layers = {}
    for match in re.finditer(r"\nVIA\s+(\S+)(.*?)\n\s*END \1", open(tech_lef).read(), re.S | re.I):
        layers[match.group(1)] = set(re.findall(r"LAYER (\w+)", match.group(2)))
    for match in re.finditer(r"- (\S+) \+ VIARULE .*?\+ LAYERS (\w+) (\w+) (\w+)", def_text):
        layers[match.group(1)] = {match.group(2), match.group(3), match.group(4)}
    return layers


# Rewrite a regular net's wires as special wires, with the regular wires' half-width ends
def special_wiring(wiring):
    elements = re.split(r"\+ ROUTED |\n\s*NEW ", wiring.strip())
    out = []
    for element in elements:
        tokens = element.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        width = WIDTHS[layer]
        index = 1
        points = []
        via = None
        rect = None
        x = y = None
        while index < len(tokens):
            token = tokens[index]
            if token == "TAPER":
                index += 1
            elif token == "TAPERRULE":
                index += 2
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                points.append((x, y, extension))
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                rect = [int(value) for value in tokens[index + 2:close]]
                index = close + 1
            else:
                via = token
                index += 1
        if rect:
            left, bottom, right, top = x + rect[0], y + rect[1], x + rect[2], y + rect[3]
            # A special wire's half-width must lie on the 5 nm grid: a patch grows to the next 10 units
            if right - left <= top - bottom:
                span = -(-(right - left) // 10) * 10
                out.append(f"{layer} {span} ( {left + span // 2} {bottom} 0 ) ( {left + span // 2} {top} 0 )")
            else:
                span = -(-(top - bottom) // 10) * 10
                out.append(f"{layer} {span} ( {left} {bottom + span // 2} 0 ) ( {right} {bottom + span // 2} 0 )")
        elif len(points) >= 2:
            path = " ".join(f"( {px} {py} {pe} )" for px, py, pe in points)
            out.append(f"{layer} {width} {path}" + (f" {via}" if via else ""))
        elif via:
            out.append(f"{layer} 0 ( {points[0][0]} {points[0][1]} ) {via}")
    return out


# Placements of the components
def read_places(text):
    start = text.index("\nCOMPONENTS ")
    places = {}
    for statement in text[start:text.index("\nEND COMPONENTS", start)].split(";")[1:]:
        name = re.search(r"- (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if name and place:
            places[plain(name.group(1))] = (int(place.group(1)), int(place.group(2)))
    return places


# Routing tracks of each layer: (start, step) of its X tracks and of its Y tracks
def read_tracks(text):
    tracks = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\w+) ;", text, re.MULTILINE):
        tracks[(match.group(4), match.group(1))] = (int(match.group(2)), int(match.group(3)))
    return tracks


# Whether a wire lies on a track line of its layer across its own direction: a horizontal wire's y on
# one of the layer's Y tracks, a vertical wire's x on one of its X tracks
def on_track(tracks, layer, horizontal, position):
    start, step = tracks.get((layer, "Y" if horizontal else "X"), (0, 1))
    return (position - start) % step == 0


# Point on a held net's Metal2 to Metal4 wires nearest to a place, where its branch will end
# The branch ends on a pin of its own laid over the held wire, so that the router never lands on the
# via that the held net already has on a cell pin, and the pin keeps half its length from the wire's
# ends. Points where an earlier round's branch met another net are skipped, and so are wires off their
# layer's tracks, on which the router finds no access to the pin (run r38's first metal layout stopped
# on two such pins, DRT-0073; one 25 nm off its track still had none). A net with no such wire takes
# the nearest one on its track with 100 nm beside the pin instead (run r38's second base: a tapped net
# whose long Metal4 wires all lie off their tracks).
def branch_point(wiring, place, skipped, tracks):
    for margin in (BRANCH_PIN, BRANCH_PIN // 2 + 100):
        found = branch_point_within(wiring, place, skipped, tracks, margin)
        if found is not None:
            return found
    return None


def branch_point_within(wiring, place, skipped, tracks, margin):
    best = None
    for element in re.split(r"\+ ROUTED |\n\s*NEW ", wiring.strip()):
        match = re.match(r"(Metal[234]) (?:TAPER )?\( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)\s*$", element.strip())
        if not match:
            continue
        layer = match.group(1)
        x1, y1 = int(match.group(2)), int(match.group(3))
        x2 = x1 if match.group(4) == "*" else int(match.group(4))
        y2 = y1 if match.group(5) == "*" else int(match.group(5))
        horizontal = y1 == y2
        low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
        if high - low < 2 * margin:
            continue
        if not on_track(tracks, layer, horizontal, y1 if horizontal else x1):
            continue
        along = place[0] if horizontal else place[1]
        along = min(max(along, low + margin), high - margin)
        along -= along % 5
        point = (along, y1) if horizontal else (x1, along)
        if any(abs(point[0] - x) + abs(point[1] - y) < 3 * BRANCH_PIN for x, y in skipped):
            continue
        distance = abs(point[0] - place[0]) + abs(point[1] - place[1])
        if best is None or distance < best[0]:
            best = (distance, point, layer, horizontal)
    return None if best is None else best[1:]


def connections(header):
    return re.findall(r"\( (\S+) (\S+) \)", header)


def special_statement(name_text, pins, use, wiring):
    lines = [f"    - {name_text} " + " ".join(f"( {a} {b} )" for a, b in pins) + f" + USE {use}"]
    elements = special_wiring(wiring) if wiring else []
    for index, element in enumerate(elements):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + element)
    return "\n".join(lines) + " ;"


def read_changes(path):
    routed = []
    branches = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "route":
            routed.append(plain(fields[1]))
        else:
            target = tuple(fields[2].split(" "))
            pins = [tuple(pin.split(" ")) for pin in fields[3].split(",")]
            branches.append((plain(fields[1]), (plain(target[0]), target[1]), [(plain(a), b) for a, b in pins]))
    return routed, branches


# Scratch layout: the changed nets stay regular, every other net becomes special wiring that the router keeps
def scratch(args):
    routed, branches = read_changes(args.nets)
    before, nets, order, after = read_nets(args.patched)
    places = read_places(before)
    tracks = read_tracks(before)
    skipped = []
    if args.skip and os.path.exists(args.skip):
        skipped = [tuple(int(value) for value in line.split(":")[1:]) for line in open(args.skip).read().split()
                   if line.startswith("point:")]

    # Route again whole a tapped net with no held wire long enough for a branch pin, and note it in the
    # change list for the splice. A net between two abutting cells can have nothing but a via on each pin
    # and a short Metal2 jog, and its wires lie on Metal1 and Metal2, which the change may use.
    whole = set()
    points = {}
    for name, target, _ in branches:
        wiring = split_statement(nets[name])[1]
        found = branch_point(wiring, places[target[0]], skipped, tracks)
        if found is None:
            if re.search(r"\b(Metal5|TopMetal\d|Via4|TopVia\d)", wiring):
                raise SystemExit(f"Wires: {name} has no Metal2 to Metal4 wire long enough for its branch, "
                                 "and wires above Metal4")
            whole.add(name)
            print(f"Wires: {name} has no Metal2 to Metal4 wire long enough for a branch, so it is routed again whole")
        else:
            points[name] = found
    if whole:
        lines = open(args.nets).read().splitlines()
        with open(args.nets, "w") as handle:
            for line in lines:
                fields = line.split("\t")
                if fields[0] == "branch" and plain(fields[1]) in whole:
                    line = f"route\t{fields[1]}"
                handle.write(line + "\n")
        routed, branches = read_changes(args.nets)
    branch_by_net = {name: (target, pins) for name, target, pins in branches}
    regular = []
    special = []
    ports = []
    for name in order:
        statement = nets[name]
        header, wiring = split_statement(statement)
        if name in routed:
            regular.append(header + " ;" if name in whole else statement)
            continue
        name_text = re.match(r"\s*- (\S+)", header).group(1)
        use = re.search(r"\+ USE (\w+)", header).group(1)
        pins = connections(header)
        if name in branch_by_net:
            target, new_pins = branch_by_net[name]
            kept = [pin for pin in pins if (plain(pin[0]), pin[1]) not in new_pins]
            branch_pins = [pin for pin in pins if pin not in kept]
            index = [branch[0] for branch in branches].index(name)
            point, layer, horizontal = points[name]
            half = (BRANCH_PIN // 2, WIDTHS[layer] // 2) if horizontal else (WIDTHS[layer] // 2, BRANCH_PIN // 2)
            ports.append(f"    - m1_branch_{index} + NET m1_branch_{index} + DIRECTION INPUT + USE SIGNAL\n"
                         f"      + PORT + LAYER {layer} ( {-half[0]} {-half[1]} ) ( {half[0]} {half[1]} )"
                         f" + FIXED ( {point[0]} {point[1]} ) N ;")
            regular.append(f"    - m1_branch_{index} ( PIN m1_branch_{index} ) "
                           + " ".join(f"( {a} {b} )" for a, b in branch_pins) + " + USE SIGNAL ;")
            pins = kept
        special.append(special_statement(name_text, pins, use, wiring))

    pins_start = before.index("\nPINS ")
    pins_end = before.index("\nEND PINS")
    count = int(re.match(r"\nPINS (\d+)", before[pins_start:]).group(1))
    before = (before[:pins_start] + f"\nPINS {count + len(ports)} ;" + before[before.index("\n", pins_start + 1):pins_end]
              + "\n" + "\n".join(ports) + before[pins_end:])
    special_start = before.index("\nSPECIALNETS ")
    special_end = before.index("\nEND SPECIALNETS")
    count = int(re.match(r"\nSPECIALNETS (\d+)", before[special_start:]).group(1))
    text = (before[:special_start] + f"\nSPECIALNETS {count + len(special)} ;"
            + before[before.index("\n", special_start + 1):special_end] + "\n" + "\n".join(special)
            + before[special_end:] + f"NETS {len(regular)} ;\n" + "\n".join(regular) + "\n" + after)
    open(args.out, "w").write(text)
    print(f"Wires: {len(special)} nets held as special wiring, {len(regular)} nets to route, in {args.out}")


# Metal1 pin shapes of each cell, in database units of the cell's own frame, and each cell's size
def read_cell_pins(cell_lef):
    cells = {}
    for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", open(cell_lef).read(), re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        pins = {}
        for pin in re.finditer(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", match.group(2), re.S):
            for layer in re.finditer(r"LAYER (\w+) ;(.*?)(?=LAYER|\bEND\b)", pin.group(2), re.S):
                if layer.group(1) == "Metal1":
                    for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", layer.group(2)):
                        pins.setdefault(pin.group(1), []).append([round(float(value) * 1000) for value in rect])
        cells[match.group(1)] = ((round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)), pins)
    return cells


# Orientation and placement of each component
def read_components(text):
    start = text.index("\nCOMPONENTS ")
    components = {}
    for statement in text[start:text.index("\nEND COMPONENTS", start)].split(";")[1:]:
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
        if match:
            components[plain(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return components


# A pin's Metal1 shapes on the die, for the row orientations that the layout uses
def pin_shapes(component, pin, cells):
    master, x, y, orientation = component
    if master not in cells or orientation not in ("N", "S", "FN", "FS"):
        return None
    (width, height), pins = cells[master]
    shapes = []
    for left, bottom, right, top in pins.get(pin, []):
        if orientation in ("S", "FN"):
            left, right = width - right, width - left
        if orientation in ("S", "FS"):
            bottom, top = height - top, height - bottom
        shapes.append((x + left, y + bottom, x + right, y + top))
    return shapes


# Wiring elements of a routed net: segments, vias and patches with their points
def wiring_elements(wiring):
    elements = []
    for text in re.split(r"\+ ROUTED |\n\s*NEW ", wiring.strip()):
        text = text.strip()
        if not text:
            continue
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        points = []
        via = rect = None
        index = 1
        x = y = None
        while index < len(tokens):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if rect is None and via is None and tokens[index - 1] != "RECT":
                    x = x if values[0] == "*" else int(values[0])
                    y = y if values[1] == "*" else int(values[1])
                    points.append((x, y))
                index = close + 1
            elif tokens[index] == "RECT":
                rect = True
                index += 1
            else:
                via = tokens[index]
                index += 1
        kind = "patch" if rect else "via" if via else "segment"
        elements.append({"text": text, "kind": kind, "layer": layer, "points": points, "via": via})
    return elements


def metal_index(layer):
    match = re.fullmatch(r"Metal(\d)", layer)
    return int(match.group(1)) if match else None


def via_layers_of(element):
    bottom = metal_index(element["layer"])
    match = re.match(r"Via(\d)", element["via"] or "")
    if bottom is None or not match or int(match.group(1)) != bottom:
        return None
    return (f"Metal{bottom}", f"Metal{bottom + 1}")


def on_segment(point, segment):
    (x1, y1), (x2, y2) = segment
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2) \
        and (x1 == x2 or y1 == y2)


# Drop the router's dead ends from a changed net's new wiring: a via whose one side meets nothing of
# the net, a segment's end that meets nothing, and patches left without their via. A side meets a
# terminal where a Metal1 end lies on a pin shape of the net, or where the branch's own pin stands.
# Run r31's sign-off found three Metal1 Min_Area faults at such ends: via stacks down to Metal1 beside
# a branch, where no pin of the net lies.
def prune_dead_ends(wiring, terminals):
    elements = wiring_elements(wiring)
    if any(element["kind"] == "segment" and len(element["points"]) != 2 for element in elements) \
            or any(element["kind"] == "via" and via_layers_of(element) is None for element in elements):
        return wiring, 0

    def is_terminal(layer, point):
        for terminal_layer, (left, bottom, right, top) in terminals:
            if terminal_layer == layer and left <= point[0] <= right and bottom <= point[1] <= top:
                return True
        return False

    def touched(layer, point, skip):
        for other in alive:
            if other is skip:
                continue
            if other["kind"] == "via" and other["points"][0] == point and layer in via_layers_of(other):
                return True
            if other["kind"] == "segment" and other["layer"] == layer and on_segment(point, other["points"]):
                return True
        return is_terminal(layer, point)

    alive = list(elements)
    removed = 0
    changed = True
    while changed:
        changed = False
        for element in list(alive):
            if element["kind"] == "via":
                point = element["points"][0]
                if not all(touched(layer, point, element) for layer in via_layers_of(element)):
                    alive.remove(element)
                    removed += 1
                    changed = True
            elif element["kind"] == "segment":
                layer = element["layer"]
                ends = element["points"]
                if all(touched(layer, end, element) for end in ends):
                    continue
                # Keep the stretch between the points where anything of the net meets it
                stops = [end for end in ends if touched(layer, end, element)]
                for other in alive:
                    if other is element:
                        continue
                    if other["kind"] == "via" and layer in via_layers_of(other) and on_segment(other["points"][0], ends):
                        stops.append(other["points"][0])
                    if other["kind"] == "segment" and other["layer"] == layer:
                        stops += [point for point in other["points"] if on_segment(point, ends)]
                stops = sorted(set(stops))
                alive.remove(element)
                removed += 1
                changed = True
                if len(stops) >= 2 and stops[0] != stops[-1]:
                    (x1, y1), (x2, y2) = stops[0], stops[-1]
                    alive.append({"text": f"{layer} ( {x1} {y1} ) ( {x2} {y2} )", "kind": "segment",
                                  "layer": layer, "points": [stops[0], stops[-1]], "via": None})
        for element in list(alive):
            if element["kind"] == "patch":
                point = element["points"][0]
                if not touched(element["layer"], point, element):
                    alive.remove(element)
                    removed += 1
                    changed = True
    if not removed:
        return wiring, 0
    texts = [element["text"] for element in alive]
    return "+ ROUTED " + "\n      NEW ".join(texts), removed



# Splice the routed changes into the patched layout and check every other wire against the base
def splice(args):
    routed, branches = read_changes(args.nets)
    before, nets, order, after = read_nets(args.patched)
    _, scratch_nets, _, _ = read_nets(args.routed)
    _, base_nets, _, _ = read_nets(args.base)
    base_text = open(args.base).read()
    via_layers = read_via_layers(args.tech_lef, base_text)
    allowed = CHANGE_LAYERS | CHANGE_VIAS
    failures = []
    used_layers = set()

    # Pin shapes of the changed nets' cells and the branches' own pins, where new wiring may end
    cell_lef = os.path.join(os.path.dirname(args.tech_lef), "sg13g2_stdcell.lef")
    cells = read_cell_pins(cell_lef)
    components = read_components(before)
    routed_text = open(args.routed).read()
    branch_pins = {}
    for match in re.finditer(r"- (m1_branch_\d+) \+ NET .*?\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                             r"\s*\+ FIXED \( (-?\d+) (-?\d+) \)", routed_text, re.S):
        x, y = int(match.group(7)), int(match.group(8))
        branch_pins[match.group(1)] = (match.group(2), (x + int(match.group(3)), y + int(match.group(4)),
                                                        x + int(match.group(5)), y + int(match.group(6))))
    pruned = 0
    # The route may join no cell that the patched layout lacks, such as a diode of its own
    for name in list(routed) + [f"m1_branch_{index}" for index in range(len(branches))]:
        for instance, _ in connections(split_statement(scratch_nets.get(name, " ;"))[0]):
            if instance != "PIN" and plain(instance) not in components:
                failures.append(f"{name} joins {plain(instance)}, which the patched layout lacks")

    def terminals_of(header):
        terminals = []
        for instance, pin in connections(header):
            if instance == "PIN" or plain(instance) not in components:
                return None
            shapes = pin_shapes(components[plain(instance)], pin, cells)
            if not shapes:
                return None
            terminals += [("Metal1", shape) for shape in shapes]
        return terminals

    for name in routed:
        header, _ = split_statement(nets[name])
        _, wiring = split_statement(scratch_nets[name])
        terminals = terminals_of(header)
        if wiring and terminals is not None:
            wiring, count = prune_dead_ends(wiring, terminals)
            pruned += count
        if len(connections(header)) >= 2 and not wiring:
            failures.append(f"{name} has no wires")
        used_layers |= wire_layers(wiring, via_layers)
        nets[name] = header + ("\n      " + wiring if wiring else "") + " ;"
        if name in base_nets:
            base_layers = wire_layers(split_statement(base_nets[name])[1], via_layers)
            if base_layers - allowed:
                failures.append(f"{name} is routed again and had wires on {sorted(base_layers - allowed)}")
    for index, (name, target, pins) in enumerate(branches):
        branch_header, wiring = split_statement(scratch_nets[f"m1_branch_{index}"])
        if not wiring:
            failures.append(f"the branch of {name} has no wires")
            continue
        terminals = terminals_of(branch_header.replace(f"( PIN m1_branch_{index} )", ""))
        if f"m1_branch_{index}" not in branch_pins:
            failures.append(f"the branch of {name} has no pin in {args.routed}")
        elif terminals is not None:
            wiring, count = prune_dead_ends(wiring, terminals + [branch_pins[f"m1_branch_{index}"]])
            pruned += count
        used_layers |= wire_layers(wiring, via_layers)
        header, old_wiring = split_statement(nets[name])
        nets[name] = header + "\n      " + old_wiring + "\n      NEW " + wiring[len("+ ROUTED "):] + " ;"
    if used_layers - allowed:
        failures.append(f"the change uses {sorted(used_layers - allowed)}")

    # Every other net keeps the base's statement, and each branch keeps the base's wires
    changed = set(routed) | {name for name, _, _ in branches}
    held = 0
    for name, statement in base_nets.items():
        if name in changed:
            continue
        if nets.get(name) != statement:
            failures.append(f"{name} differs from the base")
        held += 1
    for name, _, _ in branches:
        if not split_statement(nets[name])[1].startswith(split_statement(base_nets[name])[1]):
            failures.append(f"{name} lost some of the base's wires")
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        start = base_text.index(f"\n{section} ")
        base_section = base_text[start:base_text.index(f"\nEND {section}", start)]
        start = before.index(f"\n{section} ")
        if before[start:before.index(f"\nEND {section}", start)] != base_section:
            failures.append(f"{section} differ from the base")

    text = before + f"NETS {len(order)} ;\n" + "\n".join(nets[name] for name in order) + "\n" + after
    open(args.out, "w").write(text)
    print(f"Wires: {len(routed)} nets routed whole, {len(branches)} branches, on {' '.join(sorted(used_layers))}")
    print(f"Wires: {held} nets, the components, pins and supply wiring held as in the base")
    print(f"Wires: {pruned} dead-end wires, vias and patches of the router dropped from the changed nets")
    if failures:
        for failure in failures[:50]:
            print(f"Wires: FAIL, {failure}")
        print(f"Wires: FAIL, {len(failures)} faults")
        sys.exit(1)
    print("Wires: PASS")


# Spares that the router could not reach: those nearest each violation of a changed net, but for the
# shorts between a branch's own pin and the held net that it joins, which the splice merges
def unreachable(args):
    routed, branches = read_changes(args.nets)
    branch_names = {f"m1_branch_{index}": name for index, (name, _, _) in enumerate(branches)}
    changed = set(routed) | set(branch_names)
    patched_text = open(args.patched).read()
    places = read_places(patched_text)
    sizes = {master: size for master, (size, _) in read_cell_pins(args.cell_lef).items()}
    outlines = {}
    for name, (master, x, y, _) in read_components(patched_text).items():
        if name.startswith("spare_") and master in sizes:
            outlines[name] = (x, y, x + sizes[master][0], y + sizes[master][1])
    spare_nets = {}
    for line in open(args.used).read().splitlines()[1:]:
        instance, _, _, _, _, net = line.split("\t")
        spare_nets.setdefault(plain(net), set()).add(plain(instance))
    listed = set(open(args.list).read().split()) if args.list_exists else set()
    found = set()
    faults = 0
    for report in open(args.drc).read().split("violation type:")[1:]:
        sources = [plain(source) for source in re.findall(r"net:(\S+)", report)]
        if not any(source in changed for source in sources):
            continue
        if len(sources) == 2 and any(branch_names.get(a) == b for a, b in (sources, sources[::-1])):
            continue
        faults += 1
        box = [float(value) * 1000 for value in re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report).groups()]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        candidates = set()
        for source in sources:
            candidates |= spare_nets.get(branch_names.get(source, source), set())
        candidates = [name for name in candidates if name in places and name not in listed]
        nearest = min(candidates, key=lambda name: abs(places[name][0] - centre[0]) + abs(places[name][1] - centre[1]),
                      default=None)
        # A branch's fault at a spare's pins skips that spare, any other the point where the branch met
        # the other net
        near_spare = nearest is not None and abs(places[nearest][0] - centre[0]) + abs(places[nearest][1] - centre[1]) \
            < SPARE_REACH
        if any(source in branch_names for source in sources) and not near_spare:
            found.add(f"point:{int(centre[0])}:{int(centre[1])}")
        elif nearest is not None:
            found.add(nearest)
        # Every spare under the violation goes too: a held wire over one cell's pins often shuts in its
        # neighbour's, and the next round would otherwise take the neighbour and meet the same wire (on
        # the base with the egress spares, three rounds went to one Metal2 wire over a row of gates)
        for name, (left, bottom, right, top) in outlines.items():
            if left <= box[2] and box[0] <= right and bottom <= box[3] and box[1] <= top and name not in listed:
                found.add(name)
        print(f"Wires: violation of a changed net: {' '.join(report.split())}")
    with open(args.list, "a") as handle:
        for name in sorted(found):
            handle.write(name + "\n")
    print(f"Wires: {faults} violations of changed nets, {len(found)} spares or branch points added to {args.list}")
    sys.exit(0 if faults == 0 else 3)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    scratch_parser = commands.add_parser("scratch")
    scratch_parser.add_argument("--patched", required=True)
    scratch_parser.add_argument("--nets", required=True)
    scratch_parser.add_argument("--out", required=True)
    scratch_parser.add_argument("--skip")
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--patched", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--base", required=True)
    splice_parser.add_argument("--tech-lef", required=True)
    splice_parser.add_argument("--out", required=True)
    reach_parser = commands.add_parser("unreachable")
    reach_parser.add_argument("--drc", required=True)
    reach_parser.add_argument("--nets", required=True)
    reach_parser.add_argument("--patched", required=True)
    reach_parser.add_argument("--used", required=True)
    reach_parser.add_argument("--list", required=True)
    reach_parser.add_argument("--cell-lef", required=True)
    args = parser.parse_args()
    if args.command == "unreachable":
        args.list_exists = os.path.exists(args.list)
        unreachable(args)
    else:
        scratch(args) if args.command == "scratch" else splice(args)


if __name__ == "__main__":
    main()
