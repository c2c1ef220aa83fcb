#!/usr/bin/env python3
"""Writes the part of a git patch that changes files under the given path prefixes.

usage: patch_subset.py PATCH PREFIX... > OUT

Used to take an ECO's RTL and model change without its bench change, for a trial on a
revision that the bench change was not written for. Fails when no file of the patch
matches, or when a line before the first file header is not a header.
"""
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: patch_subset.py PATCH PREFIX...")
    path, prefixes = sys.argv[1], tuple(sys.argv[2:])
    files, current = [], None
    for line in open(path):
        if line.startswith("diff --git a/"):
            name = line.split()[2][2:]
            current = [name, [line]]
            files.append(current)
        elif current is None:
            sys.exit(f"patch_subset: {path}: text before the first file header: {line.rstrip()}")
        else:
            current[1].append(line)
    kept = [lines for name, lines in files if name.startswith(prefixes)]
    if not kept:
        sys.exit(f"patch_subset: {path}: no file under {' '.join(prefixes)}")
    for name, _ in files:
        print(f"patch_subset: {'keeps' if name.startswith(prefixes) else 'drops'} {name}", file=sys.stderr)
    sys.stdout.write("".join(line for lines in kept for line in lines))


main()
