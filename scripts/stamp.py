#!/usr/bin/env python3
"""Content stamps for flow stages"""

import argparse
import glob
import hashlib
import os
import subprocess
import sys


def expand(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"stamp: input {pattern} does not exist")
        files += [name for name in found if os.path.isfile(name)]
    return sorted(set(files))


# The hash covers contents, settings and earlier stamps, never dates, so a
# fresh checkout over a filled build folder redoes nothing.
def digest(files, settings, upstream):
    total = hashlib.sha256()
    for name in files:
        with open(name, "rb") as handle:
            total.update(f"file {name}\n".encode())
            total.update(hashlib.sha256(handle.read()).hexdigest().encode())
    for setting in settings:
        total.update(f"setting {setting}\n".encode())
    for name in upstream:
        if not os.path.exists(name):
            sys.exit(f"stamp: stage before this one has no stamp {name}")
        with open(name) as handle:
            total.update(f"upstream {handle.read().strip()}\n".encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stamp", required=True, help="stamp file of this stage")
    parser.add_argument("--input", nargs="*", default=[], help="input files or glob patterns")
    parser.add_argument("--setting", nargs="*", default=[], help="settings that change the result")
    parser.add_argument("--upstream", nargs="*", default=[], help="stamps of the stages before")
    parser.add_argument("--output", nargs="*", default=[], help="files the stage must leave")
    parser.add_argument("--check", action="store_true", help="only say whether the stage is current")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- command that runs the stage")
    args = parser.parse_args()

    stage = os.path.basename(args.stamp).removesuffix(".stamp")
    files = expand(args.input)
    wanted = digest(files, args.setting, args.upstream)
    held = open(args.stamp).read().strip() if os.path.exists(args.stamp) else ""
    missing = [name for name in args.output if not os.path.exists(name)]

    if held == wanted and not missing:
        print(f"stamp: {stage} is current ({len(files)} inputs unchanged)")
        return 0
    if args.check:
        print(f"stamp: {stage} is out of date")
        return 1

    reason = "no stamp" if not held else ("outputs missing" if missing else "inputs changed")
    print(f"stamp: running {stage} ({reason})", flush=True)
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stamp: no command given")
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stamp: {stage} failed with exit code {result.returncode}")
        return result.returncode
    missing = [name for name in args.output if not os.path.exists(name)]
    if missing:
        print(f"stamp: {stage} left no {' '.join(missing)}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"stamp: {stage} done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
