#!/usr/bin/env python3
"""Scan shift simulation of the final netlist."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

from netlist import read_netlist, reconnect, rename_clashes

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def fail(message):
    print(f"Scan shift FAILED: {message}", flush=True)
    return 1


# Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches
def next_stops(netlist, outputs, net, inverted=False, depth=0):
    stops = []
    if net in outputs:
        stops.append(("out", outputs[net], inverted))
    for instance, pin in netlist.loads.get(net, []):
        cell, pins = netlist.instances[instance]
        if pin == "SCD":
            stops.append(("flop", instance, inverted))
        elif pin == "A" and PASS_THROUGH.match(cell) and depth < 40:
            output = "Y" if "_inv_" in cell else "X"
            if output in pins:
                stops.extend(next_stops(netlist, outputs, pins[output], inverted ^ (output == "Y"), depth + 1))
    return stops


# Trace every chain from its scan input through SCD and Q to its scan output
def trace_chains(netlist):
    outputs = {net: port for port, net in netlist.assigns.items() if port.startswith("scan_out[")}
    outputs.update({f"scan_out[{chain}]": f"scan_out[{chain}]" for chain in range(CHAINS)})
    chains = []
    problems = []
    chained = set()
    for chain in range(CHAINS):
        members = []
        net = f"scan_in[{chain}]"
        ending = None
        while True:
            stops = next_stops(netlist, outputs, net)
            if any(inverted for kind, stop, inverted in stops):
                problems.append(f"chain {chain} inverts after {len(members)} flip-flops")
            flops = [stop for kind, stop, inverted in stops if kind == "flop"]
            ends = [stop for kind, stop, inverted in stops if kind == "out"]
            if len(flops) == 1 and not ends and flops[0] not in chained:
                members.append(flops[0])
                chained.add(flops[0])
                net = netlist.pin(flops[0], "Q")
                continue
            if len(ends) == 1 and not flops:
                ending = ends[0]
            else:
                problems.append(f"chain {chain} breaks after {len(members)} flip-flops at net {net}")
            break
        if ending is not None and ending != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {ending}")
        chains.append(members)
    flops = {name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins}
    off_chain = sorted(flops - chained)
    if off_chain:
        problems.append(f"{len(off_chain)} of {len(flops)} scan flip-flops on no chain, such as {off_chain[0]}")
    return chains, problems


def run_logged(command, log, timeout, cwd=ROOT):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except FileNotFoundError:
            status = f"no program {command[0]}"
    return status, time.time() - start


def run_check(arguments):
    if not os.path.isfile(arguments.netlist):
        return fail(f"{arguments.netlist} is missing")
    os.makedirs(arguments.build, exist_ok=True)

    # Trace the chains in the netlist
    print(f"Reading {arguments.netlist}", flush=True)
    netlist = read_netlist(arguments.netlist)
    print(f"Read {len(netlist.instances)} instances", flush=True)
    chains, problems = trace_chains(netlist)
    lengths = [len(members) for members in chains]
    print(f"Chain lengths from the netlist: {lengths}", flush=True)
    if problems:
        for problem in problems[:8]:
            print(f"  {problem}")
        return fail(f"{len(problems)} problems in the chains' structure")

    # Write the cell models from the Liberty view
    models = os.path.join(arguments.build, "cells.v")
    if not os.path.isfile(models):
        if not os.path.isfile(LIBERTY):
            return fail(f"{LIBERTY} is missing")
        print(f"Writing cell models from {LIBERTY}", flush=True)
        status, seconds = run_logged(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; "
                                      f"write_verilog -noattr {os.path.abspath(models)}"],
                                     os.path.join(arguments.build, "cells.log"), 300)
        if status != 0 or not os.path.isfile(models):
            return fail(f"cell models not written ({status}), see {arguments.build}/cells.log")

    # Write the netlist for the simulator
    simulated = os.path.join(arguments.build, "netlist.sim.v")
    text, clashes = rename_clashes(netlist)
    with open(simulated, "w") as handle:
        handle.write(text)
    print(f"Renamed {len(clashes)} instances that share a net's name in {simulated}", flush=True)

    # Build the testbench around the netlist
    sources = [os.path.abspath(simulated), os.path.abspath(models),
               os.path.join(ROOT, "tb/models/sg13g2_slgcp_1.v"), os.path.join(ROOT, "tb/scan_shift_tb.sv")]
    with open(os.path.join(ROOT, "design.json")) as handle:
        macros = json.load(handle)["macros"]
    sources += [os.path.join(KIT, "sg13g2_sram/verilog", name) for name in SRAM_MODELS + [macro + ".v" for macro in macros]]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        return fail(f"{missing[0]} is missing")
    objects = os.path.join(os.path.abspath(arguments.build), "obj")
    binary = os.path.join(objects, "scan_shift_tb")
    if os.path.exists(binary):
        os.remove(binary)
    print(f"Building the testbench in {objects} with {arguments.threads} threads", flush=True)

    # Compile the model without optimization, since the C++ build takes most of the time and the shift
    # itself only a second or two.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
               "--Mdir", objects, "-j", str(arguments.threads), "-o", "scan_shift_tb"] + sources
    status, seconds = run_logged(command, os.path.join(arguments.build, "build.log"), arguments.build_timeout)
    if status != 0 or not os.path.isfile(binary):
        return fail(f"build ended with {status} after {seconds:.0f} s, see {arguments.build}/build.log")
    print(f"Built in {seconds:.0f} s", flush=True)

    # Shift a pattern through every chain
    log = os.path.join(arguments.build, "shift.log")
    plusargs = [f"+chain{chain}={length}" for chain, length in enumerate(lengths)]
    command = [binary, "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"] + plusargs
    print(f"Shifting, log in {log}", flush=True)
    status, seconds = run_logged(command, log, arguments.run_timeout)
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("Scan shift:", "Chain ", "MISMATCH", "SCAN")):
            print(f"  {line}")
    if status != 0 or "SCAN PASS" not in lines:
        return fail(f"simulation ended with {status} after {seconds:.0f} s")
    print(f"Scan shift passed: {CHAINS} chains of {min(lengths)} to {max(lengths)} flip-flops in {seconds:.0f} s")
    return 0


# Run the check on a damaged copy and expect the given failure
def expect_failure(arguments, name, text, expected):
    folder = os.path.join(arguments.build, name)
    os.makedirs(folder, exist_ok=True)
    damaged = os.path.join(folder, "netlist.v")
    with open(damaged, "w") as handle:
        handle.write(text)
    models = os.path.join(arguments.build, "cells.v")
    if os.path.isfile(models):
        shutil.copy(models, folder)
    command = [sys.executable, os.path.abspath(__file__), "--netlist", damaged, "--build", folder,
               "--threads", str(arguments.threads), "--seed", str(arguments.seed)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout.rstrip())
    caught = result.returncode == 1 and expected in result.stdout
    print(f"Test {name}: " + ("fails as it must" if caught else f"NOT caught, expected \"{expected}\""), flush=True)
    return caught


def run_test(arguments):
    if not os.path.isfile(arguments.netlist):
        return fail(f"{arguments.netlist} is missing")
    print(f"Reading {arguments.netlist}", flush=True)
    netlist = read_netlist(arguments.netlist)
    chains, problems = trace_chains(netlist)
    if problems:
        return fail(f"the netlist to damage has broken chains already: {problems[0]}")

    # Swap the scan inputs of two flip-flops in different chains, which crosses the chains
    first = chains[2][len(chains[2]) // 3]
    second = chains[9][2 * len(chains[9]) // 3]
    text = reconnect(netlist.text, netlist.cell(first), first, "SCD", netlist.pin(second, "SCD"))
    text = reconnect(text, netlist.cell(second), second, "SCD", netlist.pin(first, "SCD"))
    print(f"Test swapped: scan inputs of {first} (chain 2) and {second} (chain 9) exchanged", flush=True)
    swapped = expect_failure(arguments, "swapped", text, "chain 2 ends at scan_out[9]")

    # Hold one flip-flop out of shift, which the trace cannot see
    middle = chains[0][len(chains[0]) // 2]
    text = reconnect(netlist.text, netlist.cell(middle), middle, "SCE", "1'b0")
    print(f"Test enable: scan enable of {middle} (chain 0, place {len(chains[0]) // 2 + 1}) tied low", flush=True)
    enable = expect_failure(arguments, "enable", text, "MISMATCH chain 0")

    if swapped and enable:
        print("Test passed: both damaged netlists fail the scan shift check")
        return 0
    print("Test FAILED: a damaged netlist passed")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", default="build/scan_shift")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=900)
    parser.add_argument("--test", action="store_true", help="show that damaged netlists fail the check")
    arguments = parser.parse_args()
    return run_test(arguments) if arguments.test else run_check(arguments)


if __name__ == "__main__":
    sys.exit(main())
