# Routed wire length of every net of a database, for flow/power_table.tcl
# Arguments: database, output table (net, length in um). A net without wires is left out.
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
count = 0
with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        out.write("%s\t%.2f\n" % (net.getName(), wire.getLength() / dbu))
        count += 1
print("wire_lengths: %d nets with wires" % count)
