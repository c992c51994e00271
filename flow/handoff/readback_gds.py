# =============================================================================
# readback_gds.py : GDS read back into KLayout
# =============================================================================

# Usage: python3 readback_gds.py FILE TOP [PARTITION COUNT]
# PARTITION is a cell whose layout the top must hold COUNT times over.

import sys

import klayout.db as db


def fail(message):
    print(f"READBACK FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (3, 5):
        fail("usage: readback_gds.py FILE TOP [PARTITION COUNT]")
    path, top = sys.argv[1:3]
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} does not read: {str(error).splitlines()[0]}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"top cells {tops}, {top} alone expected")
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype)
                    for index in layout.layer_indexes())
    if not layers:
        fail("no layer")
    note = ""

    # The partition must be its full layout, not an abstract: its own
    # shapes and its standard cell instances
    if len(sys.argv) == 5:
        name, count = sys.argv[3], int(sys.argv[4])
        cell = layout.cell(name)
        if cell is None:
            fail(f"no cell {name}")
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        if not shapes or not cell.child_instances():
            fail(f"{name} is empty: {shapes} shapes, {cell.child_instances()} instances")
        placed = 0
        for instance in layout.cell(top).each_inst():
            if instance.cell.name == name:
                placed += instance.size()
        if placed != count:
            fail(f"{top} places {name} {placed} times, {count} expected")
        note = f", {name} placed {placed} times with {cell.child_instances()} instances and {shapes} shapes"
    print(f"READBACK PASS: {path}: top cell {top}, {len(layers)} layers, {layout.cells()} cells{note}")


if __name__ == "__main__":
    main()
