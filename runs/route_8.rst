Eighth pass: lane members legalized inside their slices, hold repaired at global route
=====================================================================================

``make route`` then ``make signoff`` at commit a238661 (RTL as at 7d5bf42) into an empty build folder
on a new machine (15 cores, 48 GB, 32 GB of swap added by hand), synthesis included, 8 threads a stage
and 12 for global and detailed routing. New against ``route_7``: every lane-region member is moved
onto whole sites inside its own box before each legalization (commit 7ad0b44, the cause of
``route_7``'s corner piles), and hold is repaired on global-route parasitics at both corners with a
15 ps margin, the buffers legalized and routed incrementally (commit d985450).

Stage times (minutes, from the flow's ``.time`` files): synthesis 4.3, floorplan steps 0.2 each and
the grid 1.7, global placement 4.3, resize 1.2, detailed placement 0.9, scan 1.3, tree 5.4, repair
after the tree 10.0, global route 19.8 (5.6 GB), detailed route 56.4 (46.7 GB resident), final 2.5.
Synthesis to the routed database took 1 h 48 min; GDS and parasitics a few minutes more.

Global route (``5_1_global_route.txt``)::

    core_clk  slow   20493      281.7      307.3      338.4       56.7     (arrival min, mean, max, skew, ps)
    core_clk  fast   20493      191.8      208.7      240.0       48.2
    core_clk  setup slow       -40.7      -1960.7       81
    core_clk  hold  fast        11.6          0.0        0
    (every other clock met setup and hold at both corners)

Detailed route, three iterations at 12 threads: 50,677, 9,564 and 7,952 markers (``route_5``: 54,330
and 12,737 after two; ``route_7``: 77,706 and 32,857), 16.6, 22.7 and 14.1 minutes, peak 47.8 GB
with swap in use. The last iteration::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    259      0    225      0     23      0     15      0
    EOL                  0    460      0    129      0    206      0     39      0      9      0      1
    Metal Spacing      287    133      0    656      0    171      0     37      0     10      0      1
    Recheck             16    374      0    265      0     30      0      0      0      0      0      0
    Rect Only            0      0      0      0      0     64      0     48      0      0      0      0
    Short                0    353     11    221      1    194      4     45      1     13      0      0
    eolKeepOut           0   2064      0    446      0    916      0    184      0     39      0      1

The markers of ``5_2_route_drc.rpt`` by the module of their first net: ``u_rx_link`` 2,457,
``u_tx_lanes`` 1,771, the eight lane slices 869 together, ``u_rx_queue`` 540, ``u_tx_dll`` 485,
``u_tx_ingress`` 298, the order queues 234, the supply nets 174. By 20 um tile the densest are
(220, 60) 782, (120, 120) 623, (120, 100) 590 and (220, 40) 489: the framer of ``u_rx_link`` around
(120 to 160, 100 to 140) and ``u_tx_lanes`` around (200 to 260, 40 to 80), the same two XOR-dense
units that ``route_5`` named. The lane band no longer carries corner piles (869 markers in all eight
slices against 20,486 in ``route_7``).

Sign-off on this database
-------------------------

``make signoff`` ran ``signoff run`` in full (``build/signoff/full``, ``-j 10``) with the views and the
own scripts beside it. At this landing the run had not ended: its timing group works through one
corner at a time, and each ``shift`` corner took about an hour (most of it writing the path table).
Groups that had ended::

    PASS  lock, size, structure, bench (25), design (14), placement, equiv (6), coverage, grid (7),
          gatesim (24 of 24), mutants, macros (15 of 15)
    OPEN  lvs    6 of 7: 480 shorts in the traced GDS (VDD to VSS among them)
    OPEN  drc    3 of 15 in 100 of 496 sampled windows: M4.S.2 164, V4.S.1-2-3 55, M5.S.2 40,
                 M4.AUX.3 38, M4.S.1 38 and 7 more rules, most near (128 to 142, 115 to 126)
    FAIL  rtl    7 of 8: every register matches; the one failure is that nothing fails under the
                 pending row pcie_port:rtl:registers any more, so that row is removed

Timing reports written by then (``timing/MODE/CORNER``):

- ``func`` at SS: setup -36.1 ps on core_clk, 5 endpoints, all from the rx_queue's first stage
  (``s1_units[1]``, ``s1_start[0]``) into pair 1's write buffer (``g_pair[1].u_buffer`` stored
  entries 0 to 2); hold met, +30.0 ps worst. Slew over 320 ps on 44 pins, worst 697 ps on
  ``u_tx_dll/_20842_/A1`` (one high-fanout net of ``u_tx_dll``); capacitance 23.35 fF against 23.04
  on ``u_rx_queue/g_bank[1].u_buffer/_2030_/Y``.
- ``shift`` at SS and TT: setup met (+6,287 ps at SS), hold met (+30.0 ps at SS, +13.3 ps at TT).
- ``func`` at TT and FF and ``shift`` at FF, the clocks, electrical, power and ir groups had not
  reported at this landing; hold at FF on routed parasitics is therefore not judged here.

What it decided
---------------

The legalization fix removed the lane band's share of the markers: 7,952 after three iterations is
the fewest of any pass, and detailed routing now takes under an hour. The remaining markers sit in
the framer of ``u_rx_link`` and in ``u_tx_lanes``, where the pins are densest; the next placement step
is lower local density there (padding of two sites or a partial placement blockage over those units),
judged on the router's markers. Hold repair at global route left no hold miss at SS in either mode on
routed parasitics (``route_5``: -21.8 ps at SS); it cost 40.7 ps of setup at global route, of which
36.1 ps remain routed on the rx_queue write-buffer paths.
