#!/usr/bin/env python3
# =============================================================================
# wall_times.py : wall time of each flow stage and sign-off step
# =============================================================================

import os
import re
import sys
from datetime import datetime, timezone

LEVELS = ["mset_tracker", "mset_top"]
ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec")


def elapsed(path):
    seconds = None
    with open(path, errors="replace") as log:
        for line in log:
            match = ELAPSED.match(line)
            if match:
                hours, minutes, secs = match.groups()
                seconds = int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)
    return seconds


def clock(stamp):
    return datetime.fromtimestamp(stamp, timezone.utc).strftime("%m-%d %H:%M:%S")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: wall_times.py BUILD STEP_LOGS")
    build, steps = sys.argv[1], sys.argv[2]
    rows = []

    # Flow stages, from their logs
    # A stage log is written when its stage ends. Its start is the end of
    # the level's previous log, or its own elapsed time for the first.
    for level in LEVELS:
        folder = os.path.join(build, level, "logs", "ihp-sg13g2", level, "base")
        if not os.path.isdir(folder):
            sys.exit(f"wall_times.py: no logs in {folder}")
        logs = sorted(
            (os.path.getmtime(os.path.join(folder, name)), name)
            for name in os.listdir(folder) if name.endswith(".log"))
        if not logs:
            sys.exit(f"wall_times.py: no logs in {folder}")
        previous = None
        for end, name in logs:
            own = elapsed(os.path.join(folder, name))
            start = previous if previous is not None else end - (own or 0)
            rows.append((start, end, level, name[:-4]))
            previous = end

    # Sign-off steps, from the records that each step writes
    for name in sorted(os.listdir(steps)) if os.path.isdir(steps) else []:
        if not name.endswith(".rc"):
            continue
        fields = open(os.path.join(steps, name)).read().split()
        if len(fields) != 4:
            sys.exit(f"wall_times.py: unreadable {name}: {' '.join(fields)}")
        step, code, start, end = fields
        rows.append((int(start), int(end), "signoff", f"{step} (exit {code})"))

    if not rows:
        sys.exit("wall_times.py: nothing to report")
    rows.sort()
    print(f"{'level':<14}{'step':<40}{'ended (UTC)':<17}{'wall s':>9}")
    for start, end, level, step in rows:
        print(f"{level:<14}{step:<40}{clock(end):<17}{end - start:>9.0f}")
    first = min(row[0] for row in rows)
    last = max(row[1] for row in rows)
    print(f"{'total':<14}{'first start to last end':<40}{clock(last):<17}{last - first:>9.0f}")


if __name__ == "__main__":
    main()
