#!/usr/bin/env python3
"""Clock insertion delay and skew of the routed design at every corner."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

# The specification's clock limits, in ns
INSERTION_LIMIT = 3.0
SKEW_LIMIT = 0.6

# Corners and the scale of the extracted capacitance at each
# The kit's extraction rules hold one nominal corner. The maximum and minimum RC corners scale its
# capacitance by 12% either way, as the sign-off corners do.
CORNERS = {"slow": 1.12, "fast": 0.88, "typical": 1.0}

LINE = re.compile(r"^Clock (\w+) (registers|srams) (\d+) clocked (\d+) unclocked insertion (-?[\d.]+) "
                  r"earliest (-?[\d.]+) skew (-?[\d.]+)$", re.M)
PLACE = re.compile(r"^Clock (\w+) (registers|srams) (latest|earliest) (-?[\d.]+) at (\S+)$", re.M)


# Copy the extracted parasitics with their capacitance unit scaled
def scaled_parasitics(source, target, scale):
    with open(source) as reader, open(target, "w") as writer:
        header = []
        for line in reader:
            header.append(line)
            if line.startswith("*C_UNIT"):
                unit = line.split()
                header[-1] = f"*C_UNIT {float(unit[1]) * scale:.6g} {unit[2]}\n"
                break
            if len(header) > 50:
                raise ValueError(f"{source} has no *C_UNIT line in its header")
        writer.writelines(header)
        shutil.copyfileobj(reader, writer, 1 << 24)


# Run the layout tool's report at one corner
def run_corner(arguments, corner, log):
    spef = arguments.spef
    if CORNERS[corner] != 1.0:
        spef = os.path.join(arguments.out, f"{corner}.spef")
        print(f"{corner}: scaling the capacitance by {CORNERS[corner]} into {spef}", flush=True)
        scaled_parasitics(arguments.spef, spef, CORNERS[corner])
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_DEF=arguments.def_file, CLOCK_SPEF=spef)
    print(f"{corner}: running the clock report, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(arguments.command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except FileNotFoundError:
            status = f"no program {arguments.command[0]}"
    if spef != arguments.spef:
        os.remove(spef)
    print(f"{corner}: ended with {status} after {time.time() - start:.0f} s", flush=True)
    return status


# Read one corner's figures from its log
def read_corner(corner, log, problems):
    if not os.path.isfile(log):
        problems.append(f"{corner}: no log {log}")
        return {}
    with open(log) as handle:
        text = handle.read()
    figures = {}
    for match in LINE.finditer(text):
        if match.group(1) != corner:
            problems.append(f"{corner}: the log reports corner {match.group(1)}")
            continue
        figures[match.group(2)] = {"count": int(match.group(3)), "unclocked": int(match.group(4)),
                                   "insertion": float(match.group(5)), "earliest": float(match.group(6)),
                                   "skew": float(match.group(7))}
    for match in PLACE.finditer(text):
        if match.group(2) in figures:
            figures[match.group(2)][match.group(3) + "_pin"] = match.group(5)
    for group in ("registers", "srams"):
        if group not in figures:
            problems.append(f"{corner}: no {group} line in {log}")
    return figures


# Hold every corner's figures to the limits
def judge(arguments):
    problems = []
    rows = []
    for corner in arguments.corners:
        figures = read_corner(corner, os.path.join(arguments.out, f"clock_{corner}.log"), problems)
        registers = figures.get("registers")
        if not registers:
            continue
        if registers["unclocked"]:
            problems.append(f"{corner}: {registers['unclocked']} registers have no clock arrival")
        if registers["insertion"] > arguments.insertion_limit:
            problems.append(f"{corner}: insertion delay {registers['insertion']:.3f} ns at "
                            f"{registers.get('latest_pin')}, limit {arguments.insertion_limit} ns")
        if registers["skew"] > arguments.skew_limit:
            problems.append(f"{corner}: skew {registers['skew']:.3f} ns, limit {arguments.skew_limit} ns")
        srams = figures.get("srams", {})
        rows.append((corner, registers, srams))

    print(f"{'Corner':8} {'Registers':>9} {'Insertion':>9} {'Earliest':>9} {'Skew':>6}   "
          f"{'SRAM pins':>9} {'SRAM from':>9} {'SRAM to':>8}")
    for corner, registers, srams in rows:
        print(f"{corner:8} {registers['count']:9d} {registers['insertion']:9.3f} {registers['earliest']:9.3f} "
              f"{registers['skew']:6.3f}   {srams.get('count', 0):9d} {srams.get('earliest', 0):9.3f} "
              f"{srams.get('insertion', 0):8.3f}")
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print(f"Clock check FAILED: {len(problems)} of the checks above")
        return 1
    print(f"Clock check passed: insertion at most {arguments.insertion_limit} ns and skew at most "
          f"{arguments.skew_limit} ns at the registers at every corner")
    return 0


# Judge damaged copies of the logs and expect each to fail
def run_test(arguments):
    logs = {corner: os.path.join(arguments.out, f"clock_{corner}.log") for corner in arguments.corners}
    missing = [log for log in logs.values() if not os.path.isfile(log)]
    if missing:
        print(f"Test FAILED: no logs to damage, {missing[0]} is missing (run the clock check first)")
        return 1
    problems = []
    figures = {corner: read_corner(corner, log, problems) for corner, log in logs.items()}
    if problems:
        print(f"Test FAILED: the logs do not read cleanly: {problems[0]}")
        return 1
    scratch = os.path.join(arguments.out, "test")
    os.makedirs(scratch, exist_ok=True)
    caught = []

    # Tighten the insertion limit to just below the worst corner's figure
    worst = max(figures[corner]["registers"]["insertion"] for corner in arguments.corners)
    command = [sys.executable, os.path.abspath(__file__), "--judge", "--out", arguments.out,
               "--insertion-limit", f"{worst - 0.01:.3f}"]
    caught.append(expect_failure("tightened limit", command, "insertion delay", f"insertion limit {worst - 0.01:.3f} ns"))

    # Drop the registers line from one corner's log
    corner = arguments.corners[0]
    for name in arguments.corners:
        with open(logs[name]) as handle:
            text = handle.read()
        if name == corner:
            text = LINE.sub("Clock report interrupted", text, count=1)
        with open(os.path.join(scratch, f"clock_{name}.log"), "w") as handle:
            handle.write(text)
    command = [sys.executable, os.path.abspath(__file__), "--judge", "--out", scratch]
    caught.append(expect_failure("unparsed report", command, f"{corner}: no registers line", "a report cut short"))

    if all(caught):
        print("Test passed: the tightened limit and the unparsed report both fail the clock check")
        return 0
    print("Test FAILED: a damaged input passed the clock check")
    return 1


def expect_failure(name, command, expected, description):
    print(f"Test {name}: judging with {description}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout.rstrip())
    passed = result.returncode == 1 and expected in result.stdout
    print(f"Test {name}: " + ("fails as it must" if passed else "NOT caught"), flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--spef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--insertion-limit", type=float, default=INSERTION_LIMIT)
    parser.add_argument("--skew-limit", type=float, default=SKEW_LIMIT)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--judge", action="store_true", help="judge the logs in --out without running the tool")
    parser.add_argument("--test", action="store_true", help="show that damaged logs fail the check")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    arguments.command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    unknown = [corner for corner in arguments.corners if corner not in CORNERS]
    if unknown:
        print(f"Clock check FAILED: unknown corner {unknown[0]}")
        return 1
    if arguments.test:
        return run_test(arguments)
    if arguments.judge:
        return judge(arguments)

    # Run every corner, then judge
    for path in (arguments.def_file, arguments.spef):
        if not path or not os.path.isfile(path):
            print(f"Clock check FAILED: {path} is missing")
            return 1
    if not arguments.command:
        print("Clock check FAILED: no layout tool command given after --")
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    failed = []
    for corner in arguments.corners:
        log = os.path.join(arguments.out, f"clock_{corner}.log")
        if os.path.exists(log):
            os.remove(log)
        status = run_corner(arguments, corner, log)
        if status != 0:
            failed.append(f"{corner} ended with {status}")
    result = judge(arguments)
    if failed:
        print(f"Clock check FAILED: {', '.join(failed)}")
        return 1
    return result


if __name__ == "__main__":
    sys.exit(main())
