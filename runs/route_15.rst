Fifteenth pass: the DLLP turn and the held link down, with a bound on the Gray bits
===================================================================================

Why the pass
------------

Two faults needed RTL changes, and a third turned up on the way. They were made together and laid
out once (RTL of commit 39f67fc):

- ``tx_dll`` started a TLP whether or not a DLLP waited, so behind back-to-back TLPs whose last words
  had no free DW pair an Ack waited for the gap before the next EDS, up to 1,519 core cycles in the
  new ``test=credit`` phase. Each TLP start now owes the DLLPs a turn, taken as a one-cycle hold of the
  next start, and UpdateFCs take a slot only when both are free.
- After a link down the DL waited in DL_Init1 without InitFC1 for as long as the fabric stalled.
  ``ltssm_link_down`` now holds the link in Detect until the committed TLPs have left through
  ``fab_rx``, so DL_Init1 starts with the queues empty.
- ``tx_lanes`` sent the words that ``tx_dll`` still offered into the rest of the data block after
  ``ltssm_l0`` fell, with gaps where the FIFO had no room. The first RTL change shifted the link's
  start by a cycle and ``test=reset_rx`` and ``test=replay`` then failed on "unknown token" at the
  partner. Those words are now IDL.

The flow changed in three places, each aimed at one of ``route_14``'s misses:

- ``flow/gray_bound.sdc`` bounds every Gray bit at 200 ps in the flow's repair stages, against the
  500 ps of ``constraints/func.sdc``, so that repair sizes the INVx1 drivers of the write pointers;
- the ECO estimates parasitics from the placement before its second slew and load repair, which saw
  none on the hold repair's new nets in ``route_14``;
- the ECO's hold margin is 25 ps (was 10), since ``route_14``'s repair ended at +10.0 ps at FF and
  sign-off read -6.3 ps.

Two restarts came first. At placement of the first RTL (c98ac7d with c179659), setup at SS missed by
28.3 ps on ``u_tx_dll/grant[6:3]``: the ACK_TIMER compare in ``rx_dll`` reached the grant through the
take and the new both-slots-free test. The room count now uses the grant flop (eeb825e), and the flow
was started again. It was stopped once more during synthesis when the DLLP turn became a one-cycle
gap and the link-down hold came to cover ``vc_arbiter``'s registers (39f67fc), both found by the new
bench tests.

The pass is the flow of commit 39f67fc in a worktree of its own, ``make final gds spef`` from an
empty build folder, with the bench work beside its first hour.

Stage times (``make stage-times``)::

    stage                   minutes    peak GB
    1_synth                     5.9        0.7
    2_1 .. 2_6 floorplan        3.3        2.0
    3_1 .. 3_3 placement        9.9        1.8
    4_1_scan                    2.0        1.5
    4_2_cts                     7.9        3.0
    4_3_cts_repair             18.7        3.4
    5_1_global_route           25.3        5.6
    5_2_route                  27.5       46.6   (one iteration, 52,964 markers)
    5_3_eco                   108.7       46.7   (second attempt: repair, then ten routing iterations, 89.8 min)
    6_final                     2.8        2.3

Size and timing before routing
------------------------------

Synthesis gives 137,212 cells (24,900 um2), against 136,088 for the RTL of ``route_14``. At placement
with ideal clocks setup misses by 53.8 ps at SS on the read enable of ``u_rx_queue``'s bank 1 header
macro, from ``u_vc_arbiter/skid_valid`` (``route_14``: met). After the tree and its repair on
placement parasitics core_clk setup is +27.3 ps at SS (``route_14``: +44.0) and hold +9.8 ps at FF.
At global route, with no overflow, setup is +13.8 ps at SS (``route_14``: +12.8) and hold +14.4 ps at
FF, and core_clk arrives at 264.5 / 290.1 / 326.3 ps (min, mean, max) at SS (``route_14``: 259.0 /
286.9 / 318.3). No Gray bit misses the flow's 200 ps bound at global route.

The ECO stage, first attempt
----------------------------

The first ECO ran at a hold margin of 25 ps. From its log and ``5_3_eco.txt``::

    before (routed parasitics of the one-iteration route, 52,964 markers):
             core_clk setup slow +18.7 ps   hold fast +0.1 ps
    repair_design: 5 slew misses, 1 buffer, 4 cells resized
    repair_timing -setup: no setup violations found
    repair_timing -hold: 23,724 endpoints with hold violations, 4,940 hold buffers, +7.4% area;
             RSZ-0064, unable to repair all within the margin (worst +5.0 ps)
    estimate_parasitics -placement; repair_design: 5 slew misses, 5 buffers, 5 cells resized
    legalization of the new and resized cells: DPL-0036, detailed placement failed

The 25 ps margin took in most of the design's FF hold paths, and with every old cell locked there was
no room for the buffers. The margin is 15 ps in the second attempt (b8c3fae), and the stage was run
again from the routed database of ``5_2_route``.

The ECO stage, second attempt
-----------------------------

