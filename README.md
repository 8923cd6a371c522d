# pcie_port

`pcie_port` is the receive lanes, data link layer and receive queues of one x8 PCIe Gen5 root port,
built flat in ASAP7 for a core clock of 1.0625 GHz (0.941 ns) at SS, 0.63 V, 100 C. It takes eight
PIPE lanes of 32 raw bits per recovered clock from the PHY on the south edge, aligns, descrambles and
deskews them, checks each TLP's LCRC and sequence number, and holds received TLPs per VC in 12 SRAM
macros until the fabric on the north edge takes them over a 256-bit payload and 128-bit header link.
TLPs from the fabric are credit-gated, numbered, kept for replay in two more SRAM macros, framed,
scrambled and handed to the PHY on `tx_clk`. The specification is in [doc/](doc/index.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Design at global route](runs/layout_groute.png)

The design at global route (run `groute_3`, cells coloured by module; fill, taps and wires not
drawn): receive macros in the north-west, replay macros in the north-east, eight lane slices in lane
order along the south edge, each filled to about 45%. Written by `scripts/layout_image.tcl` from the
stage's database.

## Targets and results

Figures name the run and the RTL commit they come from. Timing rests on the typical-only macro views,
so every timing figure is an estimate. The design is flat, so its sign-off timing is flat timing: one
netlist, one set of parasitics, no block models.

| target | required | measured | run, commit |
|---|---|---|---|
| core_clk setup at SS | 0.941 ns, WNS 0 at sign-off | -16.3 ps (2 endpoints) after the tree and repair on placement parasitics; -348.9 ps (389 endpoints, most in `rx_queue`, `tx_dll` and `tx_ingress`) on global-route parasitics | cts_4, groute_3 (6f6f7af) |
| hold at FF | met | core_clk -2.7 ps (2 endpoints) on placement parasitics; -88.6 ps (183 endpoints, about half in `tx_ingress`) and rx_clk0 -2.6 ps on global-route parasitics | cts_4, groute_3 (6f6f7af) |
| rx_clk0-7, tx_clk, apb_clk setup at SS | met | rx and apb met; tx_clk +0.3 ps after repair, -21.7 ps (7 endpoints) on global-route parasitics | cts_4, groute_3 (6f6f7af) |
| receive throughput (workload run) | at least 230 Gb/s | 238.3 Gb/s | test=workload, 6f6f7af |
| lane pins to Ack/Nak decision | at most 24 core cycles | at most 31.6 cycles to the Ack DLLP at the pins, against 40 (24 plus 16 for the transmit path); the decision itself is not visible at the ports | test=skew at +-5300 ppm, 959688b |
| skew run: 5,300 ppm and 5 ns of lane skew | every TLP delivered | passes at +5,300 and -5,300 ppm; 100 us at -5,300 ppm without partner elastic buffer over- or underflow | test=skew, 959688b |
| cells | about 50,000 (estimate) | 133,681 after synthesis; 144,887 standard cells and 6,731 taps after the tree and repair | cts_4, 6f6f7af |
| SRAMs | 14 | 2 x 256x128, 4 x 128x64, 8 x 64x64 | |
| elastic FIFO depth | 8 to 16, at least 14 for 5 ns of skew | 16 | |
| SLVT share | at most 35% | 23.7% of standard cells (`make check-slvt` on the global-route database) | groute_3, 6f6f7af |
| outline | 2:1 at 54% starting utilization | 301.86 x 150.93 um core at 54%; 63.3% after the tree and repair (`make check-density`) | groute_3 |
| lane slice density | at most 70% | 44.6 to 45.3% after the tree and repair (`make check-density`), from a starting density of 40% | groute_3 |
| core_clk insertion delay | at most 350 ps | 332.7 ps mean, 376.3 ps largest at SS on placement parasitics (missed); 350.3 mean, 478.7 largest on global-route parasitics, the late ones on gated leaves of `tx_ingress` and `tx_dll` in the north-east corner | cts_4, groute_3 |
| skew per domain | at most 80 ps | core_clk 60.6 ps at SS and 37.2 at FF on placement parasitics, 152.9 and 134.6 on global-route parasitics (missed); rx_clk0 33.5, tx_clk 25.1, apb_clk 7.9 at SS on global-route parasitics | cts_4, groute_3 |
| Gray bus skew and delay at SS and FF | at most 150 ps and 500 ps | 138.7 and 220.0 ps at SS, 76.0 and 110.9 at FF, placement parasitics of an earlier tree (not on routed wires yet) | cts_2 |
| static IR drop | at most 3% per rail | not measured: detailed routing had not finished | |
| line and branch coverage | at least 90% each | 98.8% of lines, 98.0% of branches | signoff coverage, 4151f7b |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | signoff mutants in a clean CI checkout, 4151f7b |
| no control output unknown after reset | none | none of 22 control bits unknown over 398 samples (`make reset-x`, synthesized netlist) | 6f6f7af |
| scan shift through every chain | every bit as expected | 33,078 bits on 32 chains as expected (`make scan-shift`, stitched database of an earlier placement); not yet run on a routed netlist | 959688b flow |

## Status

The RTL is frozen at commit 6f6f7af: later changes to it go through the review table and, once the
design is signed off, through ECO patches. The design is not signed off.

