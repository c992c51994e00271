# =============================================================================
# antenna_damage.py : GDS copy with one antenna fault added
# =============================================================================

# Usage: $PYTHON_EXE tests/cases/antenna_damage.py GOOD.gds TOPCELL OUT.gds [metal3|metal2]
# Two inverters of the layout's own library go in beyond the die's right
# edge, or at the origin of a TOPCELL that GOOD lacks (made here). The
# first one's input carries an 800 um Metal2 line. The second one's output
# drives that line, joined only through Metal3 by default, so that at
# Metal2 the gate sees the line with no drain joined. A check that counts a
# driver joined through any layer passes it; the strict antenna check must
# fail it at Metal2, near VICTIM (printed). Joined through Metal2 instead,
# the line is protected and the check must pass.

import sys

import klayout.db as kdb

good, top_name, out = sys.argv[1:4]
bridge = sys.argv[4] if len(sys.argv) > 4 else "metal3"
if bridge not in ("metal3", "metal2"):
    sys.exit(f"antenna_damage: bridge {bridge} is neither metal3 nor metal2")
layout = kdb.Layout()
layout.read(good)
top = layout.cell(top_name) or layout.create_cell(top_name)
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    sys.exit(f"antenna_damage: {good} holds no sg13g2_inv_1")

dbu = layout.dbu
metal2 = layout.layer(10, 0)
metal3 = layout.layer(30, 0)
via1   = layout.layer(19, 0)
via2   = layout.layer(29, 0)


def box(x0, y0, x1, y1):
    return kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))


def square(layer, x, y, half):
    top.shapes(layer).insert(box(x - half, y - half, x + half, y + half))


# Victim and driver, 10 um apart
edge = top.bbox()
x0 = edge.right * dbu + 20.0 if not edge.empty() else 0.0
y0 = edge.bottom * dbu + 10.0 if not edge.empty() else 0.0
top.insert(kdb.CellInstArray(inverter.cell_index(), kdb.Trans(round(x0 / dbu), round(y0 / dbu))))
top.insert(kdb.CellInstArray(inverter.cell_index(), kdb.Trans(round(x0 / dbu), round((y0 + 10.0) / dbu))))

# Input pin A (0.31 1.52 0.625 1.85) up to an 800 um Metal2 line
pin_x = x0 + 0.4675
pin_y = y0 + 1.685
square(via1, pin_x, pin_y, 0.095)
top.shapes(metal2).insert(box(pin_x - 0.15, pin_y - 0.15, pin_x + 800.0, pin_y + 0.15))

# Driver's output Y (0.855 0.61 1.085 3.175) to the line
drive_x = x0 + 0.97
drive_y = y0 + 10.0 + 1.9
square(via1, drive_x, drive_y, 0.095)
square(metal2, drive_x, drive_y, 0.2)
if bridge == "metal3":
    square(via2, drive_x, drive_y, 0.095)
    square(via2, drive_x, pin_y, 0.095)
    top.shapes(metal3).insert(box(drive_x - 0.15, pin_y - 0.2, drive_x + 0.15, drive_y + 0.2))
else:
    top.shapes(metal2).insert(box(drive_x - 0.15, pin_y, drive_x + 0.15, drive_y))

layout.write(out)
print(f"VICTIM {x0:.3f} {y0:.3f}")