At 15 ps, from its log and ``5_3_eco.txt``::

    repair_timing -hold: 1,651 endpoints, 1,658 hold buffers, +0.6% area; RSZ-0064 (worst +5.0 ps)
    estimate_parasitics -placement; repair_design: 2 slew misses, 2 buffers, 2 cells resized
    1,668 new, moved or resized cells; wires of 1,658 touched nets destroyed, 150,355 more destroyed
    and routed again from their guides

The table after the repair is on placement estimates for every net, so it is not comparable with the
routed figures (setup +4.4 ps at SS, hold -26.0 ps at FF on 333 endpoints there). The design holds
7,313 hold buffers after the stage (``route_14``: 5,392).

The detailed route from the guides, 12 threads, with swap up to 19 GB::

    iteration 0 (ALL)         53,085 markers
    iteration 1 (ALL)         10,829
    iteration 2 (ALL)         10,117
    iteration 3 (DRC)            723
    iterations 4 to 9            286, 121, 78, 72, 68, 46
    detailed route 89.8 min, 47.8 GB peak in the router's count

The 46 markers left are 20 metal spacing, 9 Rect Only, 7 shorts, 7 end-of-line keep-outs, 2 cut
spacing and 1 end-of-line spacing. They gather at clock trunk nets: ``clknet_trunk_1_1`` (12) beside
``u_rx_link/u_framer`` cells at about (111.4, 82.2) um, ``clknet_trunk_gate_feed_2`` and
``clknet_trunk_gate_2_24`` (7 each) beside ``u_tx_lanes`` at about (215.5, 52.3), and 7 on VDD. The
shorts are between signal nets there and between a signal net and a trunk net. ``route_14`` ended
with 6 markers after the same ten iterations, from 536 at the fourth. The main difference in this
stage is the 1,658 hold buffers against 222; where they landed was not read. There was no time in this
pass for a second route.

Sign-off on the final database
------------------------------

The full ``signoff run --record`` of ``make signoff JOBS=13`` at b8c3fae on this database,
beside the views and own checks. At the time of this record (8,017 s in) the groups routing, goals and record had not finished; every
group that had is given here.

- setup: +13.3 ps at SS in ``func`` (``route_14``: +13.5), +143.6 ps at TT, +197.3 at FF; ``shift``
  met everywhere.
- hold: +33.8 ps at SS, +17.7 at TT and +7.0 at FF in ``func`` (``route_14``: -6.3 ps at FF on 13
  endpoints, ``route_13``: -5.2 on 10), and +7.0 ps at FF in ``shift``. The pending row for hold at FF
  no longer has anything under it and goes after the run.
- electrical: slew and load pass (``route_14``: 613 ps and 26.25 fF at two hold delay cells), so
  their two pending rows go as well.
- lvs: 6 shorts, the router's short markers above (``route_14``: clean). drc: M4.AUX.3 2 and M4.W.3 2
  at (215.6, 52.5) um beside ``clknet_trunk_gate_feed_2``, and M4.S.1 2 at (229.45, 59.65), in the
  100 sampled windows.
- mutants: 30 of 30 and 19 of 20; the one survivor is the known one in ``rx_queue``.
- ir: VDD 2.71% (19.0 mV), VSS 1.83% (12.8 mV) (``route_14``: 2.46% and 2.44%); power passes.
- Passing: lock, size, structure, design, bench, coverage, equiv, mutants, placement, gatesim, rtl,
  power, crossings, grid, parasitics, corners, ir, macros, constrained, clocks (70 of 70), exceptions,
  sdc.

Own checks
----------

From ``make checks`` beside the run:

- Gray buses: worst bit-to-bit skew 98.8 ps and delay 148.7 ps at SS, 61.6 and 80.7 ps at FF, all 18
  buses within the limits of 150 and 500 ps (``route_14``: 208.7 ps at SS, ``route_13``: 151.3). The
  flow's 200 ps bound did what ``route_14``'s record expected of it.
- core_clk insertion at SS: mean 311.3 ps, largest 352.9 ps (limit 350; ``route_14``: 355.2), skew
  71.2 ps; at FF largest 259.5 ps, skew 56.6 ps. The other domains' skew is 10.7 to 26.6 ps.
- SLVT share 24.1%, slices 45.1 to 46.0%; reset-x and scan shift (27,115 flops, 33,621 bits) pass.

What it decided
---------------

- Both targets that the last layout had made worse are met: every Gray bus is within 150 ps at both
  corners, and hold is met at every corner in both modes. The two hold delay cells over the slew and
  load limits are gone with the ECO's estimated parasitics.
- The cost is in routing. The ECO's 1,658 hold buffers at a 15 ps margin left 46 router markers with
  7 shorts, where ``route_14``'s 222 left 6 markers, and LVS now fails on 6 shorts. Next: route the
  nets at the markers again on the final database, or a hold margin between 10 and 15 ps, with the
  trunk rule's M4 width for the trunk joints.
- Setup at SS stays at +13 ps and core_clk insertion misses by 2.9 ps.
