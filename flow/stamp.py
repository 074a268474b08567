#!/usr/bin/env python3
"""Runs a build step only when the content of its inputs has changed."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def list_files(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if line and not line.startswith(("+", "-")):
            names.append(line)
    return names


def digest(inputs, lists, command):
    files = list(inputs)
    for path in lists:
        files.append(path)
        files.extend(list_files(path))
    hasher = hashlib.sha256()
    hasher.update(" ".join(command).encode())
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        hasher.update(name.encode())
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=Path)
    parser.add_argument("--in", dest="inputs", action="append", default=[], help="an input file")
    parser.add_argument("--list", dest="lists", action="append", default=[], help="a file list whose files are inputs")
    parser.add_argument("--log", type=Path, help="file for the step's output")
    words = sys.argv[1:]
    if "--" not in words:
        parser.error("the step's command follows --")
    split = words.index("--")
    args = parser.parse_args(words[:split])
    command = words[split + 1:]

    wanted = digest(args.inputs, args.lists, command)
    if args.stamp.is_file() and args.stamp.read_text().strip() == wanted:
        print(f"stamp: {args.stamp.name} is up to date")
        return
    args.stamp.unlink(missing_ok=True)
    print(f"stamp: running {' '.join(command)}")
    if args.log:
        args.log.parent.mkdir(parents=True, exist_ok=True)
        with args.log.open("w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode:
            sys.stdout.write("".join(args.log.read_text().splitlines(True)[-30:]))
    else:
        result = subprocess.run(command)
    if result.returncode:
        sys.exit(f"stamp: step failed with exit code {result.returncode}")
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(wanted + "\n")


if __name__ == "__main__":
    main()
