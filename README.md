# pcie_port

`pcie_port` is the receive lanes, data link layer and receive queues of one x8 PCIe Gen5 root port,
built flat in ASAP7 for a core clock of 1.0625 GHz (0.941 ns) at SS, 0.63 V, 100 C. It takes eight
PIPE lanes of 32 raw bits per recovered clock from the PHY on the south edge, aligns, descrambles and
deskews them, checks each TLP's LCRC and sequence number, and holds received TLPs per VC in 12 SRAM
macros until the fabric on the north edge takes them over a 256-bit payload and 128-bit header link.
TLPs from the fabric are credit-gated, numbered, kept for replay in two more SRAM macros, framed,
scrambled and handed to the PHY on `tx_clk`. The specification is in [doc/](doc/index.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Design after detailed routing](runs/layout_route.png)

The design after detailed routing (run `route_13`, commit 56db425, RTL 7d5bf42; fill, taps and wires
not drawn), cells coloured by module as the legend gives: receive
macros in the north-west, replay macros in the north-east, eight lane slices in lane order along the
south edge. Written by `make picture` (`scripts/layout_picture.py`) from the final database.

## Targets and results

Figures name the run and the commit they come from. Timing and power rest on the typical-only macro
views, so every timing, power and IR figure is an estimate. The design is flat, so its sign-off
timing is flat timing: one netlist, one set of parasitics, no block models. The figures below come
from `route_13` ([runs/route_13.rst](runs/route_13.rst)): `make signoff JOBS=10` from an empty build
folder with the flow of 56db425 on RTL 7d5bf42, the full `signoff run --record` (runs/signoff.csv)
with the views and own checks beside it. Rows not touched by layout keep their own runs.

