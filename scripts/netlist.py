"""Flat gate-level netlist reader."""

import re

INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
DECLARATIONS = ("module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.assigns = {}
        self.loads = {}
        self.drivers = {}

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)


# Split the flat module into statements and index every pin by its net
def read_netlist(path, outputs=("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")):
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist(text)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in DECLARATIONS:
            continue
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            netlist.assigns[left.strip()] = right.strip()
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {pin: net for pin, net in CONNECTION.findall(body)}
        netlist.instances[name] = (cell, pins)
        for pin, net in pins.items():
            if net.startswith("{"):
                continue
            if pin in outputs:
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))
    return netlist


# Rewrite one pin of one instance in the netlist's text
def reconnect(text, cell, instance, pin, net):
    start = text.index(f" {cell} {instance} ")
    end = text.index(";", start)
    statement = text[start:end]
    # Keep the space that ends an escaped name
    text_net = net + " " if net.startswith("\\") else net
    changed, count = re.subn(rf"\.{pin}\((.*?)\)", lambda match: f".{pin}({text_net})", statement, count=1)
    if count != 1:
        raise ValueError(f"{instance} has no pin {pin}")
    return text[:start] + changed + text[end:]


# Rename the instances that share a name with a net, which a simulator's compiler refuses
def rename_clashes(netlist, text=None):
    text = netlist.text if text is None else text
    nets = set(netlist.loads) | set(netlist.drivers)
    clashes = sorted(name for name in netlist.instances if name in nets)
    for name in clashes:
        cell = netlist.cell(name)
        text = text.replace(f" {cell} {name} ", f" {cell} {name}_cell ", 1)
    return text, clashes
