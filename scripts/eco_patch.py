#!/usr/bin/env python3
"""Write the hold-limit ECO's netlist patch for the routed base.

The patch adds the logic of the ECO to the base's own netlist and leaves every base gate as it is:

* six hold-limit flip-flops of ORDER_CONFIG bits 13:8, each loaded through a mux from the register
  write's data word with the write enable of timeout_limit, which shares their register word;
* the readback of those bits, ORed into the reply register's read data of bits 13:8, gated by the
  decode of register word 2 that the timeout_limit readback uses;
* per flush entry a compare of its held count with the limit, which ORs "limit reached" into the
  entry's full flag, the one net that the entry's room (entry_room) is made from.

The base's full flag of each entry is found by function: the one net whose truth table over the
entry's six count bits is their AND (or NAND), read only by the entry's two take gates. The other
points are found by the shape that synthesis gave them, and the script stops where a shape differs.
The equivalence checker proves the patched layout equal to the patched RTL; this script only checks
its own compare logic, exhaustively, and is seen failing that check on a wrong compare (--self-test).

Usage: eco_patch.py --liberty LIB --base BASE.v --out PATCH [--self-test]

The patch file holds one command per line, fields split by tabs:
  cell NAME MASTER        a new cell
  connect CELL PIN NET    a pin of a new cell to a net, made if missing
  reconnect CELL PIN NET  a pin of a base cell moved to another net
"""

import argparse
import collections
import itertools
import re
import sys

ENTRIES = 24
LIMIT_BITS = 6
LIMIT_LSB = 8
FLOP_MASTER = "sg13g2_sdfrbp_1"


def parse_liberty(path):
    functions = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if match and cell:
                functions[cell][pin] = match.group(1)
    return functions


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r'\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.S):
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r'\.(\w+)\((\\\S+ |[^()\s]+)\s*\)', body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[name.strip().lstrip("\\")] = (master, pins)
    return cells


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.readers = collections.defaultdict(list)
        self.by_stem = collections.defaultdict(list)
        for name in cells:
            self.by_stem[name.split("[")[0]].append(name)
        for name, (master, pins) in cells.items():
            outputs = set(functions.get(master, {})) | {"Q", "Q_N"}
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))

    def find(self, pattern):
        stem = re.split(r"\\\[", pattern)[0].replace("\\.", ".")
        names = [name for name in self.by_stem.get(stem, ()) if re.fullmatch(pattern, name)]
        if len(names) != 1:
            sys.exit(f"eco_patch: {len(names)} cells match {pattern}, one expected")
        return names[0]

    def through_buffers(self, net):
        """Follow a net back through buffers and inverters: (root net, inverted)."""
        inverted = False
        while net in self.driver:
            name, _ = self.driver[net]
            master, pins = self.cells[name]
            if re.fullmatch(r"sg13g2_inv_\d+", master):
                inverted = not inverted
            elif not re.fullmatch(r"sg13g2_buf_\d+", master):
                break
            net = pins["A"]
        return net, inverted


def evaluate(expression, values):
    """Evaluate a Liberty function on integer bit vectors."""
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Z]\w*)\b", r"values['\1']", text)
    return eval(text, {"values": values})


def full_flags(netlist):
    """Find each entry's full flag by its truth table over the entry's count bits."""
    width = 1 << LIMIT_BITS
    mask = (1 << width) - 1
    every = mask
    both = ((1 << (width - 1)), mask ^ (1 << (width - 1)))
    flags = {}
    for entry in range(ENTRIES):
        table = {}
        for bit in range(LIMIT_BITS):
            name = netlist.find(rf"ordering\.entry\[{entry}\]\.table_entry\.count\[{bit}\]\$\S+")
            vector = sum(1 << value for value in range(width) if (value >> bit) & 1)
            pins = netlist.cells[name][1]
            table[pins["Q"]] = vector
            if "Q_N" in pins:
                table[pins["Q_N"]] = every ^ vector
        frontier = list(table)
        while frontier:
            net = frontier.pop()
            for name, _ in netlist.readers[net]:
                master, pins = netlist.cells[name]
                function = netlist.functions.get(master, {})
                inputs = [pin for pin in pins if pin not in function and pin not in ("Q", "Q_N")]
                if not function or not all(pins[pin] in table for pin in inputs):
                    continue
                for output, expression in function.items():
                    if output in pins and pins[output] not in table:
                        value = evaluate(expression, {pin: table[pins[pin]] for pin in inputs}) & mask
                        table[pins[output]] = value
                        frontier.append(pins[output])
        found = [(net, value == both[1]) for net, value in table.items() if value in both]
        if len(found) != 1:
            sys.exit(f"eco_patch: entry {entry} has {len(found)} nets with its count's AND, one expected")
        net, inverted = found[0]
        readers = netlist.readers[net]
        if len(readers) != 2:
            sys.exit(f"eco_patch: entry {entry}'s full flag {net} has {len(readers)} readers, two expected")
        flags[entry] = (net, inverted, readers)
    return flags