| target | required | measured | run, commit |
|---|---|---|---|
| setup in `func` at SS | WNS 0 at sign-off | +5.4 ps at SS (met); +155.2 ps at TT, +204.8 at FF; `route_11`: -10.7 ps on 20 endpoints | route_13 sign-off (56db425) |
| hold in `func` | met | -5.2 ps at FF on 10 endpoints (u_tx_lanes `gb_left[198]` to u_tx_fifo `row_data[198]`); met at SS (+20.3 ps) and TT (+6.7); `route_11`: -6.2 ps on 16 | route_13 sign-off |
| timing in `shift` | met | setup met at every corner; hold met at SS and TT, -2.9 ps at FF on 5 endpoints (write buffer into an SRAM's data pin) | route_13 sign-off |
| slew and load | at most 320 ps on data pins; Liberty's load limits | 631 ps at SS on 15 pins and 27.12 fF against 23.04, at two hold delay cells that the ECO's hold repair put halfway along 130 um write-data nets of `u_rx_queue`; everything else met | route_13 sign-off |
| receive throughput (workload run) | at least 230 Gb/s | 238.3 Gb/s | bench, 811cf44 |
| lane pins to Ack/Nak decision | at most 24 core cycles | 23.23 cycles at most (mean 19.20, 7,172 TLPs) at -5,300 ppm and 23.06 (mean 19.23, 7,166 TLPs) at +5,300 ppm, from the first lane to carry a bit of a TLP's last DW to the decision in `rx_dll`, taken by a checker bound inside the design outside sign-off ([doc/ppm_skew.rst](doc/ppm_skew.rst)); 31.6 cycles to the Ack DLLP at the pins, against 40 | test=skew at +-5300 ppm, `make ppm-skew`, 40c8189 |
| skew run: 5,300 ppm and 5 ns of lane skew | every TLP delivered | passes at +5,300 ppm (30.6 us simulated, 7,166 TLPs received and 5,952 sent) and -5,300 ppm (100.7 us, 7,172 and 5,877, the partner's elastic buffer within 224 to 320 of 512 bits for 100.4 us); no error, Nak or replay | test=skew, 40c8189 |
| cells | about 50,000 (estimate); sign-off ceiling 150,000 after synthesis | 135,897 after synthesis | synthesis of 7d5bf42 |
| SRAMs | 14 | 2 x 256x128, 4 x 128x64, 8 x 64x64 | |
| elastic FIFO depth | 8 to 16, at least 14 for 5 ns of skew | 16; peak fill 12 rows in the skew runs | test=skew, `make ppm-skew`, 40c8189 |
| die area | at most 47,600 um2 | 306.18 x 155.25 um = 47,534 um2, the 301.86 x 150.93 um core fixed at the RTL freeze (54.1% starting utilization on 7d5bf42) | route_6 floorplan (e4b9f4e) |
| SLVT share | at most 35% | 23.3% of standard cells (34,687 of 149,006) | route_13, `make checks` |
| lane slice density | at most 70% | 45.0 to 45.8% per slice | route_13, `make checks` |
| core_clk insertion delay | at most 350 ps | routed, with the trunk: 331.9 ps mean and 372.8 ps largest at SS (missed), 275.1 ps largest at FF | route_13, `make checks` |
| skew per domain | at most 80 ps | core_clk 74.3 ps at SS and 59.1 ps at FF; rx_clk 24.6 to 35.6, tx_clk 38.3, apb_clk 7.0 at SS | route_13, `make checks` |
| Gray bus skew and delay at SS and FF | at most 150 ps and 500 ps | 18 buses on routed parasitics; at SS worst skew 151.3 ps on lane 5's read pointer (missed; read pointers of lanes 0 to 7 at 116.0 to 151.3 ps; 52.9 ps of it is the launch clock path common to the bits at its two derates, reported and not taken off) and delay 234.0 ps; at FF 84.1 and 117.4 ps; one table per corner, `make checks` (`scripts/gray_buses.tcl`) | route_13, `make checks` |
| static IR drop | at most 3% per rail | VDD 2.18% (15.2 mV), VSS 2.24% (15.7 mV) with 182.4 mW in all, fed where the chip's grid lands on our M9 straps (doc/specification.rst, Power feed points); macros at their stated power; `route_11`: VSS 3.007% | route_13 sign-off power and ir |
| line and branch coverage | at least 90% each | passes, 3 of 3 items (98.9% of lines, 98.0% of branches) | route_13 sign-off coverage |
| mutants caught | 26 of 30 and 14 of 20 | passes, 2 of 2 items | route_13 sign-off mutants |
| no control output unknown after reset | none | none of 22 control bits unknown over 398 samples on the final netlist (`make reset-x`) | route_13 |
| scan shift through every chain | every bit as expected | all 32 chains as expected on the final netlist, 27,035 scan flops, 33,445 bits checked (`make scan-shift`) | route_13 |

## Status

The design is not signed off. The last full `signoff run` is `route_13`'s
([runs/route_13.rst](runs/route_13.rst)): `make signoff JOBS=10` from an empty build folder at 56db425
(the flow to the final database 2 h 40 min, the run 2 h 8 min). Its verdict is SIGNOFF FAIL: 21
groups pass; ir, lvs and slack fail only because three pending rows no longer fail (IR drop, LVS
shorts, setup at SS: all now met; the rows are removed at the commit after the run); routing, drc,
clocks and electrical are open. Every miss is in [signoff/pending](signoff/pending) with its figure
and cause. Release 1.0 is not marked: `make release` (`signoff run --release`) has not run on this
database, and with checks open it could not pass.

The RTL froze at ce8d130. One change has been made since, for the EDB case, with its test and its row
(D6) in the review table: the RTL of 7d5bf42. The outline joined the locked limits at the freeze, so
the floorplan keeps the 301.86 x 150.93 um core as numbers.

Passing in `route_13`'s run: lock, size, structure, design, bench (25 items), equiv, coverage,
gatesim (24 of 24), mutants, placement, rtl, crossings, grid, power (182.4 mW), parasitics, corners,
macros, constrained, exceptions, sdc and goals; LVS without a short or open; IR drop; setup in both
modes at every corner. Also passing: the SLVT share, slice density, the scan-hold proof, reset-x, scan
shift, the bench runs with checkers inside the design, and every bad-input case of the own checks. The
views were built and read back beside the run, each read-back check failing on its bad input.

Closed or improved since `route_11`:
- Detailed routing: every pass up to `route_12` stopped after the router's three full rip-up passes,
  before its first repair iteration. The ECO stage's route now runs ten iterations: 8,317 markers to
  314 in the first repair iteration and 9 at the end, in 72.7 minutes. LVS is clean (485 shorts on
  `route_11`); DRC fails only at the router's three places.
- The ECO stage (repair on extracted parasitics, then the whole design routed from its guides) is the
  final stage's input: setup met at SS (+5.4 ps), VSS drop 2.24% (3.007%).

Open, in the order that closure takes them:
- Routing and DRC: 9 Rect Only markers on M4 (DRC M4.AUX.3 and M4.W.3) at three joints of clock trunk
  nets, where a V3 and a V4 stand 3 nm apart and the trunk's rule draws the M4 between them 0.12 um
  wide. A route patch of the three nets on the routed database was tried and stopped in the router's
  preparation. Next: the trunk rule with M4 at its default width, weighed against insertion.
- Electrical: two hold delay cells of the ECO's hold repair on 130 um write-data nets (631 ps, 27.12
  fF); no slew and load repair follows the hold repair yet.
- Hold at FF: -5.2 ps in `func` and -2.9 ps in `shift`.
- core_clk insertion 372.8 ps largest at SS (350) and Gray read-pointer skew 151.3 ps at SS (150).
- Clock-pin slew at TT: 90.4 ps on 9 pins of the framer's leaf, split by the ECO and still over.
- Detailed routing holds 46.7 GB at 12 threads: the 48 GB machine needs swap (40 GB was added by hand
  for `route_13`); the router's memory is not understood.
- Known weaknesses and what the bench does not test yet are listed in
  [doc/verification.rst](doc/verification.rst).

CI: the last landing's CI took 1,139 s (19.0 minutes), under the aim of 20.

## Using it

The tools are the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its
ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and rumur (for `make
model` only). `build/` holds every generated file and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage by `signoff`, the unit benches, the model tests, the flow through global placement with its checks, the floorplan check, the view checks and the scan-cell proof with their bad inputs, and early sign-off on the placed database |
| `make bench` | `signoff run signoff/pcie_port.toml --only lock,design,bench` |
| `make bench-inside`, `make ppm-skew`, `make bench-cases` | the bench with checkers bound inside the design (lane pins to the Ack/Nak decision, lane FIFO fill), which sign-off's bench may not hold: all twelve runs; the two skew runs, tabled in doc/ppm_skew.rst; and its bad inputs, each of which must fail |
| `make place` | synthesis and every physical stage through detailed placement |
| `make early` | early sign-off on the detailed-placed database |
| `make scan`, `make cts`, `make groute`, `make route`, `make final` | scan stitching with the `scan_en` and `test_mode` trees, the clock tree with leaf balancing and repair at SS and FF, global routing, detailed routing, and the final database with fill, its DEF and netlists on the ECO stage's database, each on the stage before |
| `make eco` | the ECO round on the routed database, the final stage's input: Gray source flops onto one clock leaf, constant nets tied, clock trunk buffers off the ends of the supply rails, clock leaves with slow edges split, slew, load, setup and hold repair on extracted parasitics with 10 ps margins, then the whole design routed again from its global-route guides |
| `make gds`, `make spef`, `make views` | the GDS, the SPEF of each corner, and the hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC for both modes) in build/views |
| `make checks`, `make reset-x`, `make scan-shift` | the project's own checks on the final database (Gray buses, clock insertion and skew, SLVT share, slice density) and on the scan cells' Liberty functions behind the `shift` exception, the four-state reset simulation and the scan shift simulation; `checks-cases`, `netlist-cases` and `check-views-cases` run their bad inputs |
| `make signoff` | everything from a clean checkout to GDS and parasitics, then `signoff run` in full with its figures written to runs/signoff.csv, with the views, their read-back and every own check and its bad inputs beside it (hours, outside CI) |
| `make release` | `signoff run --release` in full on the database that `make signoff` built, after it (the release compares its figures with runs/signoff.csv, which `make signoff` writes); every open item fails it |
| `make check-views`, `make readback-cases` | every hand-off view read back by the tool that consumes it, and each check on a bad input |
| `make pin-map` | the block's pins by edge, from the final database, for the integration notes |
| `make stage-times` | wall time and peak memory of each flow stage that has run |
| `make feed-points` | the supply feed points of the chip-grid model, from the grid database, for signoff/pcie_port.toml |
| `make model` | both Murphi models (not in CI) |
| `make picture` | the layout picture above, with its legend |

