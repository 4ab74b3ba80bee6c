# Massif-TLRX

Massif-TLRX is the receive path of a PCIe 6.0 x4 controller in flit mode, for
ASAP7 at a 1.0 GHz core clock. Four PIPE lanes at 64 bits per cycle on their
own recovered clocks are aligned, descrambled and deskewed into 256-bit beats.
256-byte flits are checked with CRC-64 and corrected with the three-way
interleaved FEC, TLPs are unpacked speculatively into shared header and
payload pools in 20 SRAMs, and verified TLPs leave on a 256-bit AXI4-Stream
port in PCIe order. Ack/Nak and returned credits go to the transmit block,
which sits in the notch of the block's L-shaped outline.

![routed layout](doc/routed.png)

The picture shows the signal wiring of the latest build's final database
(`make picture ROUTING=1 PICTURE_DB=build/massif_tlrx/6_final.odb PICTURE_PNG=doc/routed.png`
after the closing round of [this record](runs/closing_round.rst)), one colour for
each of M2 to M7, with the lane receiver fences in blue and the transmit
block's notch hatched. [doc/layout.png](doc/layout.png) shows the placed cells.

**Status: not signed off.** The RTL is frozen at commit 3358bbf, with three
mends since, each listed with its reason in the specification (section RTL
freeze): egress returns a TLP's credits once it has read the TLP's last
block, an idle flit that begins inside an open TLP is rolled back, and the
lane receivers carry the SKP_END mark on the next data word instead of
writing it into the lane buffer. On the mended RTL the bench passes 20 of 20
items, coverage reaches 100% of lines and 99.7% of branches, 29 of 30 and 20
of 20 mutants are caught (`make function` at 40b5597), and the long run with
the lanes 600 ppm fast passes (`make bench-long`,
[record](runs/bench_mends.rst)).

The mended RTL's build from synthesis (`make final`, run twice on new
machines with the same figures, [record](runs/mended_build.rst)) was
repaired a second time from its routed database (repair rounds at c131b0a, repair
routing from a255b63, [record](runs/shift_view.rst)), then closed from the
repaired and routed result ([record](runs/closing_round.rst)):

- a closing round with its own extraction loaded (189ca2f): a port buffer
  for `scan_in[12]`, the repair rounds' hold cells on paths that missed
  setup stepped down to shorter cells where hold allowed (353 cells), slew
  with a margin, setup without buffer removal, hold in each mode; then
  routing of every signal net again (0017baf), clean;
- threshold rounds that keep every wire (d770d14, ad6e0b3) were tried
  after it and stand outside the build: their
  database took the output budget at SS to -10.8 ps (82 outputs), but its
  GDS failed DRC and LVS (25 shapes of the database on M2 missing from it,
  44,110 V1 enclosure markers and others that stock blocks do not have),
  for a cause not found.

Sign-off of the closing round's final database, the build's final
(partial runs at 16bbccc, `routing` and `record` not run): everything in the
layout run passes (bench 20 of 20, gatesim, equiv, LVS, power 211.9 mW, IR
drop 2.15%), and rtl, DRC, parasitics, corners, sdc, constrained,
exceptions and electrical pass (no slew, capacitance or port buffer miss).
slack misses only on the output budget at SS (-114.2 ps at 107 of 689
outputs) and by 7.2 ps of hold at FF at one endpoint (`m_axis_tready` to
`u_pool_manager/u_egress/skid_count[0]`); register setup is met at every
corner. clocks misses clock pin slew at TT (68.9 ps at 2 pins, limit 60).
The misses are in `signoff/pending` with their figures. No whole sign-off
run was made: its routing check alone takes about 3.5 hours, longer than
was left of the working session.

The project's own reports on the closing round's final database (the
threshold rounds' gave the same clock figures): `core_clk` reaches 366.8 ps with 98.4 ps of skew at SS (caps 350
and 80) and `rx0_clk` 158.9 ps (cap 150), both missed and listed in
`signoff/pending`; the lane clocks' skew stays within 55.0 ps (cap 80), and
the Gray buses pass (278.1 ps, 86.4 ps skew with the clock arrivals at SS).

