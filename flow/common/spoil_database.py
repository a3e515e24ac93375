import sys

import odb

if len(sys.argv) != 4 or sys.argv[1] not in ("rotate", "unpower", "unstitch", "shift"):
    print("usage: openroad -python -exit spoil_database.py rotate|unpower|unstitch|shift DATABASE COPY")
    sys.exit(2)
fault, source, copy = sys.argv[1:]
database = odb.read_db(odb.dbDatabase.create(), source)
block = database.getChip().getBlock()

if fault == "rotate":
    # The first tag SRAM of a slice, or the first register file of the top,
    # is turned round in place, so its pins face away from its channel.
    sram = sorted((inst for inst in block.getInsts()
                   if inst.getMaster().getName() in ("fakeram_256x64", "fakeregfile_128x64")),
                  key=lambda inst: inst.getName())[0]
    sram.setPlacementStatus("PLACED")
    sram.setLocationOrient("MY" if sram.getOrient() == "R0" else "R0")
    sram.setPlacementStatus("FIRM")
    print("rotated %s to %s" % (sram.getName(), sram.getOrient()))
elif fault == "shift":
    # The top's first register file moves 2 um down, off the arm and
    # partly out of its cut rows.
    table = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64"),
                   key=lambda inst: inst.getName())[0]
    x, y = table.getLocation()
    table.setPlacementStatus("PLACED")
    table.setLocation(x, y - 2 * block.getDbUnitsPerMicron())
    table.setPlacementStatus("FIRM")
    print("moved %s 2 um south" % table.getName())
elif fault == "unstitch":
    # One scan flop's scan input is left open, which cuts its chain in two.
    flop = sorted((inst for inst in block.getInsts()
                   if inst.getMaster().getName().startswith("SDFH") and inst.findITerm("SI").getNet() is not None),
                  key=lambda inst: inst.getName())[0]
    flop.findITerm("SI").disconnect()
    print("disconnected %s/SI" % flop.getName())
else:
    # One scan flop loses its VDD connection.
    flop = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")),
                  key=lambda inst: inst.getName())[0]
    flop.findITerm("VDD").disconnect()
    print("disconnected %s/VDD" % flop.getName())

odb.write_db(database, copy)
