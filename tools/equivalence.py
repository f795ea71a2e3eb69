#!/usr/bin/env python3
# Equivalence check of the final netlist

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

EXIT_MEANINGS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "the netlist was refused",
    4: "the job, a library or the reference was refused",
    5: "the checker could not run",
}
# Fault of the test on a registered output that is low from reset until the tables are cleared
FAULT_PORT = "mac_ready[0]"
FAULT_NET = "equivalence_fault"


def say(message):
    print(f"Equivalence: {message}", flush=True)


def libraries(macros):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    files = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    files += [os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_slow_1p08V_125C.lib") for macro in macros]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise RuntimeError("missing library " + " ".join(missing))
    return files


# Write the RTL as the reference
# gatesyn reads x where the RTL reads past the end of an array (the header processors' three slots), so
# the findings decide whether an x of the reference may take any value. Array bits are named flat, as in
# synthesis, or the checker can't pair the arrays' registers and runs out of time.
def write_reference(synthesis, folder, top, sources, library_files, removed_ports, threads):
    reference = os.path.join(folder, "reference.v")
    findings = os.path.join(folder, "reference.findings")
    command = [synthesis, "ref", "--top", top, "-o", reference, "--findings", findings, "--names", "flat",
               "--threads", str(threads)]
    for library in library_files:
        command += ["--lib", library]
    for port in removed_ports:
        command += ["--remove-port", port]
    say(f"writing the reference from {len(sources)} RTL files")
    log = os.path.join(folder, "reference.log")
    with open(log, "w") as handle:
        result = subprocess.run(command + sources, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(reference) or not os.path.isfile(reference + ".boxes"):
        raise RuntimeError(f"{synthesis} ref failed with exit {result.returncode}, see {log}")
    kinds = {}
    with open(findings) as handle:
        for line in handle:
            if line.strip():
                kind = line.split()[0]
                kinds[kind] = kinds.get(kind, 0) + 1
    if "stop" in kinds:
        raise RuntimeError(f"{synthesis} ref stopped, see {findings}")
    say("reference findings: " + ", ".join(f"{kinds[kind]} {kind}" for kind in sorted(kinds)))
    open_values = any(kind in kinds for kind in ("x", "undriven", "full_case", "parallel_case"))
    return reference, open_values


# Copy the netlist without the scan outputs
# The RTL ties scan_out low until the chains are stitched, so the stitched chain ends cannot match it.
# They stay as internal wires of the copy.
def copy_netlist(source, target, top, removed_ports, names=None):
    with open(source) as handle:
        text = handle.read()
    # Give listed instances and nets the names that synthesis gives their RTL registers, so that the
    # checker pairs them by name; the names guide the search and prove nothing
    if names:
        renamed = 0
        for line in open(names):
            if not line.strip() or line.startswith("#"):
                continue
            old, new = line.rstrip("\n").split("\t")
            pattern = re.compile(r"(?<![\w$\\])" + re.escape(old) + r"(?![\w$\[])")
            text, count = pattern.subn(lambda match: "\\" + new + " ", text)
            if count == 0:
                raise RuntimeError(f"{old} of {names} is not in {source}")
            renamed += 1
        say(f"{renamed} names of {names} given to the netlist copy")
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise RuntimeError(f"no module {top} in {source}")
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in removed_ports:
        if port not in ports:
            raise RuntimeError(f"the netlist has no port {port}")
    kept = [name for name in ports if name not in removed_ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in removed_ports:
        declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            raise RuntimeError(f"no output declaration of {port} in {source}")
    with open(target, "w") as handle:
        handle.write(text)
    fill = len(re.findall(r"^\s*sg13g2_fill_\d+\s", text, re.M))
    say(f"netlist copy without {', '.join(removed_ports)}: {target} ({fill} fill cells)")


# Put an inverter in front of one output in a netlist copy
def add_fault(path, top):
    with open(path) as handle:
        text = handle.read()
    connection = re.compile(r"\(\s*" + re.escape(FAULT_PORT) + r"\s*\)")
    text, count = connection.subn(f"({FAULT_NET})", text)
    assignment = re.compile(r"^(\s*assign\s+)" + re.escape(FAULT_PORT) + r"(\s*=)", re.M)
    text, assigned = assignment.subn(r"\g<1>" + FAULT_NET + r"\2", text)
    if count + assigned == 0:
        raise RuntimeError(f"nothing drives {FAULT_PORT} in {path}")
    first_wire = re.search(r"^\s*wire\s", text, re.M)
    end = text.rfind("endmodule")
    if not first_wire or end < 0:
        raise RuntimeError(f"no wire declaration or no end of module {top} in {path}")
    inverter = f" sg13g2_inv_1 {FAULT_NET}_inverter (.A({FAULT_NET}),\n    .Y({FAULT_PORT}));\n"
    text = text[:first_wire.start()] + f" wire {FAULT_NET};\n" + text[first_wire.start():end] + inverter + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    say(f"fault: an inverter added in front of {FAULT_PORT} in {path}")


def quoted(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


# Write the job file
# Hold scan_en and scan_mode low as the functional constraints do. With scan_mode free the checker gave
# no answer within ten minutes.
def write_job(path, folder, reference, netlist, top, library_files, clocks, reset, open_values, hints, threads, budget):
    lines = [
        "input_paths:",
        f"  - ['{folder}/{os.path.basename(reference)}', '{folder}/{os.path.basename(reference)}.boxes']",
        f"  - ['{folder}/{os.path.basename(netlist)}', '{folder}/{os.path.basename(reference)}.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(library_files)}",
        "mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        f"reset: {{{reset}: 0}}",
        "reset_cycles: 2",
        "constants: {scan_en: 0, scan_mode: 0}",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        f"report_json: {folder}/report.json",
        f"log_file: {folder}/eqcheck.log",
    ]
    if hints:
        lines.append(f"hints: {quoted([hints])}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Run the checker and read its verdict
def run_checker(checker, build, folder):
    command = [checker, "--config", f"{folder}/job.yaml"]
    say(f"running {' '.join(command)} in {build}")
    start = time.time()
    with open(os.path.join(build, folder, "eqcheck.out"), "w") as copy:
        process = subprocess.Popen(command, cwd=build, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            copy.write(line)
            print("  " + (line if len(line) < 400 else line[:400] + " ...\n"), end="", flush=True)
        code = process.wait()
    seconds = time.time() - start
    meaning = EXIT_MEANINGS.get(code, "unknown exit")
    report_path = os.path.join(build, folder, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        say(f"no readable report {report_path}: {error}")
        report = {}
    verdict = report.get("verdict", "none")
    say(f"exit {code} ({meaning}), verdict {verdict}, {seconds:.0f} s")
    if report.get("why"):
        say(f"reason: {report['why']}")
    if code == 0 and (verdict != "EQUIVALENT" or report.get("exit_code") != 0):
        say("the exit code and the report disagree")
        code = 5
    return code, report


def prepare(arguments, folder, hints):
    build = os.path.realpath(arguments.build)
    work = os.path.join(build, folder)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    with open(arguments.design) as handle:
        design = json.load(handle)
    library_files = libraries(design["macros"])
    reference, open_values = write_reference(arguments.synthesis, work, design["top"], arguments.sources,
                                             library_files, arguments.remove_port, arguments.threads)
    netlist = os.path.join(work, "netlist.v")
    copy_netlist(arguments.netlist, netlist, design["top"], arguments.remove_port, arguments.names)
    if hints:
        hints = os.path.relpath(os.path.realpath(hints), build)
        if hints.startswith(".."):
            raise RuntimeError(f"the stages {arguments.stages} must lie inside {build}")
    clocks = [clock["port"] for clock in design["clocks"]]
    write_job(os.path.join(work, "job.yaml"), folder, reference, netlist, design["top"], library_files, clocks,
              design["reset"]["port"], open_values, hints, arguments.threads, arguments.budget)
    return build, netlist, design["top"]


def check(arguments):
    build, _, _ = prepare(arguments, "equivalence", arguments.stages)
    code, report = run_checker(arguments.checker, build, "equivalence")
    if code != 0:
        say(f"FAILED: the final netlist is not proved equal to the RTL ({EXIT_MEANINGS.get(code, 'unknown exit')})")
        return False
    say(f"claim: {report.get('claim', '')}")
    say("PASS: the final netlist is proved equal to the RTL")
    return True


# Show that a netlist with one inverted output fails
# The test leaves the stages out, because the staged search spends its share of the budget on the
# wrong netlist before the plain search finds the difference.
def self_test(arguments):
    build, netlist, top = prepare(arguments, "equivalence_test", None)
    add_fault(netlist, top)
    code, report = run_checker(arguments.checker, build, "equivalence_test")
    if code == 0:
        say("test FAILED: the netlist with the inverted output passed")
        return False
    if code != 1:
        say(f"test FAILED: the checker found no difference ({EXIT_MEANINGS.get(code, 'unknown exit')})")
        return False
    differences = report.get("comparison", {}).get("differences", [])
    named = [difference.get("candidate") for difference in differences]
    if FAULT_PORT not in named:
        say(f"test FAILED: the difference is reported at {named}, not at {FAULT_PORT}")
        return False
    say(f"test passed: the check fails on the inverted {FAULT_PORT}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Proves the final netlist equal to the RTL with eqcheck.")
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--synthesis", default="gatesyn", help="the synthesis program, which writes the reference")
    parser.add_argument("--build", required=True, help="the flow's build folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="synthesis stages that guide the search")
    parser.add_argument("--names", help="instances and nets of the netlist to name as synthesis names their RTL "
                        "registers in the checker's copy, one 'old<TAB>new' a line")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900, help="wall-clock budget of the checker in seconds")
    parser.add_argument("--test", action="store_true", help="check a copy with one inverted output instead")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()
    try:
        passed = self_test(arguments) if arguments.test else check(arguments)
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        say(f"FAILED: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