The SRAM macros have a typical timing view only, which the flow uses at every
corner. Every setup, hold and slew figure at SS and FF in this file is
therefore an estimate, and so is every verdict of the slack and electrical
checks drawn from them. The figures below are marked as such.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| latency, one header-only TLP, last lane word read to header on AXI | 13 cycles | 8 cycles | bench `+test=latency`, `make function` at 40b5597 (mended RTL) |
| sustained rate | 8.0 cycles per flit | 8.000 | bench `+test=workload`, same run |
| bench runs | all pass | 20 of 20 items | same run; repeated at 1ffb7e5 by `signoff run --only lock,design,bench,coverage,mutants` with the same figures |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | same run; the survivor is survivor 6 of [this record](runs/mutants.rst) |
| coverage | 90% lines and branches | 100% lines, 99.7% branches | same run |
| lanes 600 ppm fast, one SKP word every 256 flits | no Nak, rate kept | no Nak over 599 us, 7.995 cycles per flit | `make bench-long` on the mended RTL, [record](runs/bench_mends.rst) |
| cells | about 50,000 planned, 1.5 times that at most without buffers and ties | 146,301 with buffers, 129,490 without buffers and ties (missed; the sign-off's size check reads the limits' 100,000 as the plan and allows 150,000) | synthesis of the mended RTL, `make final THREADS=12`, its synthesis statistics |
| SLVT share | 35% of cells at most | 30.1% placed | same build, `make flow-check` on its placed database |
| utilization of the L | 52% | 46.9% placed | same run |
| setup at SS, placed, func | WNS no worse than -50 ps | -70.4 ps, TNS -29.8 ns (missed, estimates; the frozen RTL read -46.8 ps with the same flow) | same build, placement log, [record](runs/mended_build.rst) |
| setup and hold at SS and FF after the tree, func | 0, 0 | setup -93.9 ps, TNS -47.9 ns at SS; hold +4.8 ps SS, +4.2 ps FF, 6,205 hold buffers (estimates, placement parasitics) | same build, tree stage, [record](runs/mended_build.rst) |
| setup and hold at SS, global route, func | 0, 0 | -34.1 ps, TNS -0.28 ns on the global route's parasitics, +6.1 ps hold on placement parasitics (estimates), no overflow, 2,103,135 um | same build, global routing stage, [record](runs/mended_build.rst) |
| clock insertion and skew after the tree, SS | 350 ps and 80 ps core_clk, 150 ps and 80 ps lanes | core_clk 264.9 to 314.7 ps, skew 49.8 ps; lanes at most 142.5 ps, skew 22.4 to 36.3 ps (placement parasitics) | `make clock-report` on the same build's tree database, [record](runs/report_checks.rst) |
| Gray buses after the tree | 600 ps, 150 ps | 297.8 ps, 94.9 ps at SS, skew with the clock arrivals (placement parasitics) | `make gray-report` on the same database, [record](runs/report_checks.rst) |
| clock insertion and skew at SS, routed mended RTL before repair | 350 ps and 80 ps core_clk, 150 ps and 80 ps lanes | core_clk 269.5 to 443.6 ps, skew 174.1 ps (missed); rx0_clk 158.5 ps (missed), other lanes at most 144.8 ps; lane skew 34.5 to 55.3 ps; SLVT 30.0% | `make clock-report` on the routed database with the repair stage's extraction, second build, [record](runs/mended_build.rst) |
| Gray buses, routed mended RTL before repair | 600 ps, 150 ps | 277.4 ps, 82.6 ps at SS, skew with the clock arrivals | `make gray-report`, same database and extraction |
| clock insertion and skew, final database | 350 ps and 80 ps core_clk, 150 ps and 80 ps lanes | SS: core_clk 268.3 to 366.8 ps, skew 98.4 ps (missed); rx0_clk 158.9 ps (missed), other lanes at most 143.5 ps; lane skew 27.7 to 55.0 ps over all corners; SLVT 28.6% | `make clock-report` on the closing round's final database with the sign-off's SPEF, [record](runs/closing_round.rst) |
| Gray buses, final database | 600 ps, 150 ps | SS 278.1 ps, 86.4 ps skew with the clock arrivals | `make gray-report`, same databases and SPEF |
| setup, routed, func | WNS 0 | registers met at every corner; output budget at SS -114.2 ps (107 of 689 outputs, 0.948 ns in all), met at TT and FF; estimates (second repair: registers -209.3 ps, outputs -247.9 ps; threshold rounds, outside the build: outputs -10.8 ps, 82) | partial sign-off runs on the closing round's final database at 16bbccc, [record](runs/closing_round.rst) |
| setup, routed, shift | WNS 0 | met at every corner (SS +36.6 ps on the closing round's database) | same runs |
| hold, routed | 0 | met at SS and TT; FF -7.2 ps at 1 endpoint in both modes (`m_axis_tready` to `skid_count[0]`); estimates (second repair: FF -14.3 ps, 45) | same runs |
| slew, capacitance, port buffers | none over | none over on the closing round's database | same runs |
| static IR drop at SS | 3% per rail | 2.15% at 211.9 mW | same runs |
| DRC, LVS | no class beyond a stock block's; pass | DRC passes (3 of 3), router 0 violations, LVS passes (the threshold rounds' database, outside the build, failed both) | same runs |
| RTL and equivalence of the final netlist | pass | rtl and equiv pass (192 of 78,894 compare points on 20,000 random cycles) | same runs |
| scan shift through every chain | all pass | 16 of 16 (4,286 shift cycles, longest chain 2,111 flops) | `make scan-sim` on the closing round's final database |
| signal layers | M1 to M7 | M2 to M7 | `flow/settings.mk` |
| sign-off | SIGNOFF PASS | no whole run of the mended RTL; the partial runs of the closing round's final database fail slack and leave clocks open on pending rows (rows above), and `routing` and `record` did not run | partial sign-off runs at 16bbccc, [record](runs/closing_round.rst); the last whole run, of the frozen RTL, gave SIGNOFF FAIL ([record](runs/freeze_signoff.rst)) |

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
| `make flow-check-fault` | shows `flow-check` failing on a database with one pin and one lane register moved |
| `make feeds-check` | holds `signoff/massif_tlrx.feeds.toml` to the feed points of the grid as built |
| `make wireload-check` | fits the repair rounds' wire load model on a hand-written SPEF, and sees the script stop on a broken one |
| `make icg-liberty-check` | drops the held-enable condition from a hand-written clock gate's CLK to GCLK arc only, and sees the script stop on a gate without it |
| `make check-sdc-fault` | shows the SDC check failing on a constraint that matches nothing |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models (outside CI, about 5 minutes) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench-long` | the `ppm_long` case (lanes 600 ppm fast for about 0.6 ms, outside CI, about 2 minutes) on a Verilator build of the bench |
| `make picture` | the layout picture above |
| `make feeds` | writes the chip's feed points on the M9 straps for the sign-off's IR analysis |
| `make cts` | clock trees: core_clk trunk and regions, lane trees in their fences, SRAM clock buffers, setup repair at SS, hold repair at SS and FF in both modes |
| `make grt`, `make route` | output port buffers and global routing with its repair, then fillers and detailed routing |
| `make eco` | repair on the routed database in each mode at SS and FF, on copies of the kit's sequential views in which a clock gate passes the clock under a held scan enable (clock nets with too much slew at register pins or buffer inputs, or with late port registers, split; electrical limits; setup by threshold swaps, then sizing and buffering in mode func; hold, then a hold buffer ahead of each pin that hold repair left), with a wire load model fitted to the routed hold-buffer nets for the nets it creates; grid via clean-up, guides for any signal net left without them, and routing of every signal net again; then a closing round on that routed result with its own extraction (a buffer for an input port that meets logic directly, hold cells on paths that miss setup made shorter where hold allows, slew with a 10% margin, setup without removing buffers, hold in each mode) and routing of every signal net again |
| `make final` | final database, DEF and GDS of the repaired database |
| `make views` | hand-off views of the final database in `views/` of the build folder: abstract LEF, SPEF and a Liberty timing model at SS, TT and FF, with the netlist, GDS and the func and shift SDC |
| `make clock-report` | insertion and skew of every clock at SS, TT and FF, and the SLVT share |
| `make gray-report` | delay and bit skew of the eight Gray buses at SS, TT and FF |
| `make scan-sim` | shifts a pattern through all 16 scan chains of the final netlist |
| `make signoff` | rebuilds the GDS, then runs the whole `signoff run`, the scripts above with their fault cases, and `make views` |

CI places without timing-driven mode, which takes about an hour at this size.
`make place` runs it timing-driven.

Detailed routing needs the machine to itself: on 14 threads its first
iterations hold about 48 GB, so give the machine about 24 GB of swap first
(the routing of the frozen RTL ran with 48 GB of swap and
`vm.min_free_kbytes` at 1 GB, [record](runs/freeze_signoff.rst)).

ASAP7's technology LEF has no antenna rules, so the routing stage runs
`check_antennas` and there is nothing for an antenna repair to mend.

## Checks of the project's own

`signoff` covers the bench, coverage, mutants, gate simulation, equivalence,
crossings, timing, layout and decks. The project's own scripts cover the rest.
The last column names the bad input on which each was seen to fail. Apart
from the four-state check and the feed-point check, each fault case is a make
target (`flow-check-fault`, `check-sdc-fault`, `scan-sim-fault`,
`clock-report-fault`, `gray-report-fault`, `wireload-check`, `icg-liberty-check`). The feed-point check was run by
hand with `FLOW_BUILD` set to the database of the first routed pass.

| script | checks | fault case |
|---|---|---|
| `tests/xprop` | no control output unknown after reset, four-state in Icarus | reset of `apb_pready` removed, by hand as `tests/xprop/xprop.mk` describes |
| `flow/check.py` | placed design against the floorplan and scan targets | one pin moved to another edge, one lane register moved out of its fence |
| `flow/feeds.py` (`make feeds-check`) | committed feed points equal those of the grid as built | the grid of the first routed pass |
| `flow/check_sdc.tcl` | no unconstrained endpoint or constraint that matches nothing | a bound on a pin that the netlist lacks |
| `tests/scan` | scan shift through every chain of the final netlist | two chains trading flops across lane clocks |
| `flow/clock_report.*` | clock insertion and skew at each corner, SLVT share | a `core_clk` and an `rx2_clk` register, each behind a long buffer chain |
| `flow/gray_report.tcl` | Gray bus delay and bit skew at each corner, the skew with the clock arrivals at the source registers and first stages | one first stage moved 150 um along each axis; one source register behind a long buffer chain |
| `flow/wireload.py` (`make wireload-check`) | the wire load model it writes for the repair rounds, on a hand-written SPEF | a `*CONN` line without a direction |
| `flow/icg_liberty.py` (`make icg-liberty-check`) | the repair rounds' copy of a sequential view, on a hand-written clock gate | a gate whose GCLK arc has no held-enable condition |

Flat timing across a hierarchy does not apply, since the block is flat.

## Open items

- The block is 2.8 times the requirements' plan of about 50,000 cells
  (146,301 synthesized cells in the mended RTL's build, 129,490 without
  buffers and ties). The sign-off limits set `cells = 100,000` and the size
  check allows 1.5 times that, so it passes, and the limits thus misstate the
  plan. A pending row cannot carry this, since the sign-off removes rows
  under which nothing fails (`signoff run --only size` said so on such a
  row).
- The mended RTL's build reads -70.4 ps after placement and -93.9 ps after
  the tree (estimates), against -46.8 ps and -12.2 ps for the frozen RTL on
  the same flow, although the mends add little logic and none of the worst
  paths runs through it. The worst endpoints after the tree are clock-gate
  clone enables in the pool manager's queues, whose clock arrives 60 to 90 ps
  ahead of their launching registers. The cause of the difference was not
  found ([record](runs/mended_build.rst)).
- The repair stage and the closing round each route every signal net again
  (`ECO_ROUTE_ALL := 1`, `CLOSE_ROUTE_ALL := 1`, about 2 h each on 14
  threads). Routing only the changed nets and their neighbours
  (`ECO_ROUTE_ALL := 0`) was clean in 15 minutes on a 14,349-cell probe block
  ([record](runs/eco_route_probe.rst)) but reached 5,474,536 violations in
  half an iteration on this block, for a cause not found
  ([record](runs/routed_repair.rst)); after the closing round, with 51,881
  of 159,755 routed nets to route again, the router held 35 GB and 29 GB of
  swap before its first iteration and was stopped
  ([record](runs/closing_round.rst)). So the closing round's estimates, made
  on the wires before, do not hold exactly for the wires after.
- The shift repair round judges setup in mode shift only. On the first
  repair it put two hold cells on `m_axis_tready` ahead of the egress
  clock-gate enables (func setup -261.8 ps at sign-off). The cause was the
  kit's clock-gate views: under a held scan enable the flow's timing passed
  no clock through the gates, so mode shift left the gated registers
  unclocked and took the port budgets from an early register. The repair
  rounds now read copies in which the gates pass the clock
  (`flow/icg_liberty.py`), and no `m_axis_tready` path misses any more. The
  stages before them (placement, tree, global routing, and the tree's
  shift hold repair) still read the kit's views, so their shift figures
  leave the gated registers out. The shift rounds still judge setup in
  mode shift only: on the second repair the shift round put `hold36197` on
  a path that misses func setup at SS ([record](runs/shift_view.rst)).
- The repair rounds' hold repair keeps setup above a 10 ps margin on its own
  estimate, in which a new net gets the wire load of the short routed
  hold-cell nets. On the second repair its HB4 cells on the egress output
  paths and in the flit checker came out up to about 200 ps slower once
  routed (`hold30989` drives 15.2 fF with 0.36 ns of slew); 557 of them sat
  on the worst paths of the 495 endpoints that missed setup at SS, and the
  worst hold slack through each was at least 96.6 ps in mode func and
  39.8 ps in mode shift. The closing round now takes such cells down to
  shorter ones on the routed wires (353 cells on the second repair), which
  took its estimate from -228.0 ps to -15.3 ps before setup repair
  ([record](runs/closing_round.rst)). Its own hold repair (518 and 62 hold
  buffers) runs on the same kind of estimate for the nets it creates.
- Hold after routing: the closing round estimated +8.0 ps at FF, and
  after its routing of every net the sign-off read -7.2 ps at one endpoint
  (`m_axis_tready` to `u_pool_manager/u_egress/skid_count[0]`), where the
  flow's own two-corner timing reads +4.9 ps; the path's setup is within
  10 ps as well, so the threshold rounds could not slow it. The difference
  between the two readings was not examined.
- The output budget at SS misses by 114.2 ps at 107 outputs on egress output
  paths that still carry two or three hold cells, one of them from the
  closing round's own hold repair (`hold37284` on `m_axis_tdata[204]`),
  placed on its estimate before the routing of every net. Threshold swaps
  that keep the wires took it to -10.8 ps, but the GDS of that database
  failed DRC and LVS: 25 wires, vias or pins of the database on M2, over
  scan flops that the rounds did not swap, were missing from it, with
  44,110 V1 enclosure and 7,200 corner-spacing markers. The cause was not
  found, and the threshold rounds stand outside the build
  ([record](runs/closing_round.rst)).
- A make of a report target (`make views`) with `-o` on an early stage only
  rebuilds every later stage whose stamp changed; the records name the
  `-o` options each run used.
- On routed parasitics `core_clk` misses its caps at SS (269.5 to 443.6 ps,
  174.1 ps of skew on the mended RTL's routed database before repair, and
  `rx0_clk` reaches 158.5 ps against 150) although the tree
  stage's estimate spreads about 50 ps: a few long level-2 nets of the elbow
  region and clock-gate leaf nets routed on M2 and M3 come out up to 60 ps
  slower than estimated. The clock root rule on the inner region nets left
  Rect Only violations on M4 and M5 that detailed routing did not clear, so
  it is off ([record](runs/repair_steps.rst)). Nothing in the flow balances
  the tree on routed parasitics. On the first repair the inputs of the leaf
  buffers `clkbuf_leaf_11` to `clkbuf_leaf_16` of `core_clk_inner` saw up
  to 0.395 ns of slew (limit 0.32 ns), at the far end of their driver's
  22-sink net. The functional round now splits clock nets whose buffer
  inputs see more than 250 ps (`CLOCK_SPLIT_BUFFER_PS`): on the second
  repair it split that net and two of the elbow region, and `core_clk`
  came to 267.7 to 368.6 ps with 101.0 ps of skew at SS (still over 350 and
  80), `rx0_clk` 160.6 ps.
- Global routing repairs setup at SS alone, since repair with both corners
  loaded was too slow on this block, and leaves hold at FF to the repair
  rounds after routing ([record](runs/tree_rework.rst)).
- Detailed routing of the full block peaks at 44 to 49 GB on 6 to 14
  threads, so it must run with nothing else on the machine and with swap.
- With the bench's random TLP mix, payload flits back to back and one SKP
  word every 256 flits overflow the flit buffer about every 23,000 cycles,
  because beats that start three TLPs put the unpacker behind and it catches
  up only on idle flits and SKP cycles. Each overflow costs a replay, not
  data. The `ppm_long` case therefore uses TLPs of at least 4 DW
  ([record](runs/bench_mends.rst)).
- `make views` ran on the closing round's final database
  ([record](runs/closing_round.rst)): an abstract LEF of 300.24
  by 300.24 um with 1,037 pins, a Liberty model per corner, SPEF, netlist,
  GDS and SDC. The kit's extraction rules hold one process corner, so the
  three SPEF files are one extraction, and the abstract LEF has not been
  checked against the L outline.
- `scan_en` and `test_mode` are held by case analysis in both modes, and
  `buffer_ports` skips such inputs, so they get their buffer trees at global
  routing instead of a port buffer. The output ports get their buffers at
  global routing too.
- The reset synchronizers and the 13 unit reset registers have no scan twin
  and sit on no chain.
- The lane buffer macro has no timing arc between its write and read clocks,
  so that crossing carries no bound of its own.

## Documents

- [Specification](doc/spec.rst), with the protocol models
- [Interface](doc/interface.rst): ports and registers
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Runs](runs/runs.rst)
