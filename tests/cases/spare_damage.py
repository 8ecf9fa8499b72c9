import os
import sys

import odb

# A damaged copy (DAMAGED) of a level's database with spares (ODB), which scripts/spare_report.py must refuse:
# the first input of one spare gate is left floating, the next gate loses its dont_touch, and a tie cell moves
# one site east. DAMAGE_LIST gets a line for each, the check that must fail and the item that it must name.
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ODB"])
block = database.getChip().getBlock()

gates = sorted((inst for inst in block.getInsts() if inst.getName().startswith("spare_")
                and not inst.getName().startswith("spare_tie_") and not inst.getMaster().isSequential()),
               key=lambda inst: inst.getName())
ties = sorted((inst for inst in block.getInsts() if inst.getName().startswith("spare_tie_")),
              key=lambda inst: inst.getName())
if len(gates) < 2 or not ties:
    sys.exit(f"{os.environ['ODB']} has {len(gates)} spare gates and {len(ties)} tie cells, too few to damage")
damaged = []

# FLOATING INPUT
# odb refuses to change the connections of a dont_touch cell or net, so both are cleared for the edit and set again.
floating = gates[0]
pin = next(iterm for iterm in floating.getITerms()
           if iterm.getMTerm().getIoType() == "INPUT" and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"))
net = pin.getNet()
floating.setDoNotTouch(False)
if net is not None:
    net.setDoNotTouch(False)
pin.disconnect()
floating.setDoNotTouch(True)
if net is not None:
    net.setDoNotTouch(True)
damaged.append(("spares:inputs_tied", f"{floating.getName()}/{pin.getMTerm().getName()} is floating"))

# DONT_TOUCH CLEARED
gates[1].setDoNotTouch(False)
damaged.append(("spares:dont_touch", f"{gates[1].getName()} is not dont_touch"))

# TIE CELL MOVED
tie = ties[0]
x, y = tie.getLocation()
tie.setPlacementStatus("PLACED")
tie.setLocation(x + block.getRows()[0].getSite().getWidth(), y)
tie.setPlacementStatus("FIRM")
damaged.append(("spares:unmoved", f"{tie.getName()} was at"))

odb.write_db(database, os.environ["DAMAGED"])
with open(os.environ["DAMAGE_LIST"], "w") as listing:
    for check, item in damaged:
        listing.write(f"{check}\t{item}\n")
        print(f"{check}: {item}")
