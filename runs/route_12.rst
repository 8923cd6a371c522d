Twelfth pass: the ECO stage routes the design again and becomes the final stage's input
=====================================================================================

What ``route_11`` left, read again
---------------------------------

- The ECO stage's repair on extracted parasitics read sign-off's slack to the digit and closed setup
  and hold, but its incremental detailed route (which keeps the wires of every untouched net) ended
  its first iteration with 7.2 million markers, 33,006 nets with a pin that no wire reaches and a
  crash. The router's own note for a routed block (``signoff help closing``, ASAP7 at 20,000 cells
  and more) reports the same kind of fault on untouched nets, and that routing the whole block again
  from its kept guides served, with slack within 7 ps of the repaired figures.
- The worst VSS drop, 21.1 mV (3.007%), read from sign-off's ``ir/VSS.voltage.csv``: along the rail
  at y 78.84 um the drop rises from 3.6 mV at x 250.8 um to 21 mV at the row end at 259.4, while the
  rails beside it read 2.4 mV. ``ir/VSS.current.csv`` shows the last V2 to V4 stack of that rail at
  x 250.80 um: east of it the row ends at the replay macros before the next M5 strap of the net
  (10.8 um pitch), so the last 8.6 um of rail are fed from one end, and the BUFx24 trunk buffers
  ``clkbuf_trunk_gate_feed_6`` and ``clkbuf_trunk_2_6`` stand 7.7 um out on it. The drop is the M1
  and M2 rail's resistance under their current, not the upper grid or the feed model.
- Clock-pin slew: the framer's leaf (82.2 ps at TT on 9 pins) and four other leaves are each one
  BUFx12, the tree's largest leaf cell, on 30 flops over 37 x 14 to 57 x 26 um. At SS the same pins
  read 6 to 12% more than at TT (87.2 ps on the framer's leaf, 67.9 ps on a tx_clk leaf).
- Shift-mode hold at FF (-4.2 ps on 3 endpoints) is on the same paths, at the same figure, as
  ``func``'s (the write buffer of ``g_pair[0]`` into ``u_macro_lo/wdata_in[23]``, -4.18 ps in both), so
  ``func``'s hold repair covers it.

Changes (commits 3031332, 061308b, 3a7ab9a)
-------------------------------------------

1. ``flow/eco.tcl``: after the repair and the legalization of the new and resized cells, the touched
   nets go through incremental global routing as before; then the wires of every other signal net
   are destroyed too, access points are computed anew for every cell, and the design is routed in
   detail from the guides (three iterations, ``ECO_ROUTE_ITERATIONS``). The stage is the final stage's
   input (``flow/Makefile``).
2. Setup and hold margins of the ECO's repair: 10 ps each (``ECO_SETUP_MARGIN_PS``,
   ``ECO_HOLD_MARGIN_PS``; hold was 5), for the change of the wires in the new route.
3. ``flow/clock_leaves.tcl``: every clock leaf whose register sinks read more than 60 ps at SS
   (``ECO_CLOCK_SLEW_PS``) gets a sibling buffer of the same cell on the same parent net, which takes
   the half of the sinks on the far side of the median along the leaf's longer extent; a Gray bus's
   source flops stay on their leaf.
4. ``flow/rail_stubs.tcl``: every clock trunk buffer that stands on a rail stub (no via stack of the
   net between it and the row end) farther than 2.7 um from the last stack is moved to 2.7 um from it
   (``ECO_RAIL_STUB_UM``), ahead of the repair, and legalized with the new cells.

The pass starts from ``route_11``'s routed database (``5_2_route.odb``): nothing before the ECO stage
changed. ``make eco`` at 12 threads, alone on the machine.

The ECO stage
-------------

