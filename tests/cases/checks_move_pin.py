import sys

import odb

source, target = sys.argv[1:3]
database = odb.read_db(odb.dbDatabase.create(), source)
block = database.getChip().getBlock()
die = block.getDieArea()

# LKP_VALID TO THE EAST EDGE
# The pin keeps its layer, size and height, so only its edge is wrong.
bterm = block.findBTerm("lkp_valid")
pins = list(bterm.getBPins())
box = pins[0].getBoxes()[0]
layer = box.getTechLayer()
width = box.xMax() - box.xMin()
low, high = box.yMin(), box.yMax()
for pin in pins:
    odb.dbBPin.destroy(pin)
pin = odb.dbBPin.create(bterm)
odb.dbBox.create(pin, layer, die.xMax() - width, low, die.xMax(), high)
pin.setPlacementStatus("PLACED")
print("moved lkp_valid to the east edge on %s" % layer.getName())
odb.write_db(database, target)
