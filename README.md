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

The design after detailed routing (run `route_19`, RTL of ae1b515, flow of 1fd630b; fill, taps and wires
not drawn), cells coloured by module as the legend gives: receive
macros in the north-west, replay macros in the north-east, eight lane slices in lane order along the
south edge. Written by `make picture` (`scripts/layout_picture.py`) from the final database.

## Targets and results

Figures name the run and the commit they come from. Timing and power rest on the typical-only macro
views, so every timing, power and IR figure is an estimate. The design is flat, so its sign-off
timing is flat timing: one netlist, one set of parasitics, no block models. Layout figures come from
`route_19` ([runs/route_19.rst](runs/route_19.rst)): the ECO and final stages of the flow of 1fd630b
on `route_16`'s routed database (RTL of ae1b515), with the project's own checks. Its sign-off run was
still going when this was written, so its timing, slew and clock rows give the flow's own timing of
the final wires (`6_final_slow.spef` at both corners), named as such; the coverage and mutant rows
come from `route_16`'s sign-off run and the IR row from `route_15`'s. Rows not touched by layout
keep their own runs.

| target | required | measured | run, commit |
|---|---|---|---|
| setup in `func` at SS | WNS 0 at sign-off | +19.1 ps at SS in the flow's own timing, no endpoint below 0 at SS or FF (`route_16` sign-off: +14.3 ps) | route_19, flow's own timing |
| hold in `func` | met | missed: -69.6 ps at FF on 168 endpoints in the flow's own timing, into `u_tx_ingress`'s beat rows, whose parent clock nets the kept leaf splits lengthened (`route_16` sign-off: -99.2 ps at FF; `route_15`: met) | route_19, flow's own timing |
| timing in `shift` | met | not yet read on `route_19`; `route_16` sign-off: setup met, hold missed (-77.8 ps at FF on 23 endpoints) on the split leaves | route_16 sign-off |
| slew and load | at most 320 ps on data pins; Liberty's load limits | load met; slew missed on 5 pins, at most 339.6 ps, on two nets that the ECO's guides did not show (`u_tx_ingress/_11286_`, `net8843`) in the flow's own timing (`route_16` sign-off: 20 pins, 399 ps) | route_19, flow's own timing |
| receive throughput (workload run) | at least 230 Gb/s | 238.3 Gb/s | bench, route_15 sign-off (b8c3fae) |
| lane pins to Ack/Nak decision | at most 24 core cycles | 23.27 cycles at most (mean 19.30, 6,911 TLPs) at -5,300 ppm and 23.22 (mean 19.22, 6,939 TLPs) at +5,300 ppm, from the first lane to carry a bit of a TLP's last DW to the decision in `rx_dll`, taken by a checker bound inside the design outside sign-off ([doc/ppm_skew.rst](doc/ppm_skew.rst)); 36.6 cycles to the Ack DLLP at the pins, against 40 | test=skew at +-5300 ppm, `make ppm-skew`, 39f67fc |
| Ack behind back-to-back transmitted TLPs | behind the TLP in transmission, or one TLP later if `tx_lanes` holds the output at its turn: 40 core cycles plus its words (and the ACK_TIMER spacing) | 32.0 cycles at most, for 48 partner writes behind 11- to 20-DW fabric writes at CTRL[0] 1 and 0 (limits 42 to 51); UpdateFCs at most 39.4 (limit 62) | test=credit, 682bb0f |
| UpdateFC behind a VC0 credit stream | release to the pins within 77 core cycles with all six (VC, type) waiting (credit-loop table: 2 + 9 + 50 + 16); an UpdateFC of each finite (VC, type) within 2,048 cycles plus those 77 | 24.0 cycles at most from `fab_rx` for 6 VC1 writes among 8,400 VC0 TLPs, gaps at most 2,065.9 cycles; the grant of ddee0ee fails it with 223.7 and 2,200.9 | test=credit, test=fc_turns |
| InitFC1 repeat in DL_Init1 | at most 34 us (PCI Express Base Specification, flow control initialization) | at most 45.7 ns in every run, also after a 40 us fabric stall across a link down (`ltssm_link_down` holds the link in Detect until the stored TLPs have left) | every bench run, test=link, 682bb0f |
| skew run: 5,300 ppm and 5 ns of lane skew | every TLP delivered | passes at +5,300 ppm (30.6 us simulated, 6,939 TLPs received and 5,576 sent) and -5,300 ppm (100.7 us, 6,911 and 5,488); no error, Nak or replay | test=skew, 39f67fc |
| cells | about 50,000 (estimate); sign-off ceiling 150,000 after synthesis | 136,902 after synthesis | synthesis of ae1b515 (route_16) |
| SRAMs | 14 | 2 x 256x128, 4 x 128x64, 8 x 64x64 | |
| elastic FIFO depth | 8 to 16, at least 14 for 5 ns of skew | 16; peak fill 12 rows in the skew runs | test=skew, `make ppm-skew`, 39f67fc |
| die area | at most 47,600 um2 | 306.18 x 155.25 um = 47,534 um2, the 301.86 x 150.93 um core fixed at the RTL freeze (54.1% starting utilization on 7d5bf42) | route_6 floorplan (e4b9f4e) |
| SLVT share | at most 35% | 23.3% of standard cells (35,529 of 152,356) | route_19, `make checks` |
| lane slice density | at most 70% | 45.2 to 46.2% per slice | route_19, `make checks` |
| core_clk insertion delay | at most 350 ps | routed, with the trunk: 309.4 ps mean and 425.4 ps largest at SS (missed; `route_16`: 462.2, `route_15`: 352.9), 325.3 ps largest at FF | route_19, `make checks` |
| skew per domain | at most 80 ps | core_clk 150.9 ps at SS and 129.5 ps at FF (missed; `route_16`: 187.1 and 169.8, `route_15`: 71.2 and 56.6); rx_clk 24.3 to 27.1, tx_clk 29.5, apb_clk 12.8 at SS | route_19, `make checks` |
| Gray bus skew and delay at SS and FF | at most 150 ps and 500 ps | 18 buses on routed parasitics; worst skew 89.0 ps and delay 152.7 ps at SS, 55.2 and 80.5 ps at FF (`route_16`: 90.3 ps at SS, `route_14`: 208.7); `make checks` (`scripts/gray_buses.tcl`) | route_19, `make checks` |
| static IR drop | at most 3% per rail | VDD 2.71% (19.0 mV), VSS 1.83% (12.8 mV), fed where the chip's grid lands on our M9 straps (doc/specification.rst, Power feed points); macros at their stated power; `route_14`: 2.46% and 2.44% | route_15 sign-off power and ir |
| line and branch coverage | at least 90% each | passes in route_19's and route_16's runs (figures of route_14's run: 98.9% of lines, 98.0% of branches) | route_19 sign-off coverage |
| mutants caught | 26 of 30 and 14 of 20 | passes in route_16's run, with the same survivor in `rx_queue` as before (`route_15`: 30 of 30 and 19 of 20) | route_16 sign-off mutants |
| no control output unknown after reset | none | none of 22 control bits unknown over 398 samples on the final netlist (`make reset-x`) | route_19 |
| scan shift through every chain | every bit as expected | all 32 chains as expected on the final netlist, 27,121 scan flops, 33,615 bits checked (`make scan-shift`) | route_19 |

## Status

The design is not signed off. The last layout is `route_19` ([runs/route_19.rst](runs/route_19.rst)):
the ECO and final stages of the flow of 1fd630b on `route_16`'s routed database (RTL of ae1b515),
then `make signoff JOBS=13` at 1fd630b, stopped at landing after 4,500 s: lock, size, structure,
design, bench, equiv, coverage, gatesim, DRC, mutants, power, placement, rtl, crossings, grid and LVS
(no short or open) had passed; slack, electrical, clocks, IR and the rest had not reported, so
runs/signoff.csv still holds `route_14`'s figures. Every miss that is known is in [signoff/pending](signoff/pending)
with its figure and cause. Release 1.0 is not marked.

`route_19` keeps what `route_16` reached: the ECO's route ended with no router marker (after nine
iterations), setup is met at SS and FF in the flow's own timing, and every Gray pointer bus is within
89.0 ps bit to bit at SS. The ECO now legalizes each new clock leaf buffer before its repair and
undoes a split whose buffer lands over 3 um from its sinks (8 of 17 undone), and after its global
route it estimates the rerouted nets from their guides and buffers each signal net that misses the
slew or load limit there. Data slew fell from 20 pins at 399 ps (`route_16` sign-off) to 5 pins at
339.6 ps, on two nets whose guides did not show the miss.

