#!/usr/bin/env python3
# =============================================================================
# spef.py : sign-off's extracted parasitics of one corner
# =============================================================================

# Usage: spef.py SIGNOFF_DIR FINAL_ODB CORNER OUT
# SIGNOFF_DIR is sign-off's folder of one level (build/signoff/NAME), CORNER
# the name of its parasitics file (slow_1p08V_125C).

import hashlib
import json
import os
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: spef.py SIGNOFF_DIR FINAL_ODB CORNER OUT")
    folder, odb, corner, out = sys.argv[1:]
    report = os.path.join(folder, "report.json")
    spef = os.path.join(folder, "parasitics", f"{corner}.spef")
    for path in (report, spef, odb):
        if not os.path.isfile(path):
            sys.exit(f"spef: {path} is missing; run make signoff on the final databases first")

    # Sign-off extracts from the database that its report lists, so the
    # parasitics are taken only when that is the final database as it is now.
    with open(report) as stream:
        inputs = json.load(stream).get("inputs", {})
    listed = [digest for name, digest in inputs.items()
              if name.endswith(".odb") and os.path.exists(name) and os.path.samefile(name, odb)]
    if not listed:
        sys.exit(f"spef: {report} lists no input {odb}")
    if listed[0] != sha256(odb):
        sys.exit(f"spef: sign-off in {folder} ran on another {odb}; run make signoff again")

    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    shutil.copyfile(spef, out)
    print(f"spef: {out} from {spef}")


if __name__ == "__main__":
    main()