Its log (``5_3_eco.log``) and summary (``5_3_eco.txt``)::

    before:  core_clk setup slow -10.7 ps (20 endpoints, TNS -55.6)    hold fast -6.2 ps (15)
    join_gray_launch_leaves: 18 buses, 25 source flops moved onto their bus's main leaf
    tie_constant_nets: 0 constant nets spanning more than 20 um tied
    split_slow_clock_leaves: 1792 leaves examined, 5 split at 60 ps
      clknet_leaf_12_clknet_trunk_5_46 (the framer's, 87.2 ps): 15 sinks to clkbuf_split_5
      clknet_leaf_1_tx_clk (65.1 ps): 11 sinks to clkbuf_split_1 (the read pointer's 4 flops stay)
      clknet_leaf_5_tx_clk (67.9 ps), clknet_leaf_8_tx_clk (62.8 ps),
      u_tx_ingress g_beat[4] row leaf (63.3 ps): 15 sinks each
    move_trunk_buffers_off_rail_stubs: 51 trunk buffers examined, 6 moved
    repair_design: 4 buffers for 1 slew and 4 load misses, 1 cell resized
    repair_timing -setup (margin 10 ps): 54 endpoints, 7 cells resized, 1 cloned: WNS -10.7 to +11.2 ps
    repair_timing -hold (margin 10 ps): 214 endpoints, 210 hold buffers: -6.2 to +10.0 ps
    after the repair, new nets on wire-load estimates:
             core_clk setup slow +11.2 ps                             hold fast +10.0 ps
    legalization: 221 cells, largest move 12.9 um, HPWL +0.03%
    233 new, moved or resized cells; wires of 285 nets destroyed; 478 nets through incremental
    global routing; wires of 150,188 more nets destroyed, routed again from their guides

The legalizer did not keep every trunk buffer where the stub step put it: around the targets the
rows are full, and with every old cell locked it took the nearest free site. Centres (a BUFx24 is
1.62 um wide): ``clkbuf_trunk_2_6`` at x 255.15 um, 4.35 um from the stack and two rows further
south (it shared the rail at y 78.84 with ``clkbuf_trunk_gate_feed_6`` before); but
``clkbuf_trunk_gate_feed_6`` at 258.17 and ``clkbuf_trunk_gate_6_61`` at 258.39 stay on their stubs
(from 258.50), and ``clkbuf_trunk_pin`` went from 3.13 to 9.50. The step moves a cell only as far as
a free site allows, so it does not close the case by construction; a via stack at each row end beside
a macro would, and needs a new floorplan.

The ECO stage's detailed route (the whole design from its guides, 12 threads), from its log::

    iteration 0: 50,202 markers, 19.9 min     (route_11's routing stage: 49,889, 18.3 min)
    iteration 1:  9,486 markers, 26.0 min     (9,374, 23.8 min)
    iteration 2:  8,534 markers, 14.8 min     (8,230)
    detailed route 60.7 min, peak 47.8 GB in the router's count (swap up to 20 GB in use);
    the stage 78.9 min, 46.7 GiB peak resident by time; check_antennas 0 net and 0 pin violations

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    261      0    230      0     22      0     13      0
    EOL                  0    515      0    168      0    216      0     43      0      4      0      1
    Metal Spacing      335    169      0    680      0    181      0     37      0      3      0      1
    Recheck             14    315      0    211      0     17      0      0      0      0      0      0
    Rect Only            0      0      0      0      0     57      0     28      0      0      0      4
    Short                0    378     12    212      6    214      8     47      0     16      1      2
    eolKeepOut           0   2310      0    554      0   1024      0    198      0     24      0      3

By the module of each marker's first net (``5_3_eco_drc.rpt``): ``u_rx_link`` 2,712, ``u_tx_lanes``
1,922, the lane slices 1,022, top-level nets 935, ``u_rx_queue`` 679, ``u_tx_dll`` 483,
``u_tx_ingress`` 370; by 20 um tile (220, 60) 829, (120, 120) 768, (120, 100) 634, (220, 40) 428:
the same places and nearly the same count as ``route_11``'s routing stage (8,230), as a route from the
same guides should give. So the stage now ends with a database, and the routing, DRC and LVS misses
are the routing stage's, unchanged.

What the markers sit on: the cells of the final database counted per 20 um tile (fill, taps and
macros left out; a scratch script, not committed). Over the 124 tiles with cells the mean is 47.2% of
the area in cells and 10.9 signal pins per um2; the six tiles with the most markers hold 16.6 to 19.1
pins per um2 at 52.6 to 66.6% cell area, each of one unit's logic (``u_tx_lanes`` at (220, 60),
(220, 40) and (240, 60); ``u_rx_link`` at (120, 120), (120, 100) and (140, 120)). The markers follow the
pin density more than the cell area, but not pin density alone: the tile (40, 40) in the lane slices
holds 19.4 pins per um2 and few markers.

The own checks on the final database
------------------------------------

``make final gds spef`` and ``make checks`` on the ECO stage's database (commit 3a7ab9a's flow):

- Gray buses at SS: worst skew 153.5 ps on lane 5's read pointer (at most 150, missed; ``route_11``
  154.0), largest delay 236.1 ps; at FF 85.9 and 118.5 ps (met).
- core_clk insertion at SS: 359.2 ps mean and 394.9 ps largest (at most 350, missed, 27 ps more than
  ``route_11`` on every sink alike), skew 67.7 ps; tx_clk skew 42.3 ps.
- The views were built and read back, and every bad-input case of the view checks failed as it must.

The uniform 27 ps were traced to the rail-stub step: it moved ``clkbuf_trunk_pin``, the first buffer
after the core_clk pin, from x 3.13 to 9.50 um, and the net ``clknet_trunk_pin`` from it to
``clkbuf_trunk_root_1`` was routed again over 73 um with 8.7 fF more and 21.6 ps more wire delay at
SS; every core_clk sink lies behind that net. Commit 236d20e leaves that buffer where the trunk
script put it.

The full ``signoff run --record`` on this database had passed lock, size, gatesim (24 of 24), rtl,
placement and grid by 1,581 s when the machine was stopped; it did not finish, so ``route_12`` has no
sign-off verdict and no row in ``runs/signoff.csv``. The release run, which must follow a recorded
run, did not run.

What it decided
---------------

- The ECO stage ends with a database: the incremental routing fault of ``route_11`` is avoided by
  routing the whole design again from the guides, at the cost of a second full detailed route.
- Moving clock trunk buffers is not free: the pin buffer's move cost 27 ps of insertion (236d20e),
  and the legalizer left two of the six moved buffers on their stubs.
- Every detailed route so far ran three iterations. The router's schedule (``FlexDR::strategy()`` in
  OpenROAD's detailed router) spends its first three on full rip-up passes and starts its
  marker-repair iterations at the fourth, so the ~8,000 markers left in every pass since ``route_8``
  are what the full passes leave, before any repair iteration. The next pass (commit 56db425) gives
  the ECO stage's route ten iterations and the routing stage one.
