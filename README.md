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

The design after detailed routing (run `route_4`, frozen RTL, cells coloured by module; fill, taps
and wires not drawn): receive macros in the north-west, replay macros in the north-east, eight lane
slices in lane order along the south edge. Written by `scripts/layout_image.tcl` from the final
database. The flow now places every lane slice like the best one; `runs/layout_groute.png` shows
that at global route (`place_6`).

## Targets and results

Figures name the run and the RTL commit they come from. Timing rests on the typical-only macro views,
so every timing figure is an estimate. The design is flat, so its sign-off timing is flat timing: one
netlist, one set of parasitics, no block models. `signoff_1` is the first full sign-off run, on the
`route_2` database, whose detailed route ended with 89,909 violations, so its timing and drop include
the detours and shorts of an unfinished route.

| target | required | measured | run, commit |
|---|---|---|---|
| core_clk setup at SS | 0.941 ns, WNS 0 at sign-off | -59.8 ps (571 endpoints), and -57.4 ps at 23 SRAM inputs; met at TT (+98.0) and FF | signoff_1 (6f6f7af) |
| rx_clk0-7, tx_clk, apb_clk setup at SS | met | rx_clk0 -256.6 ps (153 endpoints) and rx_clk1 -100.5 ps (96), in lane 0's and lane 1's aligner and FIFO; rx_clk2-7 +114 to +275 ps, tx_clk +153.9, apb_clk +628 | signoff_1 (6f6f7af) |
| hold in `func` | met | -42.0 ps at FF (157 endpoints) and -11.5 ps at TT (15), SRAM write data of the rx_queue banks; met at SS | signoff_1 (6f6f7af) |
| hold in `shift` | met | -220.9 ps at SS, -170.3 at FF (671 to 889 endpoints) on functional paths between domains; `apb_prdata` output hold -103.4 ps; `tx_rst_n` removal -8.0 ps at FF | signoff_1 (6f6f7af) |
| receive throughput (workload run) | at least 230 Gb/s | 238.3 Gb/s | signoff_1 bench (6f6f7af) |
| lane pins to Ack/Nak decision | at most 24 core cycles | at most 31.6 cycles to the Ack DLLP at the pins, against 40 (24 plus 16 for the transmit path); the decision itself is not visible at the ports | test=skew at +-5300 ppm, 959688b |
| skew run: 5,300 ppm and 5 ns of lane skew | every TLP delivered | passes at +5,300 and -5,300 ppm; 100 us at -5,300 ppm without partner elastic buffer over- or underflow | test=skew, 959688b |
| cells | about 50,000 (estimate); sign-off ceiling 150,000 after synthesis | 134,402 after synthesis and 146,361 standard cells in the final database, taps and fill not counted | synth_2, signoff_2 (ce8d130) |
| SRAMs | 14 | 2 x 256x128, 4 x 128x64, 8 x 64x64 | |
| elastic FIFO depth | 8 to 16, at least 14 for 5 ns of skew | 16 | |
| SLVT share | at most 35% | 23.6% of cells on the routed database (`make checks`) | signoff_2 (ce8d130) |
| outline | 2:1 at 54% starting utilization | 301.86 x 150.93 um core at 54%; 63.5% in the final database | signoff_1 |
| lane slice density | at most 70% | 44.6 to 45.5% in the final database (`make checks`) | signoff_2 (ce8d130) |
| core_clk insertion delay | at most 350 ps | 361.3 ps mean, 440.0 ps largest at SS on routed parasitics (missed), at lane 0's write pointer synchronizer; 314.3 ps largest at FF | signoff_2 (ce8d130) |
| skew per domain | at most 80 ps | core_clk 105.0 ps at SS and 91.6 at FF (missed); rx_clk 18 to 27, tx_clk 24.1, apb_clk 3.7 | signoff_2 (ce8d130) |
| Gray bus skew and delay at SS and FF | at most 150 ps and 500 ps | 364.8 and 503.8 ps at SS on lane 0's write pointer (missed; 155.0 and 154.2 ps skew on lane 0's read and lane 1's write pointer, the rest 70 to 147), 183.7 ps skew at FF; routed parasitics. signoff_1 passed (144.2 and 333.6) | signoff_2 (ce8d130) |
| static IR drop | at most 3% per rail | VDD 12.37%, VSS 8.49% at TT with 180 mW (96 mW of it the macros' Liberty clock energy), worst over the receive macros | signoff_1 |
| line and branch coverage | at least 90% each | 98.8% of lines, 98.0% of branches | signoff_1 (6f6f7af) |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | signoff_1 (6f6f7af) |
| no control output unknown after reset | none | none of 22 control bits unknown over 398 samples on the final netlist (`make reset-x`) | signoff_2 (ce8d130) |
| scan shift through every chain | every bit as expected | 33,113 bits on 32 chains as expected on the final netlist (`make scan-shift`) | signoff_2 (ce8d130) |

## Status

The RTL is frozen at commit ce8d130. The changes since 6f6f7af are the ones that sign-off's rtl
comparison called for: state registers keep their binary code and merged copies are written once,
so that every register of the RTL has its partner in the netlist ([runs/synth_2.rst](runs/synth_2.rst)).
On the routed netlist of ce8d130 (`signoff_2`) the comparison fails only on the 31 registers that the
scan stitching fault below changed. Later RTL changes go through the review table and, once the
design is signed off, through ECO patches. The design is not signed off.

The first full pass reached its verdict. `make signoff` ran from a clean checkout of fd6c3fe and
reused every flow stage from the build folder, since the content of their inputs was unchanged. Its
`signoff run` in both modes ended with `SIGNOFF FAIL`: 20 checks pass, rtl is open, and routing, drc,
lvs, ir, slack, clocks and electrical fail ([runs/signoff_1.rst](runs/signoff_1.rst)). Every miss is
listed in [signoff/pending](signoff/pending) with its figure. Timing, hold, IR drop, coverage and
mutant figures in the table above are still `signoff_1`'s, on the 6f6f7af netlist.

The second pass, on the frozen RTL, ran `make signoff` into an empty build folder at commit 3f59b79
through the final database: tree ([runs/cts_7.rst](runs/cts_7.rst)), global route
([runs/groute_7.rst](runs/groute_7.rst)), two detailed-route iterations with 12,034 violations, 1,507 of
them in lane 0's slice ([runs/route_4.rst](runs/route_4.rst)). The full `signoff run` takes over two
hours, so sign-off groups ran by `--only` on that database ([runs/signoff_2.rst](runs/signoff_2.rst)).
They found a fault in the flow: re-stitching the scan chains in clock-leaf order moved a repair
buffer that also drove functional loads, so 32 registers' next states differ from synthesis (equiv
and rtl fail) and the workload delivers no TLP on that netlist (power and ir end in error). The stage now moves only the buffers that serve `scan_out` alone; a scratch run of
the fixed stage leaves every functional pin on its driver. The own checks on that database: Gray
bus skew on lane 0's write pointer 364.8 ps (limit 150), core_clk insertion 440 ps and skew 105 ps,
all in lane 0's slice.

