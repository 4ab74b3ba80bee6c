import os
import re

import odb

from plan import CHAIN_CLOCKS

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
first_stage = re.compile(os.environ["SYNC_FIRST_STAGE"])
band = float(os.environ["SCAN_BAND"]) * block.getDbUnitsPerMicron()


def is_scan_flop(inst):
    return re.match(r"SDF[HL]x", inst.getMaster().getName()) is not None


def signal_terms(inst, io_type):
    return [term for term in inst.getITerms() if term.getSigType() == "SIGNAL" and term.getIoType() == io_type]


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_root(inst):
    """The clock port behind a flop, through buffers, inverters and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(50):
        if net is None:
            return None
        ports = [term.getName() for term in net.getBTerms()]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None:
            return None
        gate = source.getInst()
        if gate.getMaster().getName().startswith("ICG"):
            net = gate.findITerm("CLK").getNet()
            continue
        inputs = signal_terms(gate, "INPUT")
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def successor(inst):
    """The flop whose D follows this flop's QN through buffers and inverters alone."""
    nets, found = [inst.findITerm("QN").getNet()], []
    for _ in range(8):
        following = []
        for net in nets:
            for term in net.getITerms():
                cell = term.getInst()
                if not term.isInputSignal() or cell == inst:
                    continue
                if is_scan_flop(cell):
                    found += [cell] if term.getMTerm().getName() == "D" else []
                elif len(signal_terms(cell, "INPUT")) == 1:
                    following += [output.getNet() for output in signal_terms(cell, "OUTPUT") if output.getNet()]
        nets = following
    return found[0] if len(found) == 1 else None


def location_order(flops):
    """A serpentine through horizontal bands, so that each link of a chain stays short."""
    def key(inst):
        x, y = inst.getLocation()
        row = int(y // band)
        return (row, x if row % 2 == 0 else -x)
    return sorted(flops, key=key)


# flops by clock domain
domains = {}
for inst in block.getInsts():
    if is_scan_flop(inst):
        root = clock_root(inst)
        if root not in CHAIN_CLOCKS:
            raise SystemExit(f"{inst.getName()} is clocked from {root}, which has no chain")
        domains.setdefault(root, []).append(inst)

# A synchronizer's first stage must shift straight into its second, which also keeps
# every chain from ending on a first stage.
second_of = {}
for flops in domains.values():
    for inst in flops:
        if first_stage.search(inst.getName()):
            follower = successor(inst)
            if follower is None:
                raise SystemExit(f"{inst.getName()} has no single second stage to shift into")
            second_of[inst.getName()] = follower
seconds = {inst.getName() for inst in second_of.values()}

chains = []
for clock, flops in domains.items():
    ordered = []
    for inst in location_order([inst for inst in flops if inst.getName() not in seconds]):
        ordered.append(inst)
        if inst.getName() in second_of:
            ordered.append(second_of[inst.getName()])
    numbers = [number for number, name in enumerate(CHAIN_CLOCKS) if name == clock]
    start = 0
    for index, number in enumerate(numbers):
        end = round(len(ordered) * (index + 1) / len(numbers))
        if end < len(ordered) and ordered[end - 1].getName() in second_of:
            end += 1
        chains.append((number, ordered[start:end]))
        start = end
missing = set(range(len(CHAIN_CLOCKS))) - {number for number, _ in chains}
if missing:
    raise SystemExit(f"chains with no flops: {sorted(missing)}")


def port_net(name):
    term = block.findBTerm(name)
    net = term.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{name}_net")
        term.connect(net)
    return term, net


for number, flops in sorted(chains):
    _, net = port_net(f"scan_in[{number}]")
    for inst in flops:
        inst.findITerm("SI").connect(net)
        net = inst.findITerm("QN").getNet()
        if net is None:
            net = odb.dbNet_create(block, f"{inst.getName()}_scan")
            inst.findITerm("QN").connect(net)

    # the RTL ties scan_out low; its tie and buffers go once the port moves to the chain
    term, old = port_net(f"scan_out[{number}]")
    term.connect(net)
    stale = [old]
    while stale:
        candidate = stale.pop()
        if candidate.getBTerms() or any(term.isInputSignal() for term in candidate.getITerms()):
            continue
        source = driver(candidate)
        odb.dbNet_destroy(candidate)
        if source is not None:
            gate = source.getInst()
            stale += [term.getNet() for term in signal_terms(gate, "INPUT") if term.getNet()]
            odb.dbInst_destroy(gate)
    print(f"scan_in[{number}] to scan_out[{number}]: {len(flops)} flops on {CHAIN_CLOCKS[number]}")

odb.write_db(db, os.environ["OUTPUT"])
