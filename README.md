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

The design at global route (run `groute_4`, cells coloured by module; fill, taps and wires not
drawn): receive macros in the north-west, replay macros in the north-east, eight lane slices in lane
order along the south edge. Written by `scripts/layout_image.tcl` from the stage's database.

## Targets and results

Figures name the run and the RTL commit they come from. Timing rests on the typical-only macro views,
so every timing figure is an estimate. The design is flat, so its sign-off timing is flat timing: one
netlist, one set of parasitics, no block models.

| target | required | measured | run, commit |
|---|---|---|---|
| core_clk setup at SS | 0.941 ns, WNS 0 at sign-off | -1.4 ps (2 endpoints) after the tree and repair on placement parasitics; -24.0 ps (102 endpoints) on global-route parasitics; not timed on routed wires | cts_5, groute_4 (6f6f7af) |
| hold at FF | met | met on every clock after repair (placement parasitics); core_clk -18.0 ps (57 endpoints) and rx_clk0 -0.6 ps on global-route parasitics | cts_5, groute_4 (6f6f7af) |
| rx_clk0-7, tx_clk, apb_clk setup at SS | met | met after repair; rx_clk0 -62.3 ps (5 endpoints) on global-route parasitics, tx_clk +44.5 ps | cts_5, groute_4 (6f6f7af) |
| receive throughput (workload run) | at least 230 Gb/s | 238.3 Gb/s | test=workload, 6f6f7af |
| lane pins to Ack/Nak decision | at most 24 core cycles | at most 31.6 cycles to the Ack DLLP at the pins, against 40 (24 plus 16 for the transmit path); the decision itself is not visible at the ports | test=skew at +-5300 ppm, 959688b |
| skew run: 5,300 ppm and 5 ns of lane skew | every TLP delivered | passes at +5,300 and -5,300 ppm; 100 us at -5,300 ppm without partner elastic buffer over- or underflow | test=skew, 959688b |
| cells | about 50,000 (estimate) | 134,402 after synthesis (synth_2, ce8d130); 141,958 logic cells, 2,085 tree buffers, 14 macros and 6,731 taps after the tree and repair | synth_2 (ce8d130), cts_5 (6f6f7af) |
| SRAMs | 14 | 2 x 256x128, 4 x 128x64, 8 x 64x64 | |
| elastic FIFO depth | 8 to 16, at least 14 for 5 ns of skew | 16 | |
| SLVT share | at most 35% | 23.3% of cells after placement and resizing; 23.7% on the `groute_3` database (`make check-slvt`); not yet checked on a routed database | place_3, groute_3 (6f6f7af) |
| outline | 2:1 at 54% starting utilization | 301.86 x 150.93 um core at 54%; 63.3% after the tree and repair (`make check-density`, groute_3) | groute_3 |
| lane slice density | at most 70% | 44.6 to 45.3% after the tree and repair (`make check-density`), from a starting density of 40% | groute_3 |
| core_clk insertion delay | at most 350 ps | 348.6 ps mean, 388.8 ps largest at SS on placement parasitics (missed); 360.8 mean, 405.3 largest on global-route parasitics. The latest leaves drive an SRAM clock pin and about 30 `vc_arbiter` flops | cts_5, groute_4 |
| skew per domain | at most 80 ps | core_clk 54.8 ps at SS and 43.3 at FF on placement parasitics, 66.9 and 55.1 on global-route parasitics; rx_clk 16 to 31, tx_clk 26.3, apb_clk 5.0 at SS on global-route parasitics; not measured on routed wires | cts_5, groute_4 |
| Gray bus skew and delay at SS and FF | at most 150 ps and 500 ps | 138.7 and 220.0 ps at SS, 76.0 and 110.9 at FF, placement parasitics of an earlier tree (not on routed wires yet) | cts_2 |
| static IR drop | at most 3% per rail | not measured: the design is not yet routed to the end | |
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
- Constraints for `func` and `shift`, and the flow from synthesis through placement (three global
  placement passes, the last with the lanes held in their slices), scan stitching, the clock tree
  with leaf balancing, timing repair, global routing and detailed routing, with a database after
  every stage.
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
- The first full pass to GDS and sign-off is not finished. Detailed routing of the `groute_4`
  database ran three iterations at 12 threads (73, 91 and 63 minutes, about 45 GB with swap) and
  wrote its database with 89,909 violations, mostly end-of-line keep-out and shorts on M2 to M4 in
  lane 0's slice and along the receive macros' east side ([runs/route_2.rst](runs/route_2.rst)).
  `DETAIL_ROUTE_END_ITER = 2` was meant as two iterations, but the router counts its last iteration
  from 0. The final database, GDS, SPEF, IR drop, the views and the full `signoff run` in both modes
  were not reached in the session, so there are no signoff/pending rows from a full run. The own
  checks (`make checks`, `reset-x`, `scan-shift`) have not run on a routed netlist. The machine
  (47 GB) needs about 48 GB of swap to route the design; the swap files were added by hand and are
  not part of the flow.