def compare_cells(prefix, count, count_n, limit, limit_n, nz, full, full_inverted, wrong=False):
    """Cells of one entry: its full flag ORed with nz & (count >= limit), in the flag's own polarity.

    Per bit: gt = limit above count at the bit, cb = count above limit at the bit, and their
    complements. Pairs of bits give H (limit above within the pair) and P (neither above), and
    lt = H54 + P54 (H32 + P32 H10) is "count below limit". The limit reaches the output through
    five gates.
    """
    cells = []

    def cell(name, master, **pins):
        cells.append((f"{prefix}_{name}", master, pins))
        return pins.get("Y") or pins.get("X")

    n = lambda name: f"{prefix}_{name}_net"
    gt = {}
    ngt = {}
    cb = {}
    ncb = {}
    for bit in (0, 1, 2, 3):
        gt[bit] = cell(f"gt{bit}", "sg13g2_nor2_1", A=limit_n[bit], B=count[bit], Y=n(f"gt{bit}"))
    for bit in (1, 2, 3):
        ncb[bit] = cell(f"ncb{bit}", "sg13g2_nand2_1", A=count[bit], B=limit_n[bit], Y=n(f"ncb{bit}"))
    for bit in (4, 5):
        cb[bit] = cell(f"cb{bit}", "sg13g2_nor2_1", A=limit[bit], B=count_n[bit], Y=n(f"cb{bit}"))
        ngt[bit] = cell(f"ngt{bit}", "sg13g2_nand2_1", A=limit[bit], B=count_n[bit], Y=n(f"ngt{bit}"))
    h10_n = cell("h10_n", "sg13g2_a21oi_1", A1=ncb[1], A2=gt[0], B1=gt[1], Y=n("h10_n"))
    h32_n = cell("h32_n", "sg13g2_a21oi_1", A1=ncb[3], A2=gt[2], B1=gt[3], Y=n("h32_n"))
    p32_n = cell("p32_n", "sg13g2_nand2_1", A=ncb[3], B=ncb[2], Y=n("p32_n"))
    h54 = cell("h54", "sg13g2_o21ai_1", A1=cb[5], A2=ngt[4], B1=ngt[5], Y=n("h54"))
    p54 = cell("p54", "sg13g2_nor2_1", A=cb[5], B=cb[4] if not wrong else cb[5], Y=n("p54"))
    low = cell("low", "sg13g2_o21ai_1", A1=p32_n, A2=h10_n, B1=h32_n, Y=n("low"))
    ge = cell("ge", "sg13g2_a21oi_1", A1=p54, A2=low, B1=h54, Y=n("ge"))
    if not full_inverted:
        out = cell("full", "sg13g2_a21o_1", A1=nz, A2=ge, B1=full, X=n("full"))
    else:
        positive = cell("full_p", "sg13g2_inv_1", A=full, Y=n("full_p"))
        out = cell("full_n", "sg13g2_a21oi_1", A1=nz, A2=ge, B1=positive, Y=n("full_n"))
    return cells, out


def simulate(cells, functions, values):
    values = dict(values)
    pending = list(cells)
    while pending:
        rest = []
        for name, master, pins in pending:
            function = functions[master]
            inputs = {pin: net for pin, net in pins.items() if pin not in function}
            if all(net in values for net in inputs.values()):
                for output, expression in function.items():
                    values[pins[output]] = evaluate(expression, {pin: values[net] for pin, net in inputs.items()})
            else:
                rest.append((name, master, pins))
        if len(rest) == len(pending):
            raise ValueError("the compare cells form no complete cone")
        pending = rest
    return values


