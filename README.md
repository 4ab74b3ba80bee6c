# Massif-TLRX

Massif-TLRX is the receive path of a PCIe 6.0 x4 controller in flit mode, for
ASAP7 at a 1.0 GHz core clock. Four PIPE lanes at 64 bits per cycle on their
own recovered clocks are aligned, descrambled and deskewed into 256-bit beats.
256-byte flits are checked with CRC-64 and corrected with the three-way
interleaved FEC, TLPs are unpacked speculatively into shared header and
payload pools in 20 SRAMs, and verified TLPs leave on a 256-bit AXI4-Stream
port in PCIe order. Ack/Nak and returned credits go to the transmit block,
which sits in the notch of the block's L-shaped outline.

![placed layout](doc/layout.png)

The picture shows the placed design: cells in grey, lane receiver fences in
blue, the transmit block's notch hatched, signal pins in red.

**Status: not signed off.** The RTL, bench and protocol models pass their
checks, and the flow reaches global placement on the L outline. Placed timing
misses the period by 423 ps, the block is three times its planned size, and
clock trees, routing, GDS and the whole sign-off run are not done yet, so
every layout and timing target below is open.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| latency, one header-only TLP, last lane word read to header on AXI | 13 cycles | 7 cycles | bench `+test=latency`, `make function` at c73392c |
| sustained rate | 8.0 cycles per flit | 8.000 | bench `+test=workload`, same run |
| bench runs | all pass | 12 of 12 | same run |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | same run |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | same run |
| cells | about 50,000 planned | 158,113 (138,916 without buffers and ties) | `make synth` at c73392c, [record](runs/synthesis.rst) |
| SLVT share | 35% of cells at most | 27.6% | same run |
| utilization of the L | 52% | 47.4% placed (46.5% timing-driven) | CI placement at c73392c, [runs](runs/runs.rst) |
| setup at SS, placed, func | WNS no worse than -50 ps | -423 ps, TNS -289 ns (missed) | timing-driven `make place`, [record](runs/first_placement.rst) |
| core_clk insertion and skew | 350 ps, 80 ps | not built | |
| rx_clk insertion and skew | 350 ps, 80 ps | not built | |
| Gray buses, delay and bit skew | 600 ps, 150 ps | not built | |
| static IR drop at SS | 3% per rail | not run | |
| signal layers | M1 to M7 | M2 to M7 set in the flow | `flow/settings.mk` |
| DRC, LVS, sign-off | SIGNOFF PASS | not run | |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which
judges every check that the project does not write itself), OpenROAD, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3.11 and, for
`make model` only, Debian's `rumur`. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`.

## Use

The test command is `bash .ci/run`, which runs `make ci`:

| target | what it does |
|---|---|
| `make model-test` | unit tests of the Python reference model |
| `make lint` | Verilator lint of the whole RTL |
| `make xprop` | four-state simulation in Icarus: no control output unknown after reset |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, scan swap, L floorplan, macros, pins, grid, global placement, chain stitching |
| `make flow-check` | holds the placed design to the floorplan and scan targets |
| `make flow-check-fault` | shows `flow-check` failing on a database with one pin moved |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models (outside CI, about 5 minutes) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make picture` | the layout picture above |
| `make signoff` | the whole sign-off run (needs the routed database, not built yet) |

CI places without timing-driven mode, which takes over an hour at this size.
`make place` runs it timing-driven.

## Checks of the project's own

`signoff` covers the bench, coverage, mutants, gate simulation, equivalence,
crossings, timing, layout and decks. The project's own scripts cover the rest:
the four-state reset check (`tests/xprop`), the floorplan and scan check
(`flow/check.py`), the SDC checks of the flow (`flow/check_sdc.tcl`), the
reference model's unit tests, and the protocol models. The scan shift
simulation through every chain and the Gray-bus skew report are not written
yet. Flat timing across a hierarchy does not apply, since the block is flat.

## Documents

- [Specification](doc/spec.rst), with the protocol models
- [Interface](doc/interface.rst): ports and registers
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/runs.rst)
