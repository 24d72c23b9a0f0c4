#!/usr/bin/env python3
"""Write or check the manifest of a block's frozen sources and settings.

The manifest is in sha256sum format.  Its first line names the folders and
files it covers, so that a file added to one of them is caught as well as a
changed or removed one.
"""
import argparse
import hashlib
import os
import sys

HEADER = "# frozen: "


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def covered(roots):
    found = []
    for root in roots:
        if os.path.isdir(root):
            for folder, dirs, files in os.walk(root):
                dirs[:] = sorted(d for d in dirs if d != "__pycache__")
                found += [os.path.join(folder, name) for name in files]
        elif os.path.isfile(root):
            found.append(root)
        else:
            sys.exit(f"freeze: {root} does not exist")
    return sorted(set(os.path.normpath(path) for path in found))


def write(manifest, roots):
    with open(manifest, "w") as handle:
        handle.write(HEADER + " ".join(roots) + "\n")
        for path in covered(roots):
            handle.write(f"{digest(path)}  {path}\n")


def check(manifest):
    if not os.path.isfile(manifest):
        print(f"freeze: {manifest} does not exist yet, so nothing is frozen")
        return 0
    with open(manifest) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith(HEADER):
        sys.exit(f"freeze: {manifest} has no '{HEADER.strip()}' line")
    roots = lines[0][len(HEADER):].split()
    listed = {}
    for number, line in enumerate(lines[1:], start=2):
        parts = line.split("  ", 1)
        if len(parts) != 2 or len(parts[0]) != 64:
            sys.exit(f"freeze: {manifest} line {number} cannot be read: {line}")
        listed[parts[1]] = parts[0]
    faults = []
    for path in sorted(listed):
        if not os.path.isfile(path):
            faults.append(f"missing  {path}")
        elif digest(path) != listed[path]:
            faults.append(f"changed  {path}")
    for path in covered(roots):
        if path not in listed:
            faults.append(f"added    {path}")
    if faults:
        print(f"freeze: the sources differ from {manifest}:")
        for fault in faults:
            print("  " + fault)
        print("freeze: refusing to run; restore them or write a new manifest on purpose")
        return 1
    print(f"freeze: {len(listed)} files match {manifest}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    make = sub.add_parser("write")
    make.add_argument("manifest")
    make.add_argument("roots", nargs="+", help="folders and files to freeze")
    test = sub.add_parser("check")
    test.add_argument("manifest")
    args = parser.parse_args()
    if args.command == "write":
        write(args.manifest, args.roots)
        return 0
    return check(args.manifest)


if __name__ == "__main__":
    sys.exit(main())
