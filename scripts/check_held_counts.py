#!/usr/bin/env python3
# Held-count register check

import argparse
import os
import re
import sys
import tempfile

ENTRIES = 24
COUNT_BITS = 6
FLOP = re.compile(r"^\s*(sg13g2_s?dfr\w*)\s+\\?ordering\.entry\[(\d+)\]\.table_entry\.count\[(\d+)\]\S*\s*\(")


# Count the held-count flip-flops of every flush entry
def held_count_flops(path):
    found = set()
    with open(path) as netlist:
        for line in netlist:
            match = FLOP.match(line)
            if match:
                found.add((int(match.group(2)), int(match.group(3))))
    return found


def check(path):
    print(f"Reading {path}")
    try:
        found = held_count_flops(path)
    except OSError as error:
        print(f"FAIL  cannot read the netlist: {error}")
        return False
    missing = [(entry, bit) for entry in range(ENTRIES) for bit in range(COUNT_BITS) if (entry, bit) not in found]
    print(f"Held-count flip-flops: {len(found)} of {ENTRIES * COUNT_BITS}")
    for entry, bit in missing[:10]:
        print(f"FAIL  entry {entry} count bit {bit} is missing")
    if missing:
        print(f"Held-count check FAILED: {len(missing)} flip-flops missing")
        return False
    print("Held-count check passed")
    return True


# Show that a netlist without one count bit fails
def self_test(path):
    with open(path) as netlist, tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as damaged:
        dropped = False
        for line in netlist:
            if not dropped and FLOP.match(line):
                dropped = True
                continue
            damaged.write(line)
    print(f"Test: one held-count flip-flop removed in {damaged.name}")
    damaged_passed = check(damaged.name)
    os.unlink(damaged.name)
    if damaged_passed:
        print("Test FAILED: the damaged netlist passed")
        return False
    print("Test passed: the damaged netlist fails the check")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--test", action="store_true")
    arguments = parser.parse_args()
    passed = check(arguments.netlist)
    if arguments.test:
        passed = self_test(arguments.netlist) and passed
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
