# Bad database for the rerouted-net check

import os
import sys

import odb

final, touched, output = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, final)
block = database.getChip().getBlock()
with open(touched) as file:
    names = set(file.read().split())

# Drop the wire of the first untouched signal net that has one
for net in block.getNets():
    if not net.isSpecial() and net.getName() not in names and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        print(f"make_bad_veto_nets: removed the wire of {net.getName()}")
        break
odb.write_db(database, output)
