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

The design after detailed routing (run `route_8`, commit a238661, RTL 7d5bf42; fill,
taps and wires not drawn), cells coloured by module as the legend gives: receive macros in the
north-west, replay macros in the north-east, eight lane slices in lane order along the south edge.
Written by `make picture` (`scripts/layout_picture.py`) from the final database.

## Targets and results

Figures name the run and the commit they come from. Timing and power rest on the typical-only macro
views, so every timing, power and IR figure is an estimate. The design is flat, so its sign-off
timing is flat timing: one netlist, one set of parasitics, no block models. The newest routed
database is `route_8` (the flow of a238661 on RTL 7d5bf42, [runs/route_8.rst](runs/route_8.rst)); its detailed route ended
with 7,952 violations after three iterations, so its timing includes the detours of an unfinished
route. Its full `signoff run` had not ended at this landing: rows that name `route_5` were not yet
reported on `route_8`.

| target | required | measured | run, commit |
|---|---|---|---|
| setup in `func` at SS | WNS 0 at sign-off | core_clk -36.1 ps at SS on 5 endpoints (rx_queue first stage into pair 1's write buffer); TT and FF not reported at this landing | route_8 sign-off timing (a238661) |
| hold in `func` | met | met at SS (+30.0 ps) on `route_8`; FF not reported at this landing (`route_5`: -47.1 ps at FF) | route_8 sign-off timing (a238661) |
| timing in `shift` | met | setup and hold met at SS (+30.0 ps hold) and TT (+13.3 ps); FF not reported at this landing | route_8 sign-off timing (a238661) |
| slew | at most 320 ps on data pins | 697 ps at SS on `u_tx_dll/_20842_/A1`, 44 pins over at SS | route_8 sign-off timing reports (a238661) |
| receive throughput (workload run) | at least 230 Gb/s | 238.3 Gb/s | bench, 811cf44 |
| lane pins to Ack/Nak decision | at most 24 core cycles | 23.23 cycles at most (mean 19.20, 7,172 TLPs) at -5,300 ppm and 23.06 (mean 19.23, 7,166 TLPs) at +5,300 ppm, from the first lane to carry a bit of a TLP's last DW to the decision in `rx_dll`, taken by a checker bound inside the design outside sign-off ([doc/ppm_skew.rst](doc/ppm_skew.rst)); 31.6 cycles to the Ack DLLP at the pins, against 40 | test=skew at +-5300 ppm, `make ppm-skew`, 40c8189 |
| skew run: 5,300 ppm and 5 ns of lane skew | every TLP delivered | passes at +5,300 ppm (30.6 us simulated, 7,166 TLPs received and 5,952 sent) and -5,300 ppm (100.7 us, 7,172 and 5,877, the partner's elastic buffer within 224 to 320 of 512 bits for 100.4 us); no error, Nak or replay | test=skew, 40c8189 |
| cells | about 50,000 (estimate); sign-off ceiling 150,000 after synthesis | 135,897 after synthesis | synthesis of 7d5bf42 |
| SRAMs | 14 | 2 x 256x128, 4 x 128x64, 8 x 64x64 | |
| elastic FIFO depth | 8 to 16, at least 14 for 5 ns of skew | 16; peak fill 12 rows in the skew runs | test=skew, `make ppm-skew`, 40c8189 |
| die area | at most 47,600 um2 | 306.18 x 155.25 um = 47,534 um2, the 301.86 x 150.93 um core fixed at the RTL freeze (54.1% starting utilization on 7d5bf42) | route_6 floorplan (e4b9f4e) |
| SLVT share | at most 35% | 23.8% of standard cells (34,823 of 146,143) | route_5, `make checks` |
| lane slice density | at most 70% | 44.4 to 45.5% per slice | route_5, `make checks` |
| core_clk insertion delay | at most 350 ps | routed, stock tree (`route_5`): 347.4 ps mean, 391.2 ps largest at SS (missed), 276.3 ps largest at FF; with the trunk (`route_6`) 288.0 ps mean and 324.6 ps largest at SS on global-route parasitics, not yet routed | route_5, `make checks`; route_6 at global route |
| skew per domain | at most 80 ps | core_clk 72.3 ps at SS and 63.5 at FF routed (`route_5`); rx_clk 19.6 to 24.9, tx_clk 32.0, apb_clk 5.7; 68.8 ps at SS on `route_6` at global route | route_5, `make checks`; route_6 at global route |
| Gray bus skew and delay at SS and FF | at most 150 ps and 500 ps | all 18 buses pass on routed parasitics: worst skew 136.6 ps and delay 198.1 ps at SS, 70.7 and 100.5 ps at FF (lane 0 missed at 364.8 ps in `route_4`) | route_5, `make checks` |
| static IR drop | at most 3% per rail | VDD 1.88% (13.2 mV), VSS 2.33% (16.3 mV) at TT with 177.7 mW (96.3 mW of it the macros), fed where the chip's grid lands on our M9 straps (doc/specification.rst, Power feed points) | route_5 sign-off power and ir (5bd7f31) |
| line and branch coverage | at least 90% each | 98.9% of lines, 98.0% of branches | sign-off coverage, 811cf44 |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | sign-off mutants, 811cf44 |
| no control output unknown after reset | none | none of 22 control bits unknown over 398 samples on the final netlist (`make reset-x`) | signoff_2 (ce8d130) |
| scan shift through every chain | every bit as expected | 33,113 bits on 32 chains as expected on the final netlist (`make scan-shift`) | signoff_2 (ce8d130) |

## Status

The design is not signed off. The last full `signoff run` was `signoff_1`
([runs/signoff_1.rst](runs/signoff_1.rst)); since then sign-off has run by groups (`--only`, each with
its own `--out`) on the routed databases of `route_4` and `route_5`. Every miss is listed in
[signoff/pending](signoff/pending) with its figure and run.

The RTL froze at ce8d130. One change has been made since, for the EDB case below, with its test and
its row (D6) in the review table: the RTL of 7d5bf42. The outline joined the locked limits at the
freeze, so the floorplan now keeps the 301.86 x 150.93 um core as numbers.

Closed since the first full pass, each with its run:
- The EDB token after a TLP that ends at DW 7 with a good LCRC is now seen: the verdict waits for DW 0
  of the next word, the TLP is discarded as bad and Naked (PCI Express Base Specification, Data Link
  Layer, handling of received TLPs). `test=replay` and the rxll unit vectors failed on the old RTL and
  pass; three of the four surviving mutants are killed (30 of 30 and 18 of 20, 811cf44). The fourth,
  in `rx_queue`, is argued in doc/verification.rst but not proved equivalent, and a `tx_fifo` mutant
  that a stalled run used to hide has no test yet.
- The scan re-stitching fault: sign-off's equiv passes on the global-route database of `route_5`
  ([runs/route_5.rst](runs/route_5.rst)).
- Static IR drop: 1.88% and 2.33% on `route_5` with the chip-grid feed model, which
  doc/integration.rst states as the boundary at which the block's 3% is measured.
- Setup met on every clock at SS, TT and FF in `func`, and at SS and TT in `shift`, in the sign-off
  timing reports of the routed `route_5` database, for the first time (the lane template, the SRAM clock buffers at the
  pin and the repair margins). That `signoff run` had not finished its `shift` FF corner at this
  landing, so its verdict is not in.
- Gray buses on routed parasitics (`route_5`): all 18 pass at SS and FF, worst skew 136.6 ps at SS
  against 150. core_clk skew on routed parasitics: 72.3 ps at SS and 63.5 ps at FF.
- Hand-off views: `make check-views` reads each view back with the tool that consumes it (LEF and
  Liberty in a small top timed in OpenROAD, each SDC alone with the netlist and SPEF, the GDS in
  KLayout), and `make readback-cases` shows each check failing on a bad input. It found that the
  handed `shift` SDC left the registers behind clock gates unclocked; the view script now holds the
  scan flops' SE pins instead. The integration notes give the pin map by edge (`make pin-map`).

Open, in the order that closure takes them:
- Detailed routing: 7,952 violations after three iterations on `route_8` (12,737 on `route_5`), in
  56 minutes at 12 threads and 46.7 GB resident (swap in use). Legalizing the lane members inside
  their slices removed the lane band's corner piles; the rest sit in the framer of `u_rx_link` and
  in `u_tx_lanes`, where the signal pins are densest. DRC and LVS fail with the routing. The router
  does not fit the 48 GB machine without swap, and the cause is not found. The flow to the final
  database took 1 h 51 min on `route_8`.
- core_clk insertion: the trunk of `route_6` gives 324.6 ps latest and 68.8 ps skew at SS on
  global-route parasitics (405.1 ps with the stock tree of `route_5`); the limit is judged on the
  routed database, which `route_6` had not reached. Its fresh review (T1 to T8 in
  doc/design_review.rst) left five cases open: gate branches of unmatched length, the feed level of
  large gates, the port registers' leaves, scan links between leaves, and the routed margin.
- Hold on routed parasitics: the ECO stage (`make eco`) is written and has not run, and is not yet an
  input of `make final`. Of the 4,702 hold buffers of `route_5` at global route, 2,082 sit in front of
  the SRAMs of the receive queues and the replay buffer, whose clock pins are among the latest sinks of
  the stock tree (a replay macro's is the latest at SS); with the trunk the hold buffers fell to 3,860
  (`route_6`).
- `rtl` passes on `route_8` except for its pending row, which is removed at this landing.
- The release run within six hours: on `route_5` the flow took about 3.8 hours to the final database
  (repair after the tree 53 min, detailed route 107 min) and the sign-off groups ran beside it; the
  full `signoff run` has not run since `signoff_1` (2.6 hours). `make signoff` now runs the views and
  the own scripts beside it.
- CI time: measured per target from this landing on (`.ci/run` prints each target's time and the
  count of targets run).
- Known weaknesses and what the bench does not test yet are listed in
  [doc/verification.rst](doc/verification.rst).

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
| `make scan`, `make cts`, `make groute`, `make route`, `make final` | scan stitching with the `scan_en` and `test_mode` trees, the clock tree with leaf balancing and repair at SS and FF, global routing, detailed routing, and the final database with fill, its DEF and netlists, each on the stage before |
| `make eco` | an ECO round on the routed database: repair on extracted parasitics, then the touched nets routed again (written, not yet run; not yet an input of `make final`) |
| `make gds`, `make spef`, `make views` | the GDS, the SPEF of each corner, and the hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC for both modes) in build/views |
| `make checks`, `make reset-x`, `make scan-shift` | the project's own checks on the final database (Gray buses, clock insertion and skew, SLVT share, slice density) and on the scan cells' Liberty functions behind the `shift` exception, the four-state reset simulation and the scan shift simulation; `checks-cases`, `netlist-cases` and `check-views-cases` run their bad inputs |
| `make signoff` | everything from a clean checkout to GDS and parasitics, then `signoff run` in full with its figures written to runs/signoff.csv, with the views, their read-back and every own check and its bad inputs beside it (hours, outside CI) |
| `make check-views`, `make readback-cases` | every hand-off view read back by the tool that consumes it, and each check on a bad input |
| `make pin-map` | the block's pins by edge, from the final database, for the integration notes |
| `make stage-times` | wall time and peak memory of each flow stage that has run |
| `make feed-points` | the supply feed points of the chip-grid model, from the grid database, for signoff/pcie_port.toml |
| `make model` | both Murphi models (not in CI) |
| `make picture` | the layout picture above, with its legend |

CI (`.ci/run`) installs pytest from PyPI (and GNU time from Debian where it is missing) and runs the
targets of `make ci`, the flow through global placement in the background beside the bench, mutants,
unit benches and model tests. It prints each target's time and ends with the count of targets that
passed. The last landing's CI took 27.8 minutes (1,665 s); the aim is 20.

Detailed routing held 44.6 GB resident at 12 threads on `route_5` (runs/route_5.rst), and swap was in
use beside the other runs of the session; on a machine of 48 GB add swap before `make route`. The flow
to the final database took about 3.8 hours on `route_5`, synthesis included. The last full `signoff run` took 2.6 hours
(`signoff_1`); its timing groups alone ran over an hour on `route_5`.