- Sign-off checks run ahead of routing on a stand-in (the global-route database under a scratch
  configuration, the netlist being the routed one's less fill): size and equiv pass; structure and
  crossings pass after the register map's constant bits and the crossing table were listed in
  signoff/pcie_port.toml; gatesim failed all 24 items, because the bench scored outputs in the
  first core edges of the power-on reset, which the reset scheme leaves undefined; with that fixed in
  tb/ it passes 24 of 24. rtl failed there with 5 registers that differ and 7,865 unmatched, because
  synthesis had recoded state registers to one-hot and merged registers that held the same value.
  The RTL now keeps every register through synthesis, and rtl passes on the synthesized netlist of
  ce8d130, with 109 of 83,982 compare points resting on its random runs
  ([runs/synth_2.rst](runs/synth_2.rst)). The routed database predates that RTL.
- core_clk misses its insertion target: 388.8 ps largest at SS on placement parasitics and 405.3 ps
  on global-route parasitics, against 350. The latest leaves each drive an SRAM clock pin and about
  30 flops. Skew is within 80 ps at both stages ([runs/cts_5.rst](runs/cts_5.rst),
  [runs/groute_4.rst](runs/groute_4.rst)). The trunk is not written.
- Setup and hold are not closed on global-route parasitics (core_clk -24.0 ps setup at SS and
  -18.0 ps hold at FF, rx_clk0 -62.3 ps setup on 5 endpoints). The ECO round on the routed wires
  (`make eco`, [flow/eco.tcl](flow/eco.tcl)) is written and has not run.
- Global routing ends with 25 overflow, all in one gcell column of lane 0's slice. The north-east
  corner, which held 459 of 480 congested tiles before, is clear since global placement spreads the
  rest again once the lanes sit in their slices ([runs/place_3.rst](runs/place_3.rst)).
- A scratch timing session of the `shift` constraints on an earlier repaired tree showed hold misses
  at FF on D pins of cross-domain paths, which share the one test clock in that mode, and on outputs
  launched early against the test clock's mean arrival. Only the full sign-off run can judge them;
  no fix is in yet.
- The stage summary's cell count (`report_cell_counts` in flow/clock_report.tcl) counts only hold
  buffers named at the top level (1,776 of 4,402 in `cts_5`).
- CI took 47 minutes on the last landing (aim 20). CI now runs the flow through placement beside the
  bench targets; the time of that change is not measured yet.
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

CI (`.ci/run`) installs pytest from PyPI and runs the targets of `make ci`, the flow through global
placement in the background beside the bench, mutants, unit benches and model tests. From a clean
checkout the serial version took 26 minutes on this machine at commit 4151f7b and 47 minutes on the
CI machine at the last landing.

Detailed routing needs about 45 GB of memory at 12 threads (runs/route_2.rst). On a machine of 47 GB
add swap before `make route`.
