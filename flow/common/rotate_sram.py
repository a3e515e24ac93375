import sys

import odb

if len(sys.argv) != 3:
    print("usage: openroad -python -exit rotate_sram.py DATABASE COPY")
    sys.exit(2)
database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = database.getChip().getBlock()

# The first 256x64 SRAM is turned round in place, so its pins face away
# from its channel. The check must refuse the copy.
sram = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"),
              key=lambda inst: inst.getName())[0]
box = sram.getBBox()
sram.setPlacementStatus("PLACED")
sram.setLocationOrient("MY" if sram.getOrient() == "R0" else "R0")
sram.setPlacementStatus("FIRM")
print("rotated %s to %s at %s, was at %s" % (sram.getName(), sram.getOrient(), (sram.getBBox().xMin(), sram.getBBox().yMin()), (box.xMin(), box.yMin())))
odb.write_db(database, sys.argv[2])
