#!/usr/bin/env python3
"""Metal revision taps."""

import argparse
import collections
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import read_netlist  # noqa: E402

UPLINKS = 4
SAMPLES = 6144
CORE_LIBERTY = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
MAX_FANOUT = 8


# Read each cell's output functions from the Liberty file
def read_functions(path):
    text = open(os.path.expandvars(path)).read()
    functions = {}
    cells = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text))
    for index, match in enumerate(cells):
        end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
        body = text[match.end():end]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(?:(?!pin\s*\().)*?function\s*:\s*"([^"]*)"', body, re.S):
            expression = pin.group(2).replace("!", " ~").replace("*", " & ").replace("+", " | ").strip()
            functions.setdefault(match.group(1), {})[pin.group(1)] = compile(expression, match.group(1), "eval")
    return functions


# Draw a state word with each sixth of its bits at another density of ones
def biased_word(generator, width):
    part = width // 6
    word = 0
    for index, count in enumerate((1, 2, 4, -2, -4, 8)):
        value = generator.getrandbits(part)
        for _ in range(abs(count) - 1):
            value = value & generator.getrandbits(part) if count > 0 else value | generator.getrandbits(part)
        word |= value << (index * part)
    return word


# Evaluate every net of the netlist over random register states and inputs, bit-parallel
def evaluate(netlist, functions):
    mask = (1 << SAMPLES) - 1
    generator = random.Random(1)
    values = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell.startswith(("sg13g2_sdfrbp", "RM_IHPSG13", "sg13g2_slgcp")):
            for pin, net in pins.items():
                if netlist.drivers.get(net, (None,))[0] == name:
                    values[net] = biased_word(generator, SAMPLES)
    for net in netlist.loads:
        if net not in netlist.drivers and net not in values:
            values[net] = biased_word(generator, SAMPLES)

    def net_value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            name, pin = netlist.drivers[current]
            cell, pins = netlist.instances[name]
            inputs = {p: n for p, n in pins.items() if p not in ("X", "Y", "Q", "L_HI", "L_LO")}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            if cell == "sg13g2_tielo":
                values[current] = 0
            elif cell == "sg13g2_tiehi":
                values[current] = mask
            elif cell.startswith("sg13g2_dlygate"):
                values[current] = values[inputs["A"]]
            else:
                scope = {p: values[n] for p, n in inputs.items()}
                values[current] = eval(functions[cell][pin], {}, scope) & mask
            stack.pop()
        return values[net]

    for net in list(netlist.drivers):
        net_value(net)
    return values, mask


