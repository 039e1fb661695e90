import sys

import odb

# A bad input for the ECO's wire comparison: a copy of a database in which one held signal net, the first one
# with a wire that no ECO list names, has lost its wire, and a new net holds a patch (RECT) with neither size nor
# place, as a copy that misses the patch's offsets makes it.
# Usage: openroad -python bad_wire.py IN.odb OUT.odb NETS_FILE...
source, target = sys.argv[1:3]
listed = set()
for path in sys.argv[3:]:
    with open(path) as stream:
        listed |= set(stream.read().split())
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
for net in block.getNets():
    if net.isSpecial() or net.getSigType() != "SIGNAL" or net.getWire() is None or net.getName() in listed:
        continue
    odb.dbWire_destroy(net.getWire())
    print(f"bad_wire: wire of {net.getName()} taken off")
    break
patched = odb.dbNet_create(block, "eco_bad_patch")
wire = odb.dbWire_create(patched)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(database.getTech().findLayer("M2"), "ROUTED")
die = block.getDieArea()
x, y = (die.xMin() + die.xMax()) // 2, (die.yMin() + die.yMax()) // 2
encoder.addPoint(x, y)
encoder.addRect(-x, -y, -x, -y)
encoder.end()
print("bad_wire: net eco_bad_patch holds an empty patch at the origin")
odb.write_db(database, target)
