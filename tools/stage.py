#!/usr/bin/env python3
"""Flow stage runner with content stamps."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import time


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stage_digest(inputs, command, variables):
    digest = hashlib.sha256()
    digest.update(("\0".join(command) + "\n").encode())
    for name in variables:
        digest.update(f"{name}={os.environ.get(name, '')}\n".encode())
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        digest.update(f"{path} {file_digest(path)}\n".encode())
    tool = shutil.which(command[0]) if command else None
    if tool:
        digest.update(f"{tool} {file_digest(tool)}\n".encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--variables", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage: no command given")

    # Compare the inputs' content with the last good run
    stamp = os.path.join(args.build, "stamps", args.name)
    log = os.path.join(args.build, "logs", args.name + ".log")
    digest = stage_digest(args.inputs, command, args.variables)
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if outputs_present and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest:
                print(f"{args.name}: up to date")
                return 0

    # Run the stage with its log
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    os.makedirs(os.path.dirname(log), exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"{args.name}: running, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start

    # Keep the stamp only for a complete run
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if result.returncode != 0 or missing:
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        sys.stdout.write("".join(tail))
        reason = f"exit {result.returncode}" if result.returncode else "missing " + " ".join(missing)
        print(f"{args.name}: FAILED after {seconds:.0f} s ({reason})")
        return 1
    with open(stamp, "w") as handle:
        handle.write(digest + "\n")
    print(f"{args.name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
