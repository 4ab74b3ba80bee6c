# Routes the signal nets that the repair routing left without a wire, and only those.
# The incremental global route of the repair rounds gave two hold-cell nets whose pins lie
# within a micron no guide, and the detailed router passes over a net without guides
# without a word (runs/routed_repair.rst). Here each such net gets guides over its pins on
# M1 to M3, every routed net loses its guides so that the router keeps its wires, and the
# router runs once. A net still without a wire afterwards stops the stage.
#
# The router can stop with DRT-1231 (a pin without an access point) on a net that nothing
# touched, as the repair routing's first try on the frozen RTL did. eco.mk then gives the
# error lines in OPENS_RETRY, and the next try takes the wires of those pins' nets too.
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
layers = {name: block.getTech().findLayer(name) for name in ("M1", "M2", "M3")}
margin = block.getDbUnitsPerMicron()  # one micron round the pins


def pin_count(net):
    return len(net.getITerms()) + len(net.getBTerms())


retry = os.environ.get("OPENS_RETRY", "")
if retry and os.path.exists(retry):
    for line in open(retry):
        names = re.findall(r"Pin (\S+) does not have access point", line)
        if not names:
            raise SystemExit(f"route opens: no pin in the router's message: {line.strip()}")
        for name in names:
            inst_name, term_name = name.rsplit("/", 1)
            inst = block.findInst(inst_name)
            term = inst.findITerm(term_name) if inst else None
            if term is None or term.getNet() is None:
                raise SystemExit(f"route opens: pin {name} not found")
            wire = term.getNet().getWire()
            if wire is not None:
                odb.dbWire.destroy(wire)
                print(f"route opens: wires of {term.getNet().getName()} taken after DRT-1231")

opens = [net for net in block.getNets()
         if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()
         and pin_count(net) >= 2 and net.getWire() is None]
print(f"route opens: {len(opens)} signal nets without wires: {' '.join(n.getName() for n in opens)}")

if opens:
    for net in block.getNets():
        if net.getWire() is not None:
            net.clearGuides()
    for net in opens:
        net.clearGuides()
        boxes = [term.getBBox() for term in net.getITerms()] + [term.getBBox() for term in net.getBTerms()]
        box = odb.Rect(min(b.xMin() for b in boxes) - margin, min(b.yMin() for b in boxes) - margin,
                       max(b.xMax() for b in boxes) + margin, max(b.yMax() for b in boxes) + margin)
        for layer, via in (("M1", "M2"), ("M2", "M3"), ("M3", "M3")):
            odb.dbGuide.create(net, layers[layer], layers[via], box, False)
    # the thread count of openroad -threads does not reach the router from a Python script
    design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
    design.evalTclString(f"set_routing_layers -signal {os.environ['MIN_LAYER']}-{os.environ['MAX_LAYER']} "
                         f"-clock {os.environ['CLOCK_MIN_LAYER']}-{os.environ['MAX_LAYER']}")
    design.evalTclString(f"detailed_route -output_drc {os.environ['REPORT_DIR']}/{os.environ['ROUTE_STAGE']}_drc.rpt -verbose 1")
    left = [net.getName() for net in opens if net.getWire() is None]
    if left:
        raise SystemExit(f"route opens: still without wires: {' '.join(left)}")
    print(f"route opens: {len(opens)} nets routed")

design.writeDb(os.environ["OUTPUT"])