# Read placements from the DEF
def read_def(path):
    text = open(path).read()
    places = {}
    start = text.index("\nCOMPONENTS")
    for statement in text[start:text.index("END COMPONENTS", start)].split(";")[1:]:
        name = re.search(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if name and place:
            places[name.group(1).replace("\\", "")] = (int(place.group(1)) / 1000, int(place.group(2)) / 1000)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", default=CORE_LIBERTY)
    parser.add_argument("--critical", help="nets on the base's paths with little setup slack, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    critical = set()
    if args.critical:
        with open(args.critical) as handle:
            critical = {line.strip() for line in handle if line.strip()}
        if not critical:
            raise SystemExit(f"Taps: {args.critical} lists no net")

    print(f"Taps: reading {args.netlist}", flush=True)
    netlist = read_netlist(args.netlist)
    functions = read_functions(args.liberty)
    print("Taps: evaluating every net over random states", flush=True)
    values, mask = evaluate(netlist, functions)
    print(f"Taps: reading {args.def_file}", flush=True)
    places = read_def(args.def_file)

    flops = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell.startswith("sg13g2_sdfrbp"):
            flops[name.lstrip("\\").split("$")[0]] = (name, pins)

    def state(register):
        return values[flops[register][1]["Q"]]

    by_value = collections.defaultdict(list)
    for net, value in values.items():
        by_value[value].append(net)

    def place_of(net):
        name = netlist.drivers[net][0].lstrip("\\")
        return places[name]

    # Choose the net of a function nearest to an anchor, with room for a load
    def choose(label, function, anchor, polarities=(True, False)):
        found = []
        for positive in polarities:
            for net in by_value.get(function if positive else ~function & mask, []):
                if net not in netlist.drivers or netlist.drivers[net][1] not in ("X", "Y"):
                    continue
                if len(netlist.loads.get(net, [])) + 1 > MAX_FANOUT:
                    continue
                found.append((math.dist(place_of(net), anchor), net, positive))
        if not found:
            raise SystemExit(f"Taps: no net gives {label}")
        distance, net, positive = min(spare_slack(found, lambda item: item[1]))
        print(f"Taps: {label} on {'' if positive else 'the complement '}{net}, {distance:.0f} um from the anchor,"
              f" of {len(found)} candidates")
        return net, positive

    # Candidates off the base's critical paths, where there are any, since a tap adds a load
    def spare_slack(found, net_of):
        calm = [item for item in found if net_of(item).lstrip("\\") not in critical]
        if len(calm) < len(found):
            print(f"Taps: {len(found) - len(calm)} of {len(found)} candidates lie on critical paths"
                  + ("" if calm else ", and none other exists"))
        return calm or found

    lines = [
        "# Generated by scripts/m1_taps.py from the base revision's final netlist and DEF. Do not edit.",
        "# Each net was found by its function over random register states and inputs; the equivalence",
        "# check of the metal revision's netlist against its RTL proves them.",
        "",
    ]

    # Uplinks
    for uplink in range(UPLINKS):
        egress = f"egress[{uplink}].unit."
        bank = f"hold.banks[{uplink}].unit."
        count0, count1 = state(egress + "skid_count[0]"), state(egress + "skid_count[1]")
        full = count1 & ~count0 & mask
        empty = ~(count0 | count1) & mask
        head_valid = state(egress + "head_valid")
        release_mode = head_valid & ~state(egress + "head[43]") & state(egress + "head[42]") & mask
        held_take = release_mode & ~full & mask
        held_valid = state(bank + "queue_count[0]") | state(bank + "queue_count[1]") | state(bank + "queue_count[2]")
        read0, read1 = state(bank + "queue_read[0]"), state(bank + "queue_read[1]")
        sops = [state(bank + f"queue[{(3 - entry) * 70 + 69}]") for entry in range(4)]
        held_sop = ((sops[0] & ~read0 & ~read1) | (sops[1] & read0 & ~read1) | (sops[2] & ~read0 & read1)
                    | (sops[3] & read0 & read1)) & mask
        queue_pop = held_take & held_valid
        ready = values[f"sar_ready[{uplink}]"]
        output_load = (ready | ~state(egress + "sar_valid")) & mask
        # The clock gate's enable, taken ahead of any buffer that the layout put in front of the gate: such
        # a buffer may stand far from the gate with its wire on Metal5, and a branch on that wire's Metal4
        # joins the new gate to the driver only through Metal5 (run r38: uplink 0's branch broke the
        # antenna rule at sign-off, ratio 242 against 200). The buffer's input carries the same value.
        gate = netlist.instances[f"\\{egress}gate.gate"][1]["GATE"]
        while gate in netlist.drivers:
            driver, pin = netlist.drivers[gate]
            cell, pins = netlist.instances[driver]
            if not cell.startswith("sg13g2_buf_") or pin != "X":
                break
            gate = pins["A"]

        skid_places = [places[flops[egress + f"skid_count[{bit}]"][0].lstrip("\\")] for bit in (0, 1)]
        anchor = tuple(sum(point[axis] for point in skid_places) / 2 for axis in (0, 1))
        print(f"Taps: uplink {uplink}, anchor ({anchor[0]:.0f}, {anchor[1]:.0f}) at the skid buffer's count")

        taps = {}
        taps["pop"] = choose(f"uplink {uplink} word taken from the bank", queue_pop, anchor, (True,))
        # The word's sop, as the scheduler chose it, equals the bank's wherever a word is taken
        found = []
        for net, value in values.items():
            if net in netlist.drivers and netlist.drivers[net][1] in ("X", "Y") and ((value ^ held_sop) & queue_pop) == 0 \
                    and len(netlist.loads.get(net, [])) < MAX_FANOUT:
                found.append((math.dist(place_of(net), anchor), net))
        if not found:
            raise SystemExit(f"Taps: no net gives uplink {uplink} chosen sop")
        distance, net = min(spare_slack(found, lambda item: item[1]))
        print(f"Taps: uplink {uplink} chosen sop on {net}, {distance:.0f} um from the anchor, of {len(found)} candidates")
        taps["sop"] = (net, True)
        # Polarities: the logic reads the empty flag and the output load inverted and the full flag as it
        # is, and every tap's first stage is an inverter, the strongest kind among the spares, so each is
        # tapped on its own function where such a net exists, else on its complement through a buffer.
        # (The pop, the sop and the clock gate's enable exist only as they are, and are read inverted.)
        for key, label, function, preferred in (("empty", "skid buffer empty", empty, True),
                                                ("full", "skid buffer full", full, False),
                                                ("output_load", "output load", output_load, True)):
            picks = []
            for positive in (preferred, not preferred):
                try:
                    picks.append(choose(f"uplink {uplink} {label}", function, anchor, (positive,)))
                except SystemExit as missing:
                    print(missing)
            if not picks:
                raise SystemExit(f"Taps: no net gives uplink {uplink} {label}")
            # The preferred polarity, unless only the other has a net off the critical paths
            calm = [pick for pick in picks if pick[0].lstrip("\\") not in critical]
            taps[key] = (calm or picks)[0]
            print(f"Taps: uplink {uplink} {key} taken {'positive' if taps[key][1] else 'inverted'} on {taps[key][0]}")
        if len(netlist.loads[gate]) + 1 > MAX_FANOUT:
            raise SystemExit(f"Taps: no room on the clock gate enable {gate}")
        taps["busy"] = (gate, True)
        print(f"Taps: uplink {uplink} busy on the clock gate enable {gate}")

        port = f"sar_descriptor[{32 * uplink}]"
        port_buffer = netlist.drivers[port][0]
        lines.append(f"# Uplink {uplink}")
        lines.append(f"dict set m1_uplinks {uplink} anchor {{{anchor[0]:.3f} {anchor[1]:.3f}}}")
        for key, (net, positive) in taps.items():
            lines.append(f"dict set m1_uplinks {uplink} tap {key} {{{{{net.lstrip(chr(92))}}} {int(positive)}}}")
        lines.append(f"dict set m1_uplinks {uplink} port_buffer {{{port_buffer.lstrip(chr(92))}}}")
        lines.append("")

    # Identity: select of address 0x000 and the reply load, at the reply register's first two bits
    parser_prefix = "control.parser."
    first_word = ~(state(parser_prefix + "word_count[0]") | state(parser_prefix + "word_count[1]")
                   | state(parser_prefix + "word_count[2]")) & mask
    opcode = [(first_word & state(parser_prefix + f"word_data[{24 + bit}]"))
              | (~first_word & state(parser_prefix + f"header_opcode[{bit}]")) for bit in range(8)]
    read_register = mask
    for bit, value in enumerate(opcode):
        read_register &= value if (0x02 >> bit) & 1 else ~value
    word_zero = mask
    first_zero = mask
    for bit in range(2, 12):
        word_zero &= ~state(parser_prefix + f"word_data[{bit}]")
        first_zero &= ~state(parser_prefix + f"word1[{bit}]")
    select = ((read_register & word_zero) | (~read_register & first_zero)) & mask
    replies = [flops[parser_prefix + f"reply_data[{bit}]"] for bit in range(32) if parser_prefix + f"reply_data[{bit}]" in flops]
    changed = 0
    for name, pins in replies:
        changed |= values[pins["D"]] ^ values[pins["Q"]]
    reply_places = [places[flops[parser_prefix + f"reply_data[{bit}]"][0].lstrip("\\")] for bit in (0, 1)]
    anchor = tuple(sum(point[axis] for point in reply_places) / 2 for axis in (0, 1))
    select_net, _ = choose("select of address 0x000", select, anchor, (True,))
    # The reply load is the net that is 1 exactly where the reply register's bits may change
    found = []
    for net, value in values.items():
        if net in netlist.drivers and netlist.drivers[net][1] in ("X", "Y") and value == changed \
                and len(netlist.loads.get(net, [])) < MAX_FANOUT:
            found.append((math.dist(place_of(net), anchor), net))
    if not found:
        raise SystemExit("Taps: no net gives the reply load")
    distance, load_net = min(spare_slack(found, lambda item: item[1]))
    print(f"Taps: reply load on {load_net}, {distance:.0f} um from the reply register, of {len(found)} candidates")
    lines.append("# Identity")
    lines.append(f"dict set m1_identity anchor {{{anchor[0]:.3f} {anchor[1]:.3f}}}")
    lines.append(f"dict set m1_identity select {{{select_net.lstrip(chr(92))}}}")
    lines.append(f"dict set m1_identity load {{{load_net.lstrip(chr(92))}}}")
    for bit in (0, 1):
        lines.append(f"dict set m1_identity reply {bit} {{{flops[parser_prefix + f'reply_data[{bit}]'][0].lstrip(chr(92))}}}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Taps: wrote {args.out}")


if __name__ == "__main__":
    main()