def check_compare(functions, wrong=False):
    """Check one entry's compare cells exhaustively: every count, limit and full flag, both polarities."""
    count = [f"c{bit}" for bit in range(LIMIT_BITS)]
    count_n = [f"cn{bit}" for bit in range(LIMIT_BITS)]
    limit = [f"l{bit}" for bit in range(LIMIT_BITS)]
    limit_n = [f"ln{bit}" for bit in range(LIMIT_BITS)]
    cases = list(itertools.product(range(1 << LIMIT_BITS), range(1 << LIMIT_BITS), (0, 1)))
    mask = (1 << len(cases)) - 1
    values = {}
    for bit in range(LIMIT_BITS):
        values[count[bit]] = sum(1 << i for i, (c, l, f) in enumerate(cases) if (c >> bit) & 1)
        values[limit[bit]] = sum(1 << i for i, (c, l, f) in enumerate(cases) if (l >> bit) & 1)
        values[count_n[bit]] = mask ^ values[count[bit]]
        values[limit_n[bit]] = mask ^ values[limit[bit]]
    values["nz"] = sum(1 << i for i, (c, l, f) in enumerate(cases) if l != 0)
    full = sum(1 << i for i, (c, l, f) in enumerate(cases) if f)
    expected = sum(1 << i for i, (c, l, f) in enumerate(cases) if f or (l != 0 and c >= l))
    for inverted in (False, True):
        values["full"] = (mask ^ full) if inverted else full
        cells, out = compare_cells("t", count, count_n, limit, limit_n, "nz", "full", inverted, wrong)
        result = simulate(cells, functions, values)[out] & mask
        if inverted:
            result = mask ^ result
        if result != expected:
            return False
    return True


