#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its command changed."""

import argparse
import fcntl
import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAMPS = os.path.join(ROOT, "build", "shell", "stamps")

# Tool versions are part of every stage's inputs
TOOLS = [["yosys", "-V"], ["nextpnr-ecp5", "--version"], ["ecppack", "--help"]]


def tool_versions():
    text = []
    for command in TOOLS:
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise SystemExit(f"stage: FAIL, cannot run {command[0]}: {error}")
        lines = (result.stdout + result.stderr).splitlines()
        text.append(lines[0] if lines else "")
    return "\n".join(text)


def digest(inputs, command):
    hasher = hashlib.sha256()
    hasher.update(tool_versions().encode())
    hasher.update(b"\0command\0" + "\0".join(command).encode())
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            raise SystemExit(f"stage: FAIL, input {path} is missing")
        hasher.update(b"\0file\0" + os.path.relpath(path, ROOT).encode() + b"\0")
        with open(path, "rb") as handle:
            hasher.update(hashlib.sha256(handle.read()).digest())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     usage="stage.py NAME [--in FILE...] [--out FILE...] -- COMMAND...")
    parser.add_argument("name", help="stage name, also the stamp file name")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[], help="input files")
    parser.add_argument("--out", dest="outputs", nargs="*", default=[],
                        help="files the stage must leave behind")
    argv = sys.argv[1:]
    if "--" not in argv:
        raise SystemExit("stage: FAIL, no command given after --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        raise SystemExit("stage: FAIL, no command given after --")

    os.makedirs(STAMPS, exist_ok=True)
    stamp = os.path.join(STAMPS, args.name)

    # Two makes running one stage at once would write the same outputs, so
    # the second waits here and then finds the stage up to date.
    lock = open(stamp + ".lock", "w")
    fcntl.flock(lock, fcntl.LOCK_EX)

    key = digest(args.inputs, command)

    have_outputs = all(os.path.isfile(path) for path in args.outputs)
    if have_outputs and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == key:
                print(f"stage {args.name}: up to date ({key[:12]})")
                return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"stage {args.name}: running {' '.join(command)}", flush=True)
    result = subprocess.run(command, cwd=ROOT)
    if result.returncode != 0:
        print(f"stage {args.name}: FAIL, exit code {result.returncode}")
        return result.returncode
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        print(f"stage {args.name}: FAIL, missing outputs {' '.join(missing)}")
        return 1
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"stage {args.name}: done ({key[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
