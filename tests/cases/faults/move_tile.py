# Fault for the floorplan check

import sys

import odb

# Move the second tile 6 um north, which widens the channel below it past the limit
path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "tvsr_tile"),
               key=lambda inst: inst.getName())
if len(tiles) < 2:
    sys.exit(f"plant: no second tile in {path}")
tile = tiles[1]
status = tile.getPlacementStatus()
x, y = tile.getLocation()
tile.setPlacementStatus("PLACED")
tile.setLocation(x, y + 6 * block.getDbUnitsPerMicron())
tile.setPlacementStatus(status)
odb.write_db(database, path)
print(f"plant: {tile.getName()} of {path} moved 6 um north")
