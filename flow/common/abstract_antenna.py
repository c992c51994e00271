# =============================================================================
# abstract_antenna.py : gate areas behind an abstract's input pins
# =============================================================================

# Run as: openroad -python -exit flow/common/abstract_antenna.py with
# ABSTRACT_ODB (the database the abstract was written from) and ABSTRACT_LEF
# (the abstract, edited in place).
#
# write_abstract_lef gives the pins no antenna areas, so the level above
# sees no gate behind an input and neither checks nor repairs the wire that
# it routes to the pin. Each input pin gets the gate area of every cell
# input on its net inside the block. Output pins get no diffusion area: the
# driver inside is joined to the pin only by the block's own metal, so the
# level above may not count it for its lower layers.

import os
import re
import sys

import odb

odb_path = os.environ["ABSTRACT_ODB"]
lef_path = os.environ["ABSTRACT_LEF"]

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()


def gate_area(iterm):
    model = iterm.getMTerm().getDefaultAntennaModel()
    if model is None:
        return 0.0
    areas = [area for area, _layer in model.getGateArea()]
    return max(areas) if areas else 0.0


# Gate area behind each input pin
areas = {}
for bterm in block.getBTerms():
    if bterm.getIoType() != "INPUT" or bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    if net is None:
        continue
    total = sum(gate_area(iterm) for iterm in net.getITerms() if iterm.isInputSignal())
    if total > 0.0:
        areas[bterm.getName()] = total

# Insert ahead of each pin's first PORT
with open(lef_path) as handle:
    lines = handle.read().split("\n")

pin_line = re.compile(r"^\s*PIN\s+(\S+)\s*$")
output = []
pin = None
written = 0
for line in lines:
    match = pin_line.match(line)
    if match:
        pin = match.group(1)
    elif pin is not None and line.strip() == "PORT":
        if pin in areas:
            indent = line[: len(line) - len(line.lstrip())]
            output.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
            output.append(f"{indent}  ANTENNAGATEAREA {areas[pin]:.4f} ;")
            written += 1
        pin = None
    output.append(line)

if written != len(areas):
    sys.exit(f"abstract_antenna: {written} of {len(areas)} input pins found in {lef_path}")

with open(lef_path, "w") as handle:
    handle.write("\n".join(output))

print(f"abstract_antenna: gate area on {written} input pins of {lef_path}, "
      f"from {min(areas.values()):.4f} to {max(areas.values()):.4f} um2")
