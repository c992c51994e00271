#!/usr/bin/env python3
# =============================================================================
# tm2_spacing.py : TopMetal2 wide-line spacing (TM2.bR) on a GDS
# =============================================================================

import argparse
import json
import os
import sys

import klayout.db as db

KLAYOUT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                            "ihp-sg13g2", "libs.tech", "klayout", "tech")


def fail(message):
    print(f"ERROR {message}")
    print("FAIL")
    sys.exit(2)


# TopMetal2 drawing layer: the map line that carries nets and special nets
def topmetal2_layer(map_path):
    with open(map_path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "TopMetal2" and "SPNET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    fail(f"no TopMetal2 net layer in {map_path}")


# Width, spacing and parallel run of TM2.bR from the kit's rule values
def rule_values(rules_path):
    with open(rules_path) as stream:
        rules = json.load(stream)["drc_rules"]
    return float(rules["TM2_bR_w"]), float(rules["TM2_bR"]), float(rules["TM2_bR_cr"])


def main():
    parser = argparse.ArgumentParser(description="TM2.bR on the TopMetal2 shapes of a GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, by default the largest top cell")
    parser.add_argument("--allow-empty", action="store_true",
                        help="pass a layout without TopMetal2 (a partition whose grid ends on TopMetal1)")
    args = parser.parse_args()

    map_path   = os.path.join(KLAYOUT_TECH, "sg13g2.map")
    rules_path = os.path.join(KLAYOUT_TECH, "drc", "rule_decks", "sg13g2_tech_default.json")
    for path in (args.gds, map_path, rules_path):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    layer, datatype = topmetal2_layer(map_path)
    try:
        width, spacing, run = rule_values(rules_path)
    except (KeyError, ValueError) as error:
        fail(f"no TM2.bR values in {rules_path}: {error}")

    # Read the one layer
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.layer_map.map(db.LayerInfo(layer, datatype), 0)
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(args.gds, options)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")

    tops = layout.top_cells()
    if args.top:
        tops = [cell for cell in tops if cell.name == args.top]
    if not tops:
        fail(f"no top cell {args.top or ''} in {args.gds}")
    top = max(tops, key=lambda cell: cell.dbbox().area())
    layer_index = layout.find_layer(layer, datatype)
    shapes = db.Region()
    if layer_index is not None:
        shapes = db.Region(top.begin_shapes_rec(layer_index))
    shapes.merge()
    print(f"TopMetal2 ({layer}/{datatype}) in {top.name}: {shapes.count()} merged shapes")
    if shapes.is_empty() and not args.allow_empty:
        fail(f"no TopMetal2 shape in {args.gds}")

    # Wide parts are those that survive shrinking by half the width limit.
    # Spacing is held between wide parts and from wide to narrow parts,
    # over parallel runs longer than the run limit. The kit's deck checks
    # all of TopMetal2 against the wide parts with shielding on, so two wide
    # lines hide each other there, and only wide to narrow pairs are found.
    dbu = layout.dbu
    half = round(width / 2 / dbu)
    wide = shapes.sized(-half).sized(half)
    narrow = shapes - wide
    limits = dict(whole_edges=False, metrics=db.Region.Projection,
                  min_projection=round(run / dbu) + 1,
                  zero_distance_mode=db.Region.NeverIncludeZeroDistance)
    pairs = wide.space_check(round(spacing / dbu), **limits)
    pairs += wide.separation_check(narrow, round(spacing / dbu), **limits)
    violations = sorted(pairs.each(), key=lambda pair: (pair.bbox().left, pair.bbox().bottom))

    for number, pair in enumerate(violations, 1):
        box = pair.bbox().to_dtype(dbu)
        length = min(pair.first.length(), pair.second.length()) * dbu
        print(f"TM2.bR violation {number}: ({box.left:.3f}, {box.bottom:.3f}) to "
              f"({box.right:.3f}, {box.top:.3f}), space {pair.distance() * dbu:.3f} um "
              f"over {length:.3f} um")
    print(f"TM2.bR: lines wider than {width:g} um, {spacing:g} um apart over runs above {run:g} um")
    print(f"TM2.bR: {wide.count()} wide shapes, {len(violations)} violations")
    print("FAIL" if violations else "PASS")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