The cause of lane 0's congestion and slow paths, in every pass so far, is now known: spread into its
slice from a strung-out global placement, its cells were out of order (67,244 um of its own nets
against 15,277 in lane 4). The flow now copies the placement of the lane with the shortest own nets
into every slice, puts each SRAM clock buffer at the macro's pin, and keeps margins in the repair
after the tree. A scratch pass of that flow on the frozen RTL, at 6 threads, met setup on every clock
at global route (core_clk +3.7 ps, was -236.0) with no overflow (was 31), hold -20.1 ps at FF on 132
endpoints ([runs/place_6.rst](runs/place_6.rst)). It has not been routed in detail. The committed
flow at its own thread counts gave the same placement database byte for byte, and early sign-off on
it passes.

Closed:
- Specification, interface, integration notes, verification plan and review table in doc/.
- Murphi models of Ack/Nak replay and of the receive pipeline (`make model`), with their findings in
  [model/FINDINGS.rst](model/FINDINGS.rst), and a Python reference model with its tests.
- RTL of every unit at full size with all 14 macros, and a self-checking top-level bench of 12 runs
  with a link partner model. All runs pass on the RTL and, in `signoff_1`, on the synthesized and
  final netlists of 6f6f7af (gatesim 24 of 24); the bench catches 27 of 30 mutants and 18 of 20
  control mutants. Coverage and mutants run in CI. The workload fails on the `route_4` final netlist
  of the frozen RTL, through the scan fault described above.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS: placement in three global
  passes with every lane slice placed like the best lane, scan stitching, the clock tree with leaf
  balancing, timing repair at SS and FF with margins, global and detailed routing, the final
  database, GDS, SPEF and the hand-off views (`make views`), with a database after every stage.
- The full sign-off run in both modes (`signoff_1`), with lock, design, bench, coverage, mutants,
  gatesim, size, equiv, structure, crossings, placement, macros, grid, power, parasitics, corners,
  sdc, constrained, exceptions and goals passing.
- The project's own checks on the routed database (`signoff_2`): SLVT share, slice density, the
  scan-cell proof, the reset simulation and the scan shift simulation pass; Gray bus skew, core_clk
  insertion and skew miss (listed in signoff/pending). Each check is seen to fail on its bad inputs
  (`signoff_1`).

