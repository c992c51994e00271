#!/usr/bin/env python3
# =============================================================================
# tm2_cases.py : TopMetal2 spacing cases and their expected result
# =============================================================================

import os
import re
import subprocess
import sys

import klayout.db as db

HERE  = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "flow", "check", "tm2_spacing.py")

TOPMETAL2 = (134, 0)
TOPMETAL1 = (126, 0)

# Pairs of lines, each case in its own column 200 um apart. A case gives the
# layer, the direction of the lines, both widths, the space between them,
# the length of each and the offset of the second along the line, which
# together set the parallel run. Cases marked True must be reported.
CASES = [
    ("wide pair, space 4, run 60",          TOPMETAL2, "x", 10.0, 10.0, 4.0, 60.0, 0.0,  True),
    ("wide pair, space 4, run 40",          TOPMETAL2, "x", 10.0, 10.0, 4.0, 40.0, 0.0,  False),
    ("4.9 um pair, space 4, run 60",        TOPMETAL2, "x", 4.9,  4.9,  4.0, 60.0, 0.0,  False),
    ("5.0 um pair, space 4, run 60",        TOPMETAL2, "x", 5.0,  5.0,  4.0, 60.0, 0.0,  False),
    ("wide pair, space 5, run 60",          TOPMETAL2, "x", 10.0, 10.0, 5.0, 60.0, 0.0,  False),
    ("wide pair, space 4, run 50",          TOPMETAL2, "x", 10.0, 10.0, 4.0, 50.0, 0.0,  False),
    ("wide beside 2 um, space 4, run 60",   TOPMETAL2, "x", 10.0, 2.0,  4.0, 60.0, 0.0,  True),
    ("upright wide pair, offset, run 60",   TOPMETAL2, "y", 18.0, 18.0, 4.5, 100.0, 40.0, True),
    ("upright wide pair, offset, run 40",   TOPMETAL2, "y", 18.0, 18.0, 4.5, 100.0, 60.0, False),
    ("TopMetal1 wide pair, space 4, run 60", TOPMETAL1, "x", 10.0, 10.0, 4.0, 60.0, 0.0,  False),
]


def um_box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


# Both lines of a case and the box between them, where a violation lies
def case_shapes(column, direction, width_a, width_b, space, length, offset):
    x = 200.0 * column
    if direction == "x":
        first  = um_box(x, 0.0, x + length, width_a)
        second = um_box(x + offset, width_a + space, x + offset + length, width_a + space + width_b)
        between = um_box(x + offset, width_a, x + length, width_a + space)
    else:
        first  = um_box(x, 0.0, x + width_a, length)
        second = um_box(x + width_a + space, offset, x + width_a + space + width_b, offset + length)
        between = um_box(x + width_a, offset, x + width_a + space, length)
    return first, second, between


def write_cases(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_cases")
    expected = []
    for column, (name, layer, direction, width_a, width_b, space, length, offset, bad) in enumerate(CASES):
        first, second, between = case_shapes(column, direction, width_a, width_b, space, length, offset)
        index = layout.layer(*layer)
        top.shapes(index).insert(first)
        top.shapes(index).insert(second)
        if bad:
            expected.append(between)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)
    return expected


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, "..", "..", "build", "tm2_cases.gds")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    expected = write_cases(path)

    run = subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True)
    print(run.stdout, end="")
    pattern = re.compile(r"violation \d+: \(([-\d.]+), ([-\d.]+)\) to \(([-\d.]+), ([-\d.]+)\)")
    reported = [um_box(*map(float, match.groups())) for match in pattern.finditer(run.stdout)]

    # Compare case by case
    passed = failed = 0
    for column, case in enumerate(CASES):
        name, bad = case[0], case[-1]
        between = case_shapes(column, *case[2:8])[2]
        hits = [box for box in reported if box.overlaps(between) or box == between]
        good = len(hits) == 1 and hits[0] == between if bad else not hits
        print(f"{'ok  ' if good else 'BAD '} {name}: {'reported' if hits else 'clean'}"
              f" ({'violation' if bad else 'legal'} expected)")
        passed += good
        failed += not good
    exit_good = run.returncode == 1 and len(reported) == len(expected)
    print(f"{'ok  ' if exit_good else 'BAD '} check exits 1 with {len(expected)} violations"
          f" (exit {run.returncode}, {len(reported)} reported)")
    passed += exit_good
    failed += not exit_good
    print(f"tm2_cases: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
