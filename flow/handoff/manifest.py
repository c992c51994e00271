#!/usr/bin/env python3
# =============================================================================
# manifest.py : size and checksum list of the hand-off files
# =============================================================================
#
# MANIFEST format
#
#   Lines starting with '#' are comments. The first of them name the run, the
#   commit, whether the working tree differed from that commit, and the date
#   on which the list was written:
#
#     # run      NAME
#     # commit   40 hex digits, from git rev-parse HEAD
#     # tree     clean | modified
#     # written  YYYY-MM-DDTHH:MM:SSZ
#
#   Every other line describes one file, in five columns separated by
#   whitespace:
#
#     path       relative to the folder that holds MANIFEST
#     size       in bytes
#     sha256     64 hex digits
#     run        the run that made the file
#     commit     the commit that the run was made from
#
#   Rows are sorted by path. A path never contains whitespace. The list
#   covers every file handed off, and never MANIFEST itself.
#
# Usage: manifest.py --root DIR --run NAME FILE...   (files relative to DIR)
#        manifest.py --root DIR --verify             (exit 1 on any mismatch)

import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", "--no-optional-locks", *arguments],
                            capture_output=True, text=True, check=True)
    return result.stdout.strip()


def write(root, run, files):
    commit = git("rev-parse", "HEAD")
    tree = "modified" if git("status", "--porcelain", "--untracked-files=no") else "clean"
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
    rows = []
    for name in sorted(set(files)):
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            sys.exit(f"manifest: {path} is missing")
        if any(character.isspace() for character in name):
            sys.exit(f"manifest: {name} contains whitespace")
        rows.append((name, os.path.getsize(path), sha256(path)))
    width = max(len(name) for name, _, _ in rows)
    with open(os.path.join(root, "MANIFEST"), "w") as stream:
        stream.write(f"# run      {run}\n# commit   {commit}\n# tree     {tree}\n# written  {written}\n")
        stream.write(f"# {'path':<{width - 2}}  {'size':>11}  {'sha256':<64}  run  commit\n")
        for name, size, digest in rows:
            stream.write(f"{name:<{width}}  {size:>11}  {digest}  {run}  {commit}\n")
    print(f"manifest: {len(rows)} files, run {run}, commit {commit[:12]} ({tree})")


def verify(root):
    path = os.path.join(root, "MANIFEST")
    if not os.path.isfile(path):
        print(f"manifest FAIL: {path} is missing")
        return 1
    failed = 0
    rows = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                print(f"manifest FAIL: bad row: {line.rstrip()}")
                failed += 1
                continue
            name, size, digest = fields[0], int(fields[1]), fields[2]
            rows += 1
            file = os.path.join(root, name)
            if not os.path.isfile(file):
                print(f"manifest FAIL: {name} is missing")
                failed += 1
            elif os.path.getsize(file) != size:
                print(f"manifest FAIL: {name} has {os.path.getsize(file)} bytes, {size} listed")
                failed += 1
            elif sha256(file) != digest:
                print(f"manifest FAIL: {name} differs from its checksum")
                failed += 1
    if not rows:
        print("manifest FAIL: no file listed")
        return 1
    print(f"manifest: {rows} files, {failed} mismatched")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--run")
    parser.add_argument("--verify", action="store_true")
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_args()
    if arguments.verify:
        sys.exit(verify(arguments.root))
    if not arguments.run or not arguments.files:
        parser.error("--run and at least one file are needed")
    write(arguments.root, arguments.run, arguments.files)


if __name__ == "__main__":
    main()
