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

The design after detailed routing (run `route_11`, commit 43efd22, RTL 7d5bf42; fill, taps and wires
not drawn), cells coloured by module as the legend gives: receive
macros in the north-west, replay macros in the north-east, eight lane slices in lane order along the
south edge. Written by `make picture` (`scripts/layout_picture.py`) from the final database.

## Targets and results

Figures name the run and the commit they come from. Timing and power rest on the typical-only macro
views, so every timing, power and IR figure is an estimate. The design is flat, so its sign-off
timing is flat timing: one netlist, one set of parasitics, no block models. The figures below come
from `route_11` ([runs/route_11.rst](runs/route_11.rst)): `make route` and `make signoff` at 43efd22
on RTL 7d5bf42, from `route_9`'s tree database (the stages before the repair after the tree did not
change), with the full `signoff run` (`--record`, runs/signoff.csv) and the views and own checks of
`make signoff`. Its detailed route ended with 8,230 violations after three iterations, so its timing
includes the detours of an unfinished route. Rows not touched by routing keep their own runs.

| target | required | measured | run, commit |
|---|---|---|---|
| setup in `func` at SS | WNS 0 at sign-off | core_clk -10.7 ps at SS on 20 endpoints (TNS -55.6 ps; rx_queue `beat_vc` into the VC arbiter's header register); met at TT (+325.0 ps) and FF; `route_9`: -36.1 ps on 82 | route_11 sign-off (43efd22) |
| hold in `func` | met | -6.2 ps at FF on 16 endpoints (framer `kind_2` to `lcrc_s1_start`); met at SS and TT (+21.7 ps); `route_9`: -8.0 ps on 22 | route_11 sign-off |
| timing in `shift` | met | setup met at every corner; hold met at SS and TT, -4.2 ps at FF on 3 endpoints (write buffer into an SRAM's data pin) | route_11 sign-off |
| slew and load | at most 320 ps on data pins; Liberty's load limits | 336 ps at SS on one pin (a hold buffer in `u_rx_queue`), met at TT and FF; one pin at 23.37 fF against 23.04; `route_9`: 697 ps on 43 pins, loads of constant nets, now tied beside their loads | route_11 sign-off |
| receive throughput (workload run) | at least 230 Gb/s | 238.3 Gb/s | bench, 811cf44 |
| lane pins to Ack/Nak decision | at most 24 core cycles | 23.23 cycles at most (mean 19.20, 7,172 TLPs) at -5,300 ppm and 23.06 (mean 19.23, 7,166 TLPs) at +5,300 ppm, from the first lane to carry a bit of a TLP's last DW to the decision in `rx_dll`, taken by a checker bound inside the design outside sign-off ([doc/ppm_skew.rst](doc/ppm_skew.rst)); 31.6 cycles to the Ack DLLP at the pins, against 40 | test=skew at +-5300 ppm, `make ppm-skew`, 40c8189 |
| skew run: 5,300 ppm and 5 ns of lane skew | every TLP delivered | passes at +5,300 ppm (30.6 us simulated, 7,166 TLPs received and 5,952 sent) and -5,300 ppm (100.7 us, 7,172 and 5,877, the partner's elastic buffer within 224 to 320 of 512 bits for 100.4 us); no error, Nak or replay | test=skew, 40c8189 |
| cells | about 50,000 (estimate); sign-off ceiling 150,000 after synthesis | 135,897 after synthesis | synthesis of 7d5bf42 |
| SRAMs | 14 | 2 x 256x128, 4 x 128x64, 8 x 64x64 | |
| elastic FIFO depth | 8 to 16, at least 14 for 5 ns of skew | 16; peak fill 12 rows in the skew runs | test=skew, `make ppm-skew`, 40c8189 |
| die area | at most 47,600 um2 | 306.18 x 155.25 um = 47,534 um2, the 301.86 x 150.93 um core fixed at the RTL freeze (54.1% starting utilization on 7d5bf42) | route_6 floorplan (e4b9f4e) |
| SLVT share | at most 35% | 23.3% of standard cells (34,676 of 148,711) | route_11, `make checks` |
| lane slice density | at most 70% | 45.0 to 45.8% per slice | route_11, `make checks` |
| core_clk insertion delay | at most 350 ps | routed, with the trunk: 332.1 ps mean and 369.4 ps largest at SS (missed), 274.3 ps largest at FF | route_11, `make checks` |
| skew per domain | at most 80 ps | core_clk 69.4 ps at SS and 56.8 ps at FF; rx_clk 25.3 to 35.5, tx_clk 33.9, apb_clk 6.4 at SS | route_11, `make checks` |
| Gray bus skew and delay at SS and FF | at most 150 ps and 500 ps | 18 buses on routed parasitics; at SS worst skew 154.0 ps on lane 5's read pointer (missed; lanes 1 to 6 at 137 to 154 ps) and delay 237.6 ps; at FF 85.7 and 119.3 ps; one table per corner, `make checks` (`scripts/gray_buses.tcl`) | route_11, `make checks` |
| static IR drop | at most 3% per rail | VDD 2.18% (15.2 mV), VSS 3.007% (21.1 mV, missed, at two trunk buffers by the replay macros) with 182.2 mW in all, fed where the chip's grid lands on our M9 straps (doc/specification.rst, Power feed points); macros at their stated power; `route_9`: 2.22% and 2.73% on the same grid at the same power | route_11 sign-off power and ir |
| line and branch coverage | at least 90% each | passes, 3 of 3 items (98.9% of lines, 98.0% of branches at 811cf44) | route_11 sign-off coverage |
| mutants caught | 26 of 30 and 14 of 20 | passes, 2 of 2 items; one survivor in `rx_queue` (doc/verification.rst) | route_11 sign-off mutants |
| no control output unknown after reset | none | none of 22 control bits unknown over 398 samples on the final netlist (`make reset-x`) | route_11 |
| scan shift through every chain | every bit as expected | all 32 chains as expected on the final netlist, 27,035 scan flops, 33,445 bits checked (`make scan-shift`) | route_11 |

## Status

The design is not signed off. The last full `signoff run` is `route_11`'s
([runs/route_11.rst](runs/route_11.rst)), on the database that `make signoff` builds at 43efd22 from
`route_9`'s tree database; its verdict is SIGNOFF FAIL: 21 groups pass; ir fails (VSS 3.007% against 3%, a new miss, now on the pending list); routing, drc, lvs, slack, clocks and electrical are open (every miss of theirs on the pending list). The run took 2 h 12 min at `-j 10`, the views and own checks beside it. Every miss is listed in
[signoff/pending](signoff/pending) with its figure and run. Release 1.0 is not marked: `signoff run
--release` has not run, and with checks failing it could not pass.

The RTL froze at ce8d130. One change has been made since, for the EDB case, with its test and its row
(D6) in the review table: the RTL of 7d5bf42. The outline joined the locked limits at the freeze, so
the floorplan keeps the 301.86 x 150.93 um core as numbers.

Passing on `route_11` in the full run: lock, size, structure, bench (25 items), design, placement, coverage, equiv (on the netlist with the tied constant nets), gatesim (24 of 24), mutants, rtl, crossings, parasitics, corners, grid, power (182.2 mW), exceptions, constrained (19 of 19), sdc, macros (15 of 15) and goals. Also passing: the views and their read-back
(`make check-views`, each check failing on its bad input), the SLVT share, slice density, the scan
hold proof, reset-x, scan shift, the bench runs with checkers inside the design and every bad-input
case of the own checks.

Closed or improved since `route_9`:
- The worst slews (697 ps at SS on 43 pins) were on constant nets: gates in `u_tx_dll` whose inputs
  all come from a tie cell in `u_rx_link`, which `repair_design` leaves alone. The flow now ties such
  nets beside their loads (`flow/tie_constants.tcl`); with wider repair margins after the tree, one
  pin is left at 336 ps at SS (a hold buffer), and TT and FF are met.
- Repair at global route is on: setup at SS -10.7 ps on 20 endpoints (was -36.1 on 82), and hold at
  FF -6.2 ps on 16 (was -8.0 on 22).
- The ECO stage's repair on extracted parasitics reads sign-off's worst slacks to the digit and closes
  setup and hold there (+4.7 and +5.0 ps) with 62 changed cells; on route_9's database likewise.
- `constrained` passes (19 of 19): the shift exception of cc5185a keeps the input ports' hold, where the form of 14dd7f3 cut 698 of them.

Open, in the order that closure takes them:
- Static IR drop on VSS: 3.007% (21.1 mV) at the trunk buffers `clkbuf_trunk_gate_feed_6` and `clkbuf_trunk_2_6` at (258.5, 78.8) um, a row end beside the replay macros. `route_9` read 2.73% at the same two cells, on the same grid, with the same total logic power and the same power within 10 um of them; the cause of the 2 mV is not found.
- The ECO stage's incremental detailed route: no violation by 20% of its first iteration, then 2.8
  million at 30%, on this database as on `route_5`; it is not an input of `make final`. Its report of
  one iteration repeated the 2,824,245 markers at 30% exactly, ended with 7.2 million, listed 33,006
  nets over every unit with a pin that no wire reaches, and stopped with signal 11 before writing its
  report. The stage touches 108 nets, so the fault acts on the whole design; the first suspect, not
  yet shown, is the stage's new access-point computation moving untouched cells' access points away
  from their wires (runs/route_11.rst). With it working, the remaining setup, hold, slew
  and load misses and the Gray leaves would go in one round.
- Detailed routing: 8,230 violations after three iterations (`route_11`); DRC and LVS fail with them
  (485 shorts). The markers sit over the framer of `u_rx_link` and over `u_tx_lanes` in every pass
  since `route_8`; free sites beside those units' cells did not lower them (`route_10`). The router
  holds 46 to 48 GB at 12 threads, so it does not fit the 48 GB machine without swap. The memory
  grows with the work units that it visits even when it routes nothing (runs/route_11.rst); its cause
  inside the router is not found.
- Setup at SS -10.7 ps, hold at FF -6.2 ps in `func` and -4.2 ps in `shift`, one slew at 336 ps and one
  load at 23.37 fF. The ECO's repair meets setup and hold in `func` and repairs the slew and load
  misses that it finds, on its own estimate before routing; it repairs `func` only, so `shift` hold is
  not repaired there.
- core_clk insertion 369.4 ps largest at SS (350) and the Gray read pointers of lanes 1 to 6 at 137 to
  154 ps of skew at SS (150): both follow the core_clk tree's spread and the 5% derates on it.
- Clock-pin slew at TT: 82.2 ps (at most 60) on 9 of 27,175 clock pins in `route_11`, on a leaf in the framer (`route_9`: 85.1 ps on 6, the tx_clk leaves of the transmit FIFO's output register, one BUFx12 on 30 sinks over 38 x 47 um).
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

Detailed routing holds 46 to 48 GB at 12 threads (`route_9`) and peaks at 46.8 GB at 8 threads
(`ROUTE_THREADS=8`, `route_10`): on a machine of 48 GB add swap (32 GB served) before `make route`.
The flow to the routed database took 1 h 50 min on `route_9` (8 threads a stage, 12 for routing),
synthesis included, and GDS, parasitics and the final stage about 6 minutes more. The full `signoff
run` on it took 2 h 26 min at `-j 6`, with the views and own checks beside it; on `route_11`, 2 h 12 min
at `-j 10` (`make signoff JOBS=10`), its IR group slowed by swap from a router trial beside it. With
`route_11`'s repair after the tree (16.3 min) and global route (28.6 min), the flow from an empty build
folder comes to about 2 h 10 min, so a release run (flow, then sign-off with the views beside it) takes
about 4 h 20 min on this machine; that sum is of stage times from two passes, not one measured run.
