Eighteenth pass: the guide round, stopped after the ECO's global route
======================================================================

Why the pass
------------

The ECO of ``route_17`` overflowed its incremental global route (831) with 2 um of room around the
new leaf buffers, and ``route_16``'s slew misses came from ECO-made nets with detoured guides
(runs/route_17.rst). This pass reran the ECO from ``route_16``'s routed database with the flow of
1003743: ``ECO_SPLIT_ROOM_UM`` = 1.0, and the new guide round after the incremental global route.

What it showed
--------------

The split and the repair were those of ``route_17`` (17 leaves; 1,677 hold buffers). Legalization
moved 1,881 cells (``route_17``: 2,080, ``route_16``: 1,774), at most 26.7 um. The incremental global
route of 3,684 nets gave up the trunk rule on two trunk nets (GRT-0273) and ended with a total
overflow of 171 and 56,235 um of wire (``route_16``: none and 26,281 um).

Estimated from those guides, 312 pins missed the slew limit and 27 the load limit. The guide round
put a BUFx6f on each of 75 nets and left no miss in its second round, which shows that the round
works, but 12 of the 75 nets were clock nets: leaves of ``u_tx_ingress``'s beat rows and their
parents (``clknet_1_1__leaf_u_tx_ingress/g_beat[*].row_clk``), where a data buffer unbalances the
tree. The pass was stopped there.

The slow leaves are slow by their wires, not their drivers. On ``route_16``'s routed database at SS,
the leaf buffers' own output slews are 28 to 47 ps, while their farthest sinks see 63 to 125 ps
(``clknet_leaf_7_u_tx_ingress/head_clk``: 39.3 and 125.1 ps), so a larger leaf buffer would not
serve; a split must put its buffer near the far sinks.

What changed for the next pass (1fd630b)
---------------------------------------

- No cell moves to make room for a new leaf buffer. Each one is legalized right after the split, with
  every other cell locked, so that the repair sees it where it stands; a split whose buffer lands
  more than ``ECO_SPLIT_SHIFT_UM`` = 3 um from its sinks' centroid is undone.
- The guide round mends only signal nets and lists clock nets with misses.