Open, in the order that closure takes them:
- A routed database of the current flow. The lane template, the SRAM clock buffers at the pin, the
  repair margins and the scan re-stitching fix have run together only in a scratch pass at 6 threads
  through global route ([runs/place_6.rst](runs/place_6.rst)), and the fix of the scan re-stitching
  in a scratch run of the tree stage. The next pass is `make signoff` into an empty build folder;
  equiv and rtl should then pass (listed in signoff/pending until a run shows it).
- Detailed routing is not finished: `route_4` leaves 12,034 violations after two iterations, 1,507
  of them in lane 0's slice, 1,410 in the transmit logic above lanes 5 and 6 and 1,299 along the
  receive macros' east side ([runs/route_4.rst](runs/route_4.rst)); DRC and LVS fail with them
  (`signoff_1`). Detailed routing needed about 57 GB of memory at 12 threads with the 5.4 um M8 and M9
  grid, about 10 GB of it in swap.
- Static IR drop of 12.4% (VDD) and 8.5% (VSS) against 3% in `signoff_1`, worst over the receive
  macros. The M8 and M9 straps now stand at 5.4 um pitch, four times as dense, with feed points on
  every strap under a bump's pad. `signoff_2` could not judge it: the workload behind the power
  figure fails on that final netlist because of the scan fault (no TLP delivered), so power and ir
  ended in error ([runs/signoff_2.rst](runs/signoff_2.rst)).
- Setup on routed parasitics: `signoff_1` missed in lanes 0 and 1 (-256.6 and -100.5 ps) and on
  core_clk (-59.8 ps); `signoff_2` timed only `shift` at TT. The scratch pass met setup on every clock
  at global route with 3.7 ps to spare, and detailed routing cost 20 to 60 ps in earlier passes.
  Hold at FF: -42.0 ps on SRAM write data in `signoff_1`, -20.1 ps on 132 endpoints at global route
  in the scratch pass. The ECO round on the routed wires (`make eco`) is written and has not run.
- Hold in `shift`: with the new constraints, -17.9 ps at TT on 36 endpoints inside domains, in lane 0's
  slice and the tx FIFO (`signoff_2`, was -187.5 ps on 696 endpoints between domains); SS and FF not
  timed with them yet.
- Gray bus skew on lane 0's write pointer (364.8 ps against 150), core_clk insertion (440 ps against
  350) and skew (105 ps against 80), all in lane 0's congested slice (`signoff_2`). The trunk from the
  west edge is not written; the SRAM clock pins now come 10 to 15 ps earlier after the tree.
- `test_mode` buffer tree: built by the scan stage since the first pass; `signoff_2` did not run the
  electrical check, so its slew on a routed database is not measured yet.
- CI took 37.7 minutes on the last landing (aim 20).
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
| `make place` | synthesis and every physical stage through detailed placement |
| `make early` | early sign-off on the detailed-placed database |
| `make scan`, `make cts`, `make groute`, `make route`, `make final` | scan stitching with the `scan_en` and `test_mode` trees, the clock tree with leaf balancing and repair at SS and FF, global routing, detailed routing, and the final database with fill, its DEF and netlists, each on the stage before |
| `make eco` | an ECO round on the routed database: repair on extracted parasitics, then the touched nets routed again (written, not yet run; not yet an input of `make final`) |
| `make gds`, `make spef`, `make views` | the GDS, the SPEF of each corner, and the hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC for both modes) in build/views |
| `make checks`, `make reset-x`, `make scan-shift` | the project's own checks on the final database (Gray buses, clock insertion and skew, SLVT share, slice density) and on the scan cells' Liberty functions behind the `shift` exception, the four-state reset simulation and the scan shift simulation; `checks-cases`, `netlist-cases` and `check-views-cases` run their bad inputs |
| `make signoff` | everything from a clean checkout to GDS and the views, `signoff run` in full with its figures written to runs/signoff.csv, then every own check and its bad inputs (hours, outside CI) |
| `make model` | both Murphi models (not in CI) |
| `make picture` | the layout picture above |

CI (`.ci/run`) installs pytest from PyPI and runs the targets of `make ci`, the flow through global
placement in the background beside the bench, mutants, unit benches and model tests. From a clean
checkout the serial version took 26 minutes on this machine at commit 4151f7b; the parallel one took
37.7 minutes (2,260 s) on the CI machine at commit fd6c3fe.

Detailed routing needs about 57 GB of memory at 12 threads with the 5.4 um M8 and M9 grid
(runs/route_4.rst; 45 GB with the 21.6 um grid, runs/route_2.rst). On a machine of 47 GB add swap
before `make route`. The full `signoff run` on the routed design took 2.6 hours in
`signoff_1`; in `signoff_2` its timing of `shift` at TT alone ran over an hour (runs/signoff_2.rst).
