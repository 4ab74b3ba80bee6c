import os

import odb

from plan import PIN_EDGES, dbu, ordered_pins, outline

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
tech = db.getTech()
side, elbow_x, elbow_y, margin = outline(block)
horizontal = tech.findLayer(os.environ["PIN_LAYER_H"])
vertical = tech.findLayer(os.environ["PIN_LAYER_V"])
depth = 0.24

# each edge: its layer, the fixed coordinate, the span along it, and which way is inward
edges = {
    "bottom": (vertical, 0.0, (elbow_x + margin, side - margin), +1),
    "notch_bottom": (vertical, elbow_y, (elbow_x + margin, side - margin), -1),
    "top": (vertical, side, (margin, elbow_x - margin), -1),
    "left": (horizontal, 0.0, (margin, side - margin), +1),
    "notch_left": (horizontal, elbow_x, (elbow_y + margin, side - margin), -1),
}


def tracks(layer, low, high):
    """Track centres of a pin layer between two coordinates, in microns."""
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "HORIZONTAL":
        centres = grid.getGridY()
    else:
        centres = grid.getGridX()
    scale = block.getDbUnitsPerMicron()
    return [centre / scale for centre in centres if low <= centre / scale <= high]


placed = set()
for edge, (layer, fixed, (low, high), inward) in edges.items():
    names = ordered_pins(block, edge)
    slots = tracks(layer, low, high)
    if len(names) > len(slots) // 2:
        raise SystemExit(f"{edge}: {len(names)} pins for {len(slots)} tracks")
    # spread evenly, every pin on a track and at least one free track between pins
    step = len(slots) / len(names)
    half_width = layer.getWidth() / block.getDbUnitsPerMicron() / 2
    for index, name in enumerate(names):
        centre = slots[int((index + 0.5) * step)]
        inner = fixed + inward * depth
        along = (centre - half_width, centre + half_width)
        across = (min(fixed, inner), max(fixed, inner))
        x1, x2 = across if layer == horizontal else along
        y1, y2 = along if layer == horizontal else across
        term = block.findBTerm(name)
        pin = odb.dbBPin_create(term)
        odb.dbBox_create(pin, layer, dbu(block, x1), dbu(block, y1), dbu(block, x2), dbu(block, y2))
        pin.setPlacementStatus("FIRM")
        placed.add(name)

missing = sorted(term.getName() for term in block.getBTerms()
                 if term.getName() not in placed and term.getSigType() not in ("POWER", "GROUND"))
if missing:
    raise SystemExit(f"ports without a planned edge: {', '.join(missing)}")
print(f"pins: {len(placed)} placed on {len(PIN_EDGES)} edges")
odb.write_db(db, os.environ["OUTPUT"])
