import os

import odb

from plan import LANE_FENCE

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()

# Global placement ran with each fence as a blockage, so the lane cells lie around their
# fence. Setting each on the nearest point inside piled them along the fence's edge, and
# global routing then overflowed there. Instead each lane's cells are spread over their
# fence by rank: sorted from the bottom, they are cut into strips of equal count, one strip
# to each 5.4 um band of the fence, and within its strip the k-th of n cells from the left
# goes k/n of the way across (and likewise upward within the band). This keeps their order
# and gives the fence an even density. The blockage is lifted, and the fence gets the group
# through which the legalizer keeps its cells there.
def spread(values, low, high):
    """Rank of each (value, index) mapped evenly onto [low, high)."""
    order = sorted(range(len(values)), key=lambda i: (values[i], i))
    spans = [0] * len(values)
    for rank, index in enumerate(order):
        spans[index] = low + (high - low) * (rank + 0.5) / len(values)
    return spans


for lane in range(4):
    region = block.findRegion(LANE_FENCE.format(lane=lane))
    box = region.getBoundaries()[0]
    for blockage in block.getBlockages():
        area = blockage.getBBox()
        if (area.xMin(), area.yMin(), area.xMax(), area.yMax()) == (box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            odb.dbBlockage_destroy(blockage)
    group = odb.dbGroup_create(region, LANE_FENCE.format(lane=lane))
    insts = [inst for inst in region.getRegionInsts() if not inst.isFixed()]
    for inst in region.getRegionInsts():
        group.addInst(inst)
    if not insts:
        print(f"{region.getName()}: {len(group.getInsts())} cells, none movable")
        continue
    band = int(5.4 * block.getDbUnitsPerMicron())
    strips = max(1, (box.yMax() - box.yMin()) // band)
    height_of_strip = (box.yMax() - box.yMin()) / strips
    by_y = sorted(insts, key=lambda inst: (inst.getBBox().yMin() + inst.getBBox().yMax(), inst.getName()))
    for strip in range(strips):
        members = by_y[strip * len(by_y) // strips:(strip + 1) * len(by_y) // strips]
        if not members:
            continue
        low = box.yMin() + strip * height_of_strip
        xs = spread([inst.getBBox().xMin() + inst.getBBox().xMax() for inst in members], box.xMin(), box.xMax())
        ys = spread([inst.getBBox().yMin() + inst.getBBox().yMax() for inst in members], low, low + height_of_strip)
        for inst, x, y in zip(members, xs, ys):
            width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
            inside_x = min(max(int(x - width / 2), box.xMin()), box.xMax() - width)
            inside_y = min(max(int(y - height / 2), box.yMin()), box.yMax() - height)
            inst.setLocation(inside_x, inside_y)
    print(f"{region.getName()}: {len(group.getInsts())} cells, {len(insts)} spread by rank")

odb.write_db(db, os.environ["OUTPUT"])