Closed:
- Specification, interface, integration notes, verification plan and review table in doc/.
- Murphi models of Ack/Nak replay and of the receive pipeline (`make model`), with their findings in
  [model/FINDINGS.rst](model/FINDINGS.rst), and a Python reference model with its tests.
- RTL of every unit at full size with all 14 macros, and a self-checking top-level bench of 12 runs
  with a link partner model. All runs pass, and the bench catches 27 of 30 mutants and 18 of 20
  control mutants. Coverage and mutants run in CI.
- Constraints for `func` and `shift`, and the flow from synthesis through scan stitching, the clock
  tree with leaf balancing, timing repair and global routing, with a database after every stage.
  The early sign-off run on the repaired tree's database passes (lock, taps, exceptions, constrained,
  sdc), and so do the sign-off groups lock, design, bench, coverage, mutants and size on the frozen
  RTL (`signoff run --only` of those groups), both at commit 19616cf.
- 32 scan chains stitched by location within each domain, with a buffer tree on `scan_en`; the scan
  shift simulation passes on the stitched netlist.
- The four-state reset simulation passes on the synthesized netlist, after it found `fab_rx_sop`,
  `fab_rx_eop` and `fab_rx_vc` without a reset.
- The project's own checks for Gray buses, clock insertion and skew, SLVT share and slice density,
  each seen to fail on its bad inputs; GDS streaming and the hand-off views (`make views`) written
  and tried on an unrouted database.

Open:
- The first full pass to GDS and sign-off is not finished: detailed routing of the `groute_3`
  database ran out of memory (49 GB at 12 threads) 55 minutes into its first iteration, with
  100,229 violations at 60% of it ([runs/route_1.rst](runs/route_1.rst)). So there is no routed
  database yet, and no GDS of a routed design, no extracted SPEF, no IR drop, no views of a routed
  design, no full `signoff run` in either mode and no signoff/pending rows from one. The own checks
  (`make checks`, `reset-x`, `scan-shift`) have not run on a routed netlist.
- core_clk misses both clock targets on global-route parasitics: 478.7 ps largest insertion against
  350 and 152.9 ps skew against 80 at SS ([runs/groute_3.rst](runs/groute_3.rst)). On placement
  parasitics, leaf balancing had brought the skew to 60.6 ps ([runs/cts_4.rst](runs/cts_4.rst)); the
  late sinks on routed estimates all sit on 15 gated leaf nets in the congested north-east corner.
  The largest insertion also misses on placement parasitics (376.3 ps); the trunk is not written.
- Setup and hold are not closed on global-route parasitics (core_clk -348.9 ps setup at SS, -88.6 ps
  hold at FF). Repair at global route was tried and stopped (each repeater made the router maze-route
  again; [runs/groute_3.rst](runs/groute_3.rst)). The ECO round on the routed wires (`make eco`,
  [flow/eco.tcl](flow/eco.tcl)) is written and has not run.
- Global routing ends with 584 overflow after ten iterations, nearly all in the north-east corner over
  `tx_ingress`, whose tiles are 84 to 98% full after repair, and the rest in lane 0. The cause is in
  global placement: with the lane band blocked and the lane cells still counted above it, the placer
  raised its density from 70% to 86% (GPL-0302), and the corner kept that density after the lane
  cells moved into their slices ([runs/groute_3.rst](runs/groute_3.rst)).
- A scratch timing session of the `shift` constraints on the repaired tree, with placement parasitics,
  showed hold misses at FF on D pins of cross-domain paths, which share the one test clock in that
  mode, and on outputs launched early against the test clock's mean arrival. Only the full sign-off
  run can judge them; no fix is in yet.
- Known weaknesses and what the bench does not test yet are listed in
  [doc/verification.rst](doc/verification.rst).

## Using it

The tools are the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with its
ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and rumur (for `make
model` only). `build/` holds every generated file and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage by `signoff`, the unit benches, the model tests, the flow through global placement with its checks, the floorplan check and the view checks with their bad inputs, and early sign-off on the placed database |
| `make bench` | `signoff run signoff/pcie_port.toml --only lock,design,bench` |
| `make place` | synthesis and every physical stage through detailed placement |
| `make early` | early sign-off on the detailed-placed database |
| `make scan`, `make cts`, `make groute`, `make route`, `make final` | scan stitching with the `scan_en` tree, the clock tree with leaf balancing and repair at SS and FF, global routing, fill and detailed routing, and the final database, DEF and netlists, each on the stage before |
| `make eco` | an ECO round on the routed database: repair on extracted parasitics, then the touched nets routed again (written, not yet run; not yet an input of `make final`) |
| `make gds`, `make spef`, `make views` | the GDS, the SPEF of each corner, and the hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC for both modes) in build/views |
| `make checks`, `make reset-x`, `make scan-shift` | the project's own checks on the final database, the four-state reset simulation and the scan shift simulation; `checks-cases`, `netlist-cases` and `check-views-cases` run their bad inputs |
| `make signoff` | everything from a clean checkout to GDS and the views, `signoff run` in full, then every own check and its bad inputs (hours, outside CI) |
| `make model` | both Murphi models (not in CI) |
| `make picture` | the placement picture above |

CI (`.ci/run`) installs pytest from PyPI and runs the targets of `make ci` one after another. From a
clean checkout it took 26 minutes on this machine (commit 4151f7b): 8 for the bench and mutants, 1 for
the unit benches, 12 for the flow through global placement and its checks, 5 for early sign-off.
