import math
import os
import re

import odb

from plan import FACING_PAIRS, LANE_FENCE, dbu, find_macros, microns, outline

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
side, elbow_x, elbow_y, margin = outline(block)
halo = float(os.environ["MACRO_HALO"])
channel = float(os.environ["MACRO_CHANNEL"])
gap = float(os.environ["MACRO_GAP"])

macros = find_macros(block)


def snap(value, step):
    return math.floor(value / step + 1e-9) * step


def place(inst, x, y, orient):
    """Lower-left corner in microns. y steps by 2.16 um, the common multiple of the rows and the M4 tracks."""
    inst.setOrient(orient)
    inst.setLocation(dbu(block, snap(x, 0.432)), dbu(block, snap(y, 2.16)))
    inst.setPlacementStatus("FIRM")


def place_pair(left, right, x, y):
    """Two macros with their pin edges facing each other across a channel; the left one is mirrored."""
    width = microns(block, left.getMaster().getWidth())
    place(left, x, y, "MY")
    place(right, x + width + channel, y, "R0")
    return x + 2 * width + channel


def height(inst):
    return microns(block, inst.getMaster().getHeight())


def width(inst):
    return microns(block, inst.getMaster().getWidth())


# lane fences along the right arm's bottom, in lane order, sized from each lane's cell area
arm_left, arm_right = elbow_x, side - margin
fence_width = (arm_right - arm_left - 3 * gap) / 4
lane_area = [0.0] * 4
for inst in block.getInsts():
    match = re.match(r"u_lane(\d)/", inst.getName())
    if match and not inst.getMaster().isBlock():
        lane_area[int(match[1])] += microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
fence_height = math.ceil(max(lane_area) / float(os.environ["FENCE_DENSITY"]) / fence_width / 2.16) * 2.16
fence_top = margin + fence_height
for lane in range(4):
    x1 = arm_left + lane * (fence_width + gap)
    region = odb.dbRegion_create(block, LANE_FENCE.format(lane=lane))
    region.setRegionType("EXCLUSIVE")
    odb.dbBox_create(region, dbu(block, x1), dbu(block, margin), dbu(block, x1 + fence_width), dbu(block, fence_top))
    for inst in block.getInsts():
        if inst.getName().startswith(f"u_lane{lane}/") and not inst.getMaster().isBlock():
            region.addInst(inst)

# flit buffer in the right arm's top, toward the elbow
flit = macros["flit_buffer"]
flit_y = elbow_y - margin - halo - height(flit[(0,)])
x = elbow_x + gap
for left, right in FACING_PAIRS["flit_buffer"]:
    x = place_pair(flit[left], flit[right], x, flit_y) + gap

# lane buffers as two facing pairs in the arm's middle, each channel over the boundary of two fences
lane = macros["lane_buffer"]
lane_y = (fence_top + flit_y - height(lane[(0,)])) / 2
for left, right in FACING_PAIRS["lane_buffer"]:
    boundary = arm_left + right[0] * (fence_width + gap) - gap / 2
    place_pair(lane[left], lane[right], boundary - channel / 2 - width(lane[left]), lane_y)

# pools in the left arm, a bank to a row of two pairs, payload below and headers level with the elbow
payload = macros["payload_bank"]
header = macros["header_bank"]
pairs = FACING_PAIRS["payload_bank"]
rows = [[(payload, *pair) for pair in pairs[:2]], [(payload, *pair) for pair in pairs[2:]],
        [(header, *pair) for pair in FACING_PAIRS["header_bank"]]]
row_width = 2 * (2 * width(payload[(0, 0)]) + channel) + gap
room = elbow_x - 2 * margin - 2 * halo - row_width
if room < 0.5:
    raise SystemExit(f"the left arm is {elbow_x - 2 * margin:.1f} um wide, too narrow for two pairs of {row_width:.1f} um")
x0 = margin + halo + room / 2
pitch = [height(bank[left]) + 2 * halo + gap for bank, left, _ in (row[0] for row in rows)]
y = max(margin + halo + gap, elbow_y - sum(pitch[:2]) - height(header[(0, 0)]) / 2)
for row, step in zip(rows, pitch):
    x = x0
    for bank, left, right in row:
        x = place_pair(bank[left], bank[right], x, y) + gap
    y += step

# every macro with its halo inside the L and clear of the others
placed = [inst for found in macros.values() for inst in found.values()]


def box_of(inst, grow=0.0):
    box = inst.getBBox()
    return (microns(block, box.xMin()) - grow, microns(block, box.yMin()) - grow,
            microns(block, box.xMax()) + grow, microns(block, box.yMax()) + grow)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


notch = (elbow_x - margin, elbow_y - margin, side, side)
for inst in placed:
    kept = box_of(inst, halo)
    if min(kept[:2]) < margin or max(kept[2:]) > side - margin or overlap(kept, notch):
        raise SystemExit(f"{inst.getName()} and its halo leave the core of the L")
    for other in placed:
        if other is not inst and overlap(kept, box_of(other)):
            raise SystemExit(f"{inst.getName()} is within its halo of {other.getName()}")
print(f"macros: fences {fence_width:.1f} x {fence_height:.1f} um, lane buffers at y {lane_y:.1f}, flit buffer at y {flit_y:.1f}")
odb.write_db(db, os.environ["OUTPUT"])