Hold at FF still misses, by 69.6 ps on 168 endpoints in the flow's own timing (`route_16`: 99.2 on
195). Five kept splits hang their new buffers on parent clock nets of `u_tx_ingress`, and four of
them stand west of those parents' other loads: the parents' wires grew from 45 to 87 um to 175 to
222 um, every leaf buffer on them sees about 260 ps of input slew at FF, and their flops capture
late. core_clk skew (150.9 ps at SS) and insertion (425.4 ps) miss for the same reason, and 140
register clock pins see more than 60 ps of clock slew at SS (worst 110.6 ps), on the eight leaves
whose splits were undone and on leaves under the lengthened parents.

Open, in the order that closure takes them:
- Hold, clock slew, core_clk skew and insertion, from the leaf splits. Next: a split that does not
  lengthen its parent net (kept only when its buffer stands beside the parent's other loads, or fed
  from beside the old leaf buffer), then the ECO again and sign-off. Not yet tried.
- Data slew on the two nets above: a check of slew on the extracted wires after the ECO's route.
- core_clk insertion also grew by about 35 ps at global route with the trunk's M4 at its minimum
  width (361.9 ps largest at SS, `route_15`: 326.3).
- A full sign-off run recorded on the final database (`route_19`'s was stopped before its timing groups).
- Detailed routing holds 46.7 GB at 12 threads: the 48 GB machine needs swap (40 GB was added by hand).
- Known weaknesses are listed in [doc/integration.rst](doc/integration.rst) and
  [doc/verification.rst](doc/verification.rst). Among them: each DLLP turn costs the transmitter a
  word, so with the partner sending at line rate 16-DW fabric writes filled 73.8% of the link words
  in a testbench probe (89.5% without partner traffic), and 64-DW writes reach only about 77% for a
  reason not yet found.

CI: the last landing's CI took 1,252 s (20.9 minutes), against the aim of 20. The sign-off bench's
twelve runs took 51 s in `route_19`'s sign-off, beside picture and check runs on a loaded machine,
against their 40 s budget (45 s in `route_16`'s).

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
| `make scan`, `make cts`, `make groute`, `make route`, `make final` | scan stitching with the `scan_en` and `test_mode` trees, the clock tree with leaf balancing and repair at SS and FF, global routing, detailed routing, and the final database on the ECO stage's database: cells on setup paths within 10 ps at SS swapped to their SL twins on extracted parasitics (`flow/vt_swap.tcl`, no wire moved), then fill, its DEF and netlists; each on the stage before |
| `make eco` | the ECO round on the routed database, the final stage's input: Gray source flops onto one clock leaf, constant nets tied, clock trunk buffers off the ends of the supply rails, clock leaves with slow edges split in two clusters (each new leaf buffer legalized at once, and the split undone if it lands over 3 um from its sinks), slew, load, setup and hold repair on extracted parasitics (margins 10 ps for setup, 15 ps for hold), slew and load again on placement estimates, legalization of what changed, then slew and load on the global-route guides of the nets routed again (a buffer halfway along each signal net that misses, up to three rounds), then the whole design routed again from its guides (up to 30 router iterations) |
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
passed. The last landing's CI took 20.6 minutes (1,234 s); the aim is 20.

Detailed routing holds 46 to 48 GB at 12 threads (`route_9`, `route_13`) and peaks at 46.8 GB at 8 threads
(`ROUTE_THREADS=8`, `route_10`): on a machine of 48 GB add swap (32 GB served, 40 GB on `route_13`) before `make route`.
On `route_19` the ECO and final stages on `route_16`'s routed database took 107 min of stage time (the ECO 96.3 min). On `route_16` the flow from an empty build folder took 3 h 37 min of stage time (the ECO stage 106 min, its route 87 min), and the full `signoff run` at `-j 13` beside the views had run 4,428 s at landing with slack done and IR, clocks and routing still going. On `route_15` the flow from an empty build folder took 3 h 32 min of stage time (4 h 28 min of wall time with the failed first ECO), and the full `signoff run` at `-j 13` beside the views had run 8,017 s (IR drop of VSS alone 54 minutes) with routing, goals and record still going. On `route_14` the flow from an empty build folder took 3 h 14 min (bench runs beside its first hour) and the full `signoff run` 2 h 12 min beside the views. On `route_13` the flow from an empty build folder to the final database took 2 h 40 min (routing stage
19.8 min, ECO stage 86.9 min) and the full `signoff run` 2 h 8 min beside the views, 4 h 48 min in all.
The flow to the routed database took 1 h 50 min on `route_9` (8 threads a stage, 12 for routing),
synthesis included, and GDS, parasitics and the final stage about 6 minutes more. The full `signoff
run` on it took 2 h 26 min at `-j 6`, with the views and own checks beside it; on `route_11`, 2 h 12 min
at `-j 10` (`make signoff JOBS=10`), its IR group slowed by swap from a router trial beside it. With
`route_11`'s repair after the tree (16.3 min) and global route (28.6 min), the flow from an empty build
folder comes to about 2 h 10 min, so a release run (flow, then sign-off with the views beside it) takes
about 4 h 20 min on this machine; that sum is of stage times from two passes, not one measured run.
