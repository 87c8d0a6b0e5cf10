# Fault for the top's floorplan check

import re
import sys

import odb

# Turn an east tile to R0, so that its port edge faces the die edge and not the field
path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
tile = next((inst for inst in block.getInsts()
             if re.fullmatch(r"gen_stage\\?\[4\\?\]\.u_tile", inst.getName())), None)
if tile is None:
    sys.exit(f"plant: no tile 4 in {path}")
status = tile.getPlacementStatus()
tile.setPlacementStatus("PLACED")
tile.setOrient("R0")
tile.setPlacementStatus(status)
odb.write_db(database, path)
print(f"plant: {tile.getName()} of {path} turned to R0")
