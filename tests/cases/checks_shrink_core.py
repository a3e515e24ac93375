import sys

import odb

source, target = sys.argv[1:3]
database = odb.read_db(odb.dbDatabase.create(), source)
block = database.getChip().getBlock()
core = block.getCoreArea()
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + core.dy() // 2))
odb.write_db(database, target)
