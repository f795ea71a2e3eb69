#!/usr/bin/env python3
"""Four-state check that no control output is unknown after reset."""

import argparse
import json
import os
import subprocess
import sys
import time

from netlist import read_netlist, reconnect

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
CELL_MODELS = ["sg13g2_stdcell/verilog/sg13g2_udp.v", "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
TESTBENCH = "tb/known_outputs_tb.sv"
DAMAGED_OUTPUT = "ctrl_out_valid"


def fail(message):
    print(f"Known outputs FAILED: {message}", flush=True)
    return 1


# List the sources of one run, the design either as RTL or as a netlist with the kit's cell models
def write_file_list(path, netlist):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    if netlist:
        sources = [os.path.abspath(netlist)] + [os.path.join(KIT, name) for name in CELL_MODELS]
    else:
        sources = [os.path.join(ROOT, name) for name in design["files"]]
        sources.append(os.path.join(ROOT, "tb/models/sg13g2_slgcp_1.v"))
    sources += [os.path.join(KIT, "sg13g2_sram/verilog", name) for name in SRAM_MODELS]
    sources += [os.path.join(KIT, "sg13g2_sram/verilog", macro + ".v") for macro in design["macros"]]
    sources.append(os.path.join(ROOT, TESTBENCH))
    missing = [source for source in sources if not os.path.isfile(source)]
    if missing:
        return missing[0]
    with open(path, "w") as handle:
        handle.write("+define+FUNCTIONAL\n" + "\n".join(sources) + "\n")
    return None


def run_check(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    design = "RTL" if arguments.netlist is None else f"netlist {arguments.netlist}"
    if arguments.netlist is not None and not os.path.isfile(arguments.netlist):
        return fail(f"{arguments.netlist} is missing")
    files = os.path.join(arguments.out, "files.f")
    missing = write_file_list(files, arguments.netlist)
    if missing:
        return fail(f"{missing} is missing")
    if not arguments.command:
        return fail("no simulator command given after --")

    # Simulate from an unknown state
    command = [word.replace("{files}", files) for word in arguments.command]
    log = os.path.join(arguments.out, "simulation.log")
    print(f"Simulating the {design} in four states, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except FileNotFoundError:
            status = f"no program {command[0]}"
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("Known outputs", "UNKNOWN", "KNOWN OUTPUTS", "ERROR")):
            print(f"  {line}")
    passed = any(line.startswith("KNOWN OUTPUTS PASS") for line in lines)
    if status != 0 or not passed:
        return fail(f"simulation ended with {status} after {time.time() - start:.0f} s")
    print(f"Known outputs passed on the {design} in {time.time() - start:.0f} s")
    return 0


# Remove the reset of the register behind one control output and expect the check to fail
def run_test(arguments):
    if arguments.netlist is None or not os.path.isfile(arguments.netlist):
        return fail(f"the test needs a netlist, {arguments.netlist} is missing")
    print(f"Reading {arguments.netlist}", flush=True)
    netlist = read_netlist(arguments.netlist)
    net = DAMAGED_OUTPUT
    register = None
    for depth in range(10):
        net = netlist.assigns.get(net, net)
        driver = netlist.drivers.get(net)
        if driver is None:
            break
        instance = driver[0]
        if "RESET_B" in netlist.instances[instance][1]:
            register = instance
            break
        net = netlist.pin(instance, "A")
    if register is None:
        return fail(f"no register found behind {DAMAGED_OUTPUT}")
    text = reconnect(netlist.text, netlist.cell(register), register, "RESET_B", "1'b1")
    folder = os.path.join(arguments.out, "test")
    os.makedirs(folder, exist_ok=True)
    damaged = os.path.join(folder, "netlist.v")
    with open(damaged, "w") as handle:
        handle.write(text)
    print(f"Test: reset of {register} behind {DAMAGED_OUTPUT} tied off in {damaged}", flush=True)

    command = [sys.executable, os.path.abspath(__file__), "--netlist", damaged, "--out", folder, "--"]
    result = subprocess.run(command + arguments.command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout.rstrip())
    caught = result.returncode == 1 and f"{DAMAGED_OUTPUT} is x" in result.stdout
    print("Test passed: the register without reset fails the check" if caught else
          "Test FAILED: the register without reset was not caught")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="simulate this netlist instead of the RTL")
    parser.add_argument("--out", default="build/known_outputs")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--test", action="store_true", help="show that a register without reset fails the check")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command, {files} for the file list")
    arguments = parser.parse_args()
    arguments.command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    return run_test(arguments) if arguments.test else run_check(arguments)


if __name__ == "__main__":
    sys.exit(main())
