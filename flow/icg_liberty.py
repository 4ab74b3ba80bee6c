"""Run-time copy of a sequential Liberty file whose clock gates pass the clock when their
scan enable is held.

Usage: icg_liberty.py IN.lib OUT.lib

In the kit's sequential views each ICG cell's CLK to GCLK timing arc carries the condition
when : "(ENA) + (!ENA * SE)". In the shift mode (scan_en and test_mode held at 1 by case
analysis) OpenSTA then passes no clock edge through the gates, so the registers behind them
get no clock in the flow's timing: their hold checks are missed, and the mean clock arrival
that the port budgets count from (at_mean_arrival) is taken over the ungated registers only.
On the mended RTL's final database at FF in shift mode the kit's views gave a hold TNS of
-0.03 ns and a reference register at u_pool_manager/u_header_queue/entry_valid[1]; this copy
gave -0.62 ns and u_unpacker/u_checkpoint/entry_carry[490], as the sign-off's timing does.

The copy drops that one condition line (the line is left empty, so line numbers hold) in each
timing() group of each ICG cell's GCLK pin (its CLK to GCLK arc), and nothing else: the
minimum pulse width checks and the power groups under the same condition stay. It stops when a file has no ICG cell, or
when an ICG cell has other than one such line on GCLK.
"""
import re
import sys

CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)\s*\{')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')


def main(source, target):
    with open(source) as handle:
        lines = handle.read().split("\n")
    depth = 0
    cell = None
    cell_depth = None
    timing_depth = None
    pin = None
    pin_depth = None
    dropped = {}
    out = []
    for number, line in enumerate(lines, 1):
        match = CELL.match(line)
        if match:
            cell = match.group(1)
            cell_depth = depth
            if cell.startswith("ICG"):
                dropped[cell] = 0
        match = PIN.match(line)
        if match and cell is not None:
            pin = match.group(1)
            pin_depth = depth
        if cell is not None and cell.startswith("ICG") and pin == "GCLK" and TIMING.match(line):
            timing_depth = depth
        if timing_depth is not None and CONDITION.match(line):
            dropped[cell] += 1
            out.append("")
        else:
            out.append(line)
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if pin_depth is not None and depth <= pin_depth:
            pin = None
            pin_depth = None
        if cell_depth is not None and depth <= cell_depth:
            cell = None
            cell_depth = None
    if depth != 0:
        sys.exit(f"icg_liberty: {source}: braces do not balance ({depth})")
    if not dropped:
        sys.exit(f"icg_liberty: {source}: no ICG cell")
    missing = [f"{name}:{count}" for name, count in dropped.items() if count != 1]
    if missing:
        sys.exit(f"icg_liberty: {source}: ICG cells without exactly one held-enable condition "
                 f"on the GCLK arc: {' '.join(missing)}")
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    print(f"icg_liberty: {source}: condition dropped from {len(dropped)} ICG cells")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
