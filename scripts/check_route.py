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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--design", required=True)
    args = parser.parse_args()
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
    print(f"Route check: unrouted nets and setup slack in {path}")
    try:
        figures = read_figures(path)
    except (OSError, ValueError) as error:
        faults.append(str(error))
        figures = {}
    for name in ("unrouted_nets", "setup_wns_ns", "setup_tns_ns", "hold_wns_ns"):
        if name not in figures:
            faults.append(f"{path} has no {name}")

    # Check that every signal net is routed
    if "unrouted_nets" in figures:
        print(f"Route check:   unrouted signal nets {figures['unrouted_nets']:.0f}")
        if figures["unrouted_nets"] != 0:
            faults.append(f"{figures['unrouted_nets']:.0f} signal nets have no wire")

    # Check setup slack unless the pending list names the miss
    if "setup_wns_ns" in figures:
        wns = figures["setup_wns_ns"]
        print(f"Route check:   setup WNS {wns:.4f} ns, TNS {figures.get('setup_tns_ns', 0):.4f} ns, "
              f"hold WNS {figures.get('hold_wns_ns', 0):.4f} ns (hold is left to sign-off)")
        if wns < 0:
            key = listed(pending_keys(args.pending), args.design, "setup/func/slow")
            if key:
                print(f"Route check:   the setup miss is listed in {args.pending} as {key}")
            else:
                faults.append(f"setup slack {wns:.4f} ns is negative and {args.pending} does not list it")

    for fault in faults:
        print(f"Route check: FAIL {fault}")
    print("Route check: " + ("FAILED" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
