import os
import re

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
scan_enable = block.findBTerm("scan_en").getNet()

# ASAP7 DFFHQN and SDFH share D, CLK and QN, so only SE and SI are new.
# swapMaster refuses masters with more pins, so each flop is rebuilt under its own name.
flop = re.compile(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)")
swapped = 0
for inst in list(block.getInsts()):
    match = flop.fullmatch(inst.getMaster().getName())
    if not match:
        continue
    edge, drive, vt = match.groups()
    twin = db.findMaster(f"SDF{edge}x{drive}_ASAP7_75t_{vt}")
    if twin is None:
        raise SystemExit(f"no scan twin for {inst.getMaster().getName()}")
    name = inst.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet()}
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped += 1

plain = sorted({inst.getMaster().getName() for inst in block.getInsts()
                if inst.getMaster().getName().startswith("DFF") and not inst.getMaster().getName().startswith("DFFASRHQN")})
if plain:
    raise SystemExit(f"flops left without a scan twin: {', '.join(plain)}")
print(f"scan_swap: {swapped} flops now scan flops")
odb.write_db(db, os.environ["OUTPUT"])