def reply_select(netlist, flop_pins, position):
    """Find the reply register's load select: (cell, read-data pin, read data in complement form).

    Two shapes are known, both of an a22oi whose first pair holds on the register's own output:
    behind an inverter, D = hold & Q | load & data, and the read data is the pin paired with the
    complement of hold; without the inverter, D = !(hold & !Q | product), and the other pair is a
    product that is the complement of load & data, so any factor of it can take one more.
    """
    q = flop_pins["Q"]
    driver, _ = netlist.driver[flop_pins["D"]]
    master, pins = netlist.cells[driver]
    behind_inverter = bool(re.fullmatch(r"sg13g2_inv_\d+", master))
    if behind_inverter:
        driver, _ = netlist.driver[pins["A"]]
        master, pins = netlist.cells[driver]
    if master != "sg13g2_a22oi_1":
        sys.exit(f"eco_patch: reply_data[{position}]'s load select {driver} ({master}) has no known shape")
    pairs = (("A1", "A2"), ("B1", "B2"))
    roots = {pin: netlist.through_buffers(pins[pin]) for pair in pairs for pin in pair}
    for own, other in (pairs, pairs[::-1]):
        for q_pin, hold_pin in (own, own[::-1]):
            if roots[q_pin] != (q, not behind_inverter):
                continue
            hold_root, hold_inverted = roots[hold_pin]
            if behind_inverter:
                for load_pin, data_pin in (other, other[::-1]):
                    if roots[load_pin] == (hold_root, not hold_inverted) and roots[data_pin][0] != q:
                        return driver, data_pin, False
            elif all(roots[pin][0] not in (q, hold_root) for pin in other):
                return driver, other[1], True
    sys.exit(f"eco_patch: reply_data[{position}]'s load select {driver} has no known shape")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--base")
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true",
                        help="check that the compare check fails on a wrong compare, then stop")
    args = parser.parse_args()
    functions = parse_liberty(args.liberty)

    if args.self_test:
        if not check_compare(functions):
            sys.exit("eco_patch: self-test: the right compare fails its check")
        if check_compare(functions, wrong=True):
            sys.exit("eco_patch: self-test: a wrong compare passes the check")
        print("eco_patch: self-test passed: the check passes the compare and fails a wrong one")
        return
    if not args.base or not args.out:
        parser.error("--base and --out are needed")
    if not check_compare(functions):
        sys.exit("eco_patch: the compare cells do not give full | (limit != 0 && count >= limit)")
    print("eco_patch: compare cells checked on every count, limit and full flag")

    netlist = Netlist(parse_netlist(args.base), functions)
    lines = []
    add = lambda *fields: lines.append("\t".join(fields))

    # Hold-limit flip-flops, loaded like timeout_limit from the write data word
    timeout = netlist.find(r"control\.registers\.timeout_limit\[0\]\$\S+")
    timeout_pins = netlist.cells[timeout][1]
    loader, _ = netlist.driver[timeout_pins["D"]]
    if netlist.cells[loader][0] not in ("sg13g2_inv_1", "sg13g2_inv_2"):
        sys.exit(f"eco_patch: timeout_limit[0] is loaded by {netlist.cells[loader][0]}, an inverter expected")
    select, _ = netlist.driver[netlist.cells[loader][1]["A"]]
    master, pins = netlist.cells[select]
    if master != "sg13g2_a22oi_1" or netlist.through_buffers(pins["A2"]) != (timeout_pins["Q"], False):
        sys.exit(f"eco_patch: timeout_limit[0]'s load select {select} is not an a22oi of its own output")
    data_root, data_inverted = netlist.through_buffers(pins["B1"])
    data0 = netlist.find(r"control\.parser\.word_data\[0\]\$\S+")
    if data_root != netlist.cells[data0][1]["Q"] or data_inverted:
        sys.exit("eco_patch: timeout_limit[0] is not loaded from word_data[0]")
    enable = pins["B2"]
    enable_root, enable_inverted = netlist.through_buffers(enable)
    hold_root, hold_inverted = netlist.through_buffers(pins["A1"])
    if enable_root != hold_root or enable_inverted == hold_inverted:
        sys.exit("eco_patch: timeout_limit[0]'s load select does not hold on the enable's complement")
    print(f"eco_patch: write enable {enable}")

    limit_q = []
    limit_qn = []
    for bit in range(LIMIT_BITS):
        # Named as the layout database names synthesis's registers, with the brackets escaped
        flop = f"control.registers.hold_limit\\[{bit}\\]$_DFFE_PP0P_"
        q = f"eco_hold_limit_q_{bit}"
        qn = f"eco_hold_limit_q_n_{bit}"
        data = netlist.cells[netlist.find(rf"control\.parser\.word_data\[{LIMIT_LSB + bit}\]\$\S+")][1]["Q"]
        add("cell", flop, FLOP_MASTER)
        add("connect", flop, "Q", q)
        add("connect", flop, "Q_N", qn)
        add("connect", flop, "D", f"eco_hold_limit_d_{bit}")
        for pin in ("CLK", "RESET_B", "SCE"):
            add("connect", flop, pin, timeout_pins[pin])
        add("cell", f"eco_hold_limit_load_{bit}", "sg13g2_mux2_1")
        add("connect", f"eco_hold_limit_load_{bit}", "A0", q)
        add("connect", f"eco_hold_limit_load_{bit}", "A1", data)
        add("connect", f"eco_hold_limit_load_{bit}", "S", enable)
        add("connect", f"eco_hold_limit_load_{bit}", "X", f"eco_hold_limit_d_{bit}")
        limit_q.append(q)
        limit_qn.append(qn)

    # Readback: the word-2 decode of the timeout_limit readback, ANDed with each hold-limit bit
    # The layout's repair can put buffers or a pair of inverters between the register and the readback,
    # and can rebuild the a221oi under a name of its own.
    decode = None
    for name, (master, pins) in netlist.cells.items():
        if master != "sg13g2_a221oi_1":
            continue
        if netlist.through_buffers(pins["A2"]) == (timeout_pins["Q"], False):
            if decode is not None:
                sys.exit("eco_patch: two a221oi read timeout_limit[0] into the read data")
            decode = pins["A1"]
    if decode is None:
        sys.exit("eco_patch: no a221oi reads timeout_limit[0] into the read data")
    print(f"eco_patch: register word 2 decode {decode}")
    for bit in range(LIMIT_BITS):
        position = LIMIT_LSB + bit
        flop = netlist.find(rf"control\.parser\.reply_data\[{position}\]\$\S+")
        flop_pins = netlist.cells[flop][1]
        select, read_pin, inverted = reply_select(netlist, flop_pins, position)
        pins = netlist.cells[select][1]
        gate = f"eco_hold_limit_read_{bit}"
        if not inverted:
            # Read data in true form: OR in the hold-limit bit
            add("cell", gate, "sg13g2_a21o_1")
            add("connect", gate, "A1", decode)
            add("connect", gate, "A2", limit_q[bit])
            add("connect", gate, "B1", pins[read_pin])
            add("connect", gate, "X", f"eco_hold_limit_read_{bit}_net")
        else:
            # Read data as a product of complements: AND in the complement of the hold-limit bit
            add("cell", f"{gate}_n", "sg13g2_nand2_1")
            add("connect", f"{gate}_n", "A", decode)
            add("connect", f"{gate}_n", "B", limit_q[bit])
            add("connect", f"{gate}_n", "Y", f"eco_hold_limit_read_{bit}_n_net")
            add("cell", gate, "sg13g2_and2_1")
            add("connect", gate, "A", pins[read_pin])
            add("connect", gate, "B", f"eco_hold_limit_read_{bit}_n_net")
            add("connect", gate, "X", f"eco_hold_limit_read_{bit}_net")
        add("reconnect", select, read_pin, f"eco_hold_limit_read_{bit}_net")
        form = "complement" if inverted else "true"
        print(f"eco_patch: reply_data[{position}] read data {pins[read_pin]} at {select}/{read_pin} ({form})")

    # A limit of 0 sets no bound
    add("cell", "eco_hold_limit_zero_low", "sg13g2_nor3_1")
    add("cell", "eco_hold_limit_zero_high", "sg13g2_nor3_1")
    add("cell", "eco_hold_limit_nonzero", "sg13g2_nand2_1")
    for pin, bit in zip("ABC", (0, 1, 2)):
        add("connect", "eco_hold_limit_zero_low", pin, limit_q[bit])
    for pin, bit in zip("ABC", (3, 4, 5)):
        add("connect", "eco_hold_limit_zero_high", pin, limit_q[bit])
    add("connect", "eco_hold_limit_zero_low", "Y", "eco_hold_limit_zero_low_net")
    add("connect", "eco_hold_limit_zero_high", "Y", "eco_hold_limit_zero_high_net")
    add("connect", "eco_hold_limit_nonzero", "A", "eco_hold_limit_zero_low_net")
    add("connect", "eco_hold_limit_nonzero", "B", "eco_hold_limit_zero_high_net")
    add("connect", "eco_hold_limit_nonzero", "Y", "eco_hold_limit_nonzero_net")

    # Each entry's full flag ORed with its limit compare
    for entry, (net, inverted, readers) in sorted(full_flags(netlist).items()):
        count = []
        count_n = []
        for bit in range(LIMIT_BITS):
            pins = netlist.cells[netlist.find(
                rf"ordering\.entry\[{entry}\]\.table_entry\.count\[{bit}\]\$\S+")][1]
            count.append(pins["Q"])
            if "Q_N" in pins:
                count_n.append(pins["Q_N"])
            else:
                count_n.append(None)
        prefix = f"eco_limit_{entry}"
        for bit in range(LIMIT_BITS):
            if count_n[bit] is None:
                flop = netlist.find(rf"ordering\.entry\[{entry}\]\.table_entry\.count\[{bit}\]\$\S+")
                count_n[bit] = f"{prefix}_count_n{bit}_net"
                add("connect", flop, "Q_N", count_n[bit])
        cells, out = compare_cells(prefix, count, count_n, limit_q, limit_qn, "eco_hold_limit_nonzero_net",
                                   net, inverted)
        for name, master, pins in cells:
            add("cell", name, master)
            for pin, pin_net in pins.items():
                add("connect", name, pin, pin_net)
        for name, pin in readers:
            add("reconnect", name, pin, out)
        print(f"eco_patch: entry {entry} full flag {net}{' (inverted)' if inverted else ''}, "
              f"{len(cells)} cells, read by {', '.join(name for name, _ in readers)}")

    # A net may not share a name with a cell in the written netlist
    new_cells = {line.split("\t")[1] for line in lines if line.startswith("cell\t")}
    new_nets = {line.split("\t")[3] for line in lines if not line.startswith("cell\t")}
    base_nets = set(netlist.driver) | set(netlist.readers)
    clashes = sorted(((new_cells | set(netlist.cells)) & new_nets) | (new_cells & base_nets))
    if clashes:
        sys.exit(f"eco_patch: {len(clashes)} new nets share a name with a cell, first {clashes[0]}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_patch: {sum(1 for line in lines if line.startswith('cell'))} cells in {args.out}")


if __name__ == "__main__":
    main()
