"""Writes a Liberty wire load model fitted to the routed nets that hold buffers drive.

usage: wireload.py SPEF LIBERTY [MIN_NETS]

A repair round reads the routed database's extraction, so each net that the round makes
or changes has no parasitics until it is routed again, and the timer then counts no wire
on it (EST-0027): on the routed build of runs/routed_repair.rst a hold buffer that the
round judged so drove nine loads over 14.4 fF and cost 240 ps where the round had seen
far less, and setup at SS fell to -104.2 ps. With this model as the design's wire load,
the timer gives each such net the mean extracted wire capacitance of the routed nets with
the same fanout that a hold buffer (an instance named hold*) drives. The length unit is
one micron of the platform's signal wire (its setRC.tcl: 0.0323 kohm and 0.173 fF per
micron), so the resistance follows the capacitance.

The SPEF is the one that the round writes (OpenRCX: a name map, *D_NET with the net's
total capacitance, *CONN with *I pins and their direction). A fanout needs at least a
quarter of MIN_NETS nets to get its own length; the slope carries the model beyond the last one.
With fewer than MIN_NETS hold-buffer nets in all (a block routed without hold buffers),
every net that a cell drives is the population instead, and the model says so. Fewer than
MIN_NETS of those, or a line of *CONN that does not parse, stops the script.
"""
import re
import sys

RES_PER_UM = 0.0323  # kohm, the platform's set_wire_rc -signal
CAP_PER_UM = 0.173  # fF
PREFIX = "hold"
MIN_NETS = 20  # the third argument sets it (the test case: tests/cases/wireload)
MAX_FANOUT = 16


def parse(path):
    names = {}
    scale = None
    nets = []  # (driver instance, fanout, total cap in fF)
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = None
                fields = line.split()
                net = {"cap": float(fields[2]), "driver": None, "loads": 0}
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith(("*CAP", "*RES")):
                section = None
            elif line.startswith("*END"):
                if net is not None:
                    nets.append((net["driver"], net["loads"], net["cap"]))
                net = None
            elif section == "map" and re.match(r"\*\d+\s+\S", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "map" and line.startswith("*"):
                section = None  # *PORTS and the other headers end the name map
            elif section == "conn" and line.strip():
                fields = line.split()
                if fields[0] not in ("*I", "*P") or len(fields) < 3 or fields[2] not in ("I", "O", "B"):
                    raise SystemExit(f"wireload: line of *CONN not parsed: {line.strip()}")
                pin = fields[1]
                driving = (fields[0] == "*I" and fields[2] == "O") or (fields[0] == "*P" and fields[2] == "I")
                if driving:
                    inst = pin.rsplit(":", 1)[0] if fields[0] == "*I" else None
                    net["driver"] = names.get(inst, inst) if inst else None
                else:
                    net["loads"] += 1
    if scale is None:
        raise SystemExit("wireload: no *C_UNIT in the SPEF")
    return [(driver, loads, cap * scale) for driver, loads, cap in nets]


def main():
    global MIN_NETS
    spef, liberty = sys.argv[1:3]
    if len(sys.argv) > 3:
        MIN_NETS = int(sys.argv[3])
    nets = parse(spef)
    hold = [(loads, cap) for driver, loads, cap in nets
            if driver and re.sub(r"\\", "", driver).split("/")[-1].startswith(PREFIX) and loads >= 1]
    population = f"nets driven by {PREFIX}* instances"
    if len(hold) < MIN_NETS:
        # a block routed without hold buffers: every net that a cell drives stands in
        print(f"wireload: {len(hold)} hold-buffer nets in {spef}, fewer than {MIN_NETS}; "
              "fitted to every net that a cell drives instead")
        hold = [(loads, cap) for driver, loads, cap in nets if driver and loads >= 1]
        population = "nets driven by cells (too few hold-buffer nets)"
    if len(hold) < MIN_NETS:
        raise SystemExit(f"wireload: {len(hold)} nets driven by cells in {spef}, fewer than {MIN_NETS}")
    by_fanout = {}
    for loads, cap in hold:
        by_fanout.setdefault(min(loads, MAX_FANOUT), []).append(cap)
    per_fanout = max(1, MIN_NETS // 4)
    table = [(fanout, sum(caps) / len(caps), len(caps)) for fanout, caps in sorted(by_fanout.items())
             if len(caps) >= per_fanout]
    if not table:
        raise SystemExit(f"wireload: no fanout with {per_fanout} nets or more")
    # least-squares slope of capacitance over fanout, through every hold-buffer net
    mean_f = sum(loads for loads, _ in hold) / len(hold)
    mean_c = sum(cap for _, cap in hold) / len(hold)
    var = sum((loads - mean_f) ** 2 for loads, _ in hold)
    slope = sum((loads - mean_f) * (cap - mean_c) for loads, cap in hold) / var if var else 0.0
    slope = max(slope, 0.0)
    lines = [
        "/* Generated by flow/wireload.py from the routed extraction of a repair round; do not edit.",
        f"   {len(hold)} {population} of {len(nets)} nets;",
        "   fanout, mean wire capacitance (fF), nets: " +
        "; ".join(f"{f} {c:.2f} {n}" for f, c, n in table) + f"; slope {slope:.3f} fF a load */",
        "library (eco_wireload) {",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        "  capacitive_load_unit (1, ff);",
        '  wire_load ("routed_hold") {',
        f"    resistance : {RES_PER_UM};",
        f"    capacitance : {CAP_PER_UM};",
        "    area : 0;",
        f"    slope : {slope / CAP_PER_UM:.4f};",
    ]
    for fanout, cap, _ in table:
        lines.append(f"    fanout_length ({fanout}, {cap / CAP_PER_UM:.4f});")
    lines += ["  }", '  default_wire_load : "routed_hold";', "}"]
    with open(liberty, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(lines[1].strip())
    print(lines[2].strip())


if __name__ == "__main__":
    main()
