#!/usr/bin/env python3
"""Runs a flow stage only when the content of its inputs, the stamps before it or its command have changed."""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(inputs, after, command):
    sha = hashlib.sha256()
    for path in inputs:
        sha.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            sha.update(hashlib.sha256(handle.read()).digest())
    for path in after:
        with open(path, "rb") as handle:
            sha.update(b"after\0" + handle.read())
    # the thread count is no input: a report run with fewer threads must not
    # rebuild the stages before it
    words = [word for word in command if not word.startswith("NUM_CORES=")]
    sha.update("\0".join(words).encode())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--input", nargs="*", default=[])
    parser.add_argument("--after", nargs="*", default=[])
    parser.add_argument("--output", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    missing = [path for path in args.input + args.after if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stage {args.stamp}: missing input {' '.join(missing)}")

    # make -n runs a recipe line that calls make, so this script too: it must
    # then neither run the stage nor write its stamp
    flags = os.environ.get("MAKEFLAGS", "").split()
    if flags and not flags[0].startswith("-") and "n" in flags[0]:
        print(f"{args.stamp}: dry run, {' '.join(command)}")
        return

    wanted = digest(args.input, args.after, command)
    if os.path.isfile(args.stamp) and all(os.path.exists(path) for path in args.output):
        with open(args.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{args.stamp}: inputs unchanged, skipped")
                return

    # STAGE_MARK=1 records outputs that are already built from these inputs
    if os.environ.get("STAGE_MARK") == "1":
        absent = [path for path in args.output if not os.path.exists(path)]
        if absent:
            sys.exit(f"stage {args.stamp}: cannot mark, no {' '.join(absent)}")
        os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
        with open(args.stamp, "w") as handle:
            handle.write(wanted + "\n")
        print(f"{args.stamp}: marked")
        return

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    absent = [path for path in args.output if not os.path.exists(path)]
    if absent:
        sys.exit(f"stage {args.stamp}: ran but left no {' '.join(absent)}")
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")


if __name__ == "__main__":
    main()
