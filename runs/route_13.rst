Thirteenth pass: the whole flow from an empty build folder, with the router's repair iterations
===============================================================================================

What ``route_12`` left, read again
---------------------------------

- Every detailed route so far stopped after three iterations. The router's schedule
  (``FlexDR::strategy()`` in OpenROAD's detailed router) spends those three on full rip-up passes
  (mode ALL, at offsets 0, -2 and -5) and starts its marker-repair iterations (mode DRC, with rising
  marker costs) at the fourth. The ~8,000 markers of every pass since ``route_8`` were what the full
  passes leave, before any repair iteration had run.
- The ECO stage routes the whole design again from its guides, so the routing stage's wires serve only
  as the parasitics on which the ECO repairs.
- ``route_12``'s uniform 27 ps of extra core_clk insertion came from moving the pin buffer of the trunk
  (fixed in 236d20e).

Changes (commits 236d20e, 56db425)
----------------------------------

1. ``ECO_ROUTE_ITERATIONS = 10`` (was 3): the ECO stage's route gets the router's repair iterations;
   the router stops by itself at no marker.
2. ``DETAIL_ROUTE_ITERATIONS = 1`` (was 3): the routing stage gives every net its wires, the
   parasitics of the ECO's repair, and saves the two further full passes.
3. The rail-stub step leaves ``clkbuf_trunk_pin`` in place (236d20e).

The machine was new, so the pass is the whole flow from an empty build folder: ``make signoff
JOBS=10`` at 56db425 (the first start at 236d20e was stopped at the end of global routing and
restarted with the new iteration counts; every stage before detailed routing is the same by its
stamps), with 40 GB of swap added by hand. Its stages up to global route reproduce ``route_11``'s to
the last digit (global route: core_clk insertion 285.9 / 309.4 / 340.3 ps at SS, skew 54.4 ps; setup
+9.8 ps at SS, hold +14.4 ps at FF), as the same inputs at the same thread counts should.

Stage times (``make stage-times``)::

    stage                   minutes    peak GB
    1_synth                     3.9        0.7
    2_1 .. 2_6 floorplan        2.2        2.0
    3_1 .. 3_3 placement        6.2        1.8
    4_1_scan                    1.4        1.5
    4_2_cts                     5.1        2.9
    4_3_cts_repair             12.9        3.4
    5_1_global_route           19.7        5.7
    5_2_route                  19.8       46.7   (one iteration, 49,889 markers)
    5_3_eco                    86.9       46.7   (repair, then ten routing iterations, 72.7 min)
    6_final                     2.2        2.3

The flow to the final database took 2 h 40 min in all (with swap in use in both routing stages: up to
20 GB during the ECO stage's route).

The ECO stage
-------------

From its log and ``5_3_eco.txt``::

    before (routed parasitics of the one-iteration route):
             core_clk setup slow -11.6 ps (32 endpoints, TNS -136.9)   hold fast -11.1 ps (41)
    move_trunk_buffers_off_rail_stubs: 50 trunk buffers examined, 5 moved
      (clkbuf_trunk_2_6, clkbuf_trunk_gate_feed_6 and clkbuf_trunk_gate_6_61 from x 258.50 toward
      253.56 um; legalized at 254.34, 257.36 and 257.58)
    join_gray_launch_leaves: 18 buses, 25 source flops moved onto their bus's main leaf
    split_slow_clock_leaves: 1792 leaves examined, 8 split at 60 ps
      (the framer's leaf clknet_leaf_12_clknet_trunk_5_46 at 101.4 ps, five tx_clk leaves at 60.2 to
      71.6 ps, the transmit FIFO's row 5 leaf and u_tx_ingress g_beat[4]'s row leaf)
    repair_design: 4 buffers for 1 slew and 4 load misses, 1 cell resized
    repair_timing -setup: 8 cells resized, 1 cloned        -11.6 -> +10.3 ps
    repair_timing -hold: 282 hold buffers (RSZ-0064: not all within the 10 ps margin)
                                                           -11.1 -> +7.9 ps
    308 new, moved or resized cells; wires of 361 touched nets destroyed, 150,112 more destroyed and
    routed again from their guides

The detailed route from the guides, 12 threads::

    iteration 0 (ALL)         50,640 markers   19.4 min
    iteration 1 (ALL)          9,726           23.8 min
    iteration 2 (ALL)          8,317           13.5 min
    iteration 3 (DRC)            314            6.7 min
    iteration 4                   28            1.0 min
    iterations 5 to 7 (guides)    23, 22, 22    3.0 min
    iteration 8 (stubborn)         9            5.0 min
    iteration 9 (guides)           9            0.2 min
    detailed route 72.7 min, 47.8 GB peak in the router's count; check_antennas 0 and 0

The first repair iteration took the markers from 8,317 to 314 in under seven minutes. Every pass
since ``route_8`` had stopped one iteration short of it.

The nine that are left are all "Rect Only" on M4, three at each of three places, each on a clock
trunk net with the trunk's non-default rule (0.12 um wide on M4 and M5):
``clknet_trunk_1_1`` at (34.04, 78.00) um, ``clknet_trunk_gate_5_50`` at (213.08, 53.14) and
``clknet_trunk_4_15`` at (20.94, 24.54). The DEF of ``clknet_trunk_gate_5_50`` shows the cause: a V3
at x 213.129 um (an M3 track) and a V4 at x 213.132 (an M5 track) of one stack, joined by 3 nm of M4
that the rule draws 0.12 um wide, with a default-width patch beside it; the joint is a shape taller
than it is long on a horizontal layer, which the technology forbids. The repair iterations could not
move it: the stubborn and guide iterations left the same nine.

A trial route patch (not committed): the three nets given a copy of the rule with M4 at its default
width, their wires destroyed and the router run on the routed database with every other wire kept.
It spent 33 minutes in the router's preparation at 44 GB, before its first iteration, beside the
sign-off run (swap up to 20 GB), and was stopped so that sign-off could finish: it gave no result.

Sign-off on the final database
------------------------------

The full ``signoff run --record`` of ``make signoff JOBS=10`` on this database, 7,655 s (2 h 8 min;
its timing and routing groups slowed by the patch trial's swap for 45 minutes). Its verdict::

    SIGNOFF FAIL pcie_port (not signed off): 21 passed; failed: ir, lvs, slack; open: routing, drc,
    clocks, electrical

``ir``, ``lvs`` and one item of ``slack`` fail only because they now pass under a pending row that
must go ("nothing fails under the pending row ...: remove the row"); the rows are removed:

- lvs: no short and no open in the traced GDS (``route_11``: 485 shorts).
- ir: VDD 2.18% (15.2 mV) and VSS 2.24% (15.7 mV), both at clock buffers of ``u_rx_queue``'s gated
  entries, against 3% (``route_11``: VSS 3.007% at the trunk buffers on the rail stub); power 182.4 mW.
- setup: +5.4 ps at SS in ``func`` (``route_11``: -10.7 ps on 20 endpoints); +155.2 ps at TT, +204.8
  at FF; ``shift`` setup met everywhere.

What is open, each on the pending list with its figure and cause:

- routing: 9 markers (Rect Only on M4) at the three trunk joints above; drc: M4.AUX.3 4 and M4.W.3 4
  at the same joints, and no other rule in the sampled windows (``route_11``: 10 rules).
- hold at FF: -5.2 ps on 10 endpoints in ``func`` (u_tx_lanes ``gb_left[198]`` to u_tx_fifo
  ``row_data[198]``), -2.9 ps on 5 in ``shift`` (pair 0's write buffer into an SRAM's wdata).
- electrical: 631 ps of slew at SS on 15 pins and 27.12 fF against 23.04 on two hold delay cells
  (HB4xp67) that the ECO's hold repair put halfway along 130 um write-data nets of ``u_rx_queue``
  pair 0 (``hold10802`` at x 83 um, driven from x 147, driving the SRAM pin at x 18.5); no slew or
  load repair follows the hold repair in ``flow/eco.tcl``.
- clocks: clock-pin slew at TT 90.4 ps (at most 60) on 9 pins of the framer's leaf, although the ECO
  split that leaf; not read further.

The own checks (``make checks``, beside the run): Gray buses at SS worst skew 151.3 ps on lane 5's
read pointer (limit 150; late spread 77.5 ps; its launch clock path common to the bits holds 52.9 ps
at the two derates, given in the new column and not taken off), delay 234.0 ps; at FF 84.1 and
117.4 ps. core_clk insertion at SS 331.9 ps mean and 372.8 ps largest (limit 350), skew 74.3 ps; at
FF 275.1 ps largest. SLVT 23.3%, slices 45.0 to 45.8%, the scan-hold proof, reset-x, scan shift and
every bad-input case pass. The views were built from this database and read back, and each
read-back check failed on its bad input (``make views check-views readback-cases`` beside the run).

What it decided
---------------

- The router was never the limit: with its repair iterations it takes this layout from 8,317 markers
  to 9 in 16 minutes. Routing, DRC and LVS now fail only at three trunk joints of one kind.
- The 40 minutes saved in the routing stage paid for the repair iterations; the flow from an empty
  folder to the final database took 2 h 40 min, and sign-off 2 h 8 min beside the views.
- Next: (1) the trunk's rule with M4 at its default width (``flow/clock_trunk.tcl``), so that a V3-V4
  joint is never a wide M4 stub, weighed against the trunk's insertion, which already misses; (2) a
  slew and load repair after the ECO's hold repair, or hold buffers kept next to their loads; (3) the
  framer leaf's clock slew read at its driver; (4) the Gray read pointers' 55 to 78 ps of late spread
  read bit by bit.