CI (`.ci/run`) installs pytest from PyPI (and GNU time from Debian where it is missing) and runs the
targets of `make ci`, the flow through global placement in the background beside the bench, mutants,
unit benches and model tests. It prints each target's time and ends with the count of targets that
passed. The last landing's CI took 19.0 minutes (1,139 s); the aim is 20.

Detailed routing holds 46 to 48 GB at 12 threads (`route_9`, `route_13`) and peaks at 46.8 GB at 8 threads
(`ROUTE_THREADS=8`, `route_10`): on a machine of 48 GB add swap (32 GB served, 40 GB on `route_13`) before `make route`.
On `route_13` the flow from an empty build folder to the final database took 2 h 40 min (routing stage
19.8 min, ECO stage 86.9 min) and the full `signoff run` 2 h 8 min beside the views, 4 h 48 min in all.
The flow to the routed database took 1 h 50 min on `route_9` (8 threads a stage, 12 for routing),
synthesis included, and GDS, parasitics and the final stage about 6 minutes more. The full `signoff
run` on it took 2 h 26 min at `-j 6`, with the views and own checks beside it; on `route_11`, 2 h 12 min
at `-j 10` (`make signoff JOBS=10`), its IR group slowed by swap from a router trial beside it. With
`route_11`'s repair after the tree (16.3 min) and global route (28.6 min), the flow from an empty build
folder comes to about 2 h 10 min, so a release run (flow, then sign-off with the views beside it) takes
about 4 h 20 min on this machine; that sum is of stage times from two passes, not one measured run.
