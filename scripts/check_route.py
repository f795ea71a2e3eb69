#!/usr/bin/env python3
"""Route check of the final layout."""

import argparse
import fnmatch
import os
import sys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unreadable line {line.strip()!r}")
            figures[fields[0]] = float(fields[1])
    return figures


def pending_keys(path):
    keys = []
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    keys.append(fields[0])
    return keys


def listed(keys, design, item):
    # A row names NAME:CHECK or NAME:CHECK:ITEM, with * allowed in NAME and ITEM
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2 or not fnmatch.fnmatch(design, parts[0]) or parts[1] != "slack":
            continue
        if len(parts) == 2 or fnmatch.fnmatch(item, parts[2]):
            return key
    return None


def check(args):
    faults = []

    # Check the router's violation report
    drc = os.path.join(args.reports, "route_drc.rpt")
    print(f"Route check: router violations in {drc} (must exist and be empty)")
    if not os.path.isfile(drc):
        faults.append(f"{drc} is missing")
    else:
        with open(drc) as handle:
            lines = [line for line in handle if line.strip()]
        print(f"Route check:   {len(lines)} lines")
        if lines:
            faults.append(f"{drc} has {len(lines)} lines of violations")

    # Read the final figures
    path = os.path.join(args.reports, "final_figures.rpt")
    print(f"Route check: unrouted nets, setup and hold slack in {path}")
    try:
        figures = read_figures(path)
    except (OSError, ValueError) as error:
        faults.append(str(error))
        figures = {}
    for name in ("unrouted_nets", "setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "test_hold_wns_ns"):
        if name not in figures:
            faults.append(f"{path} has no {name}")

    # Check that every signal net is routed
    if "unrouted_nets" in figures:
        print(f"Route check:   unrouted signal nets {figures['unrouted_nets']:.0f}")
        if figures["unrouted_nets"] != 0:
            faults.append(f"{figures['unrouted_nets']:.0f} signal nets have no wire")

    # Check each slack unless the pending list names the miss
    # The test-mode hold figure is timed with the test controls free, which covers the shift mode.
    keys = pending_keys(args.pending)
    slacks = (("setup_wns_ns", "setup", "setup/func/slow"),
              ("hold_wns_ns", "hold", "hold/func/fast"),
              ("test_hold_wns_ns", "test-mode hold", "hold/shift/fast"))
    for name, label, item in slacks:
        if name not in figures:
            continue
        slack = figures[name]
        print(f"Route check:   {label} WNS {slack:.4f} ns")
        if slack < 0:
            key = listed(keys, args.design, item)
            if key:
                print(f"Route check:   the {label} miss is listed in {args.pending} as {key}")
            else:
                faults.append(f"{label} slack {slack:.4f} ns is negative and {args.pending} does not list it")

    for fault in faults:
        print(f"Route check: FAIL {fault}")
    print("Route check: " + ("FAILED" if faults else "passed"))
    return faults


def test(args):
    # Write a routed design's reports with good setup and negative hold in both modes
    reports = os.path.join(args.scratch, "reports")
    os.makedirs(reports, exist_ok=True)
    open(os.path.join(reports, "route_drc.rpt"), "w").close()
    with open(os.path.join(reports, "final_figures.rpt"), "w") as handle:
        handle.write("setup_wns_ns 0.05\nsetup_tns_ns 0.0\nhold_wns_ns -0.2\n"
                     "test_hold_wns_ns -0.3\nunrouted_nets 0\n")
    pending = os.path.join(args.scratch, "pending")
    open(pending, "w").close()
    print(f"Route check test: reports with hold -0.2 ns and test-mode hold -0.3 ns in {reports}, "
          "nothing pending")
    faults = check(argparse.Namespace(reports=reports, pending=pending, design=args.design))
    expected = ["hold slack -0.2000", "test-mode hold slack -0.3000"]
    missing = [text for text in expected if not any(fault.startswith(text) for fault in faults)]
    if missing or len(faults) != len(expected):
        print(f"Route check test: FAIL, expected exactly the faults {expected}, got {faults}")
        return 1
    print("Route check test: passed, the check fails on both hold misses")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports")
    parser.add_argument("--pending")
    parser.add_argument("--design", required=True)
    parser.add_argument("--test", action="store_true", help="show the check failing on negative hold")
    parser.add_argument("--scratch", help="folder for the test's reports")
    args = parser.parse_args()
    if args.test:
        if not args.scratch:
            parser.error("--test needs --scratch")
        return test(args)
    if not args.reports or not args.pending:
        parser.error("--reports and --pending are needed")
    return 1 if check(args) else 0


if __name__ == "__main__":
    sys.exit(main())
