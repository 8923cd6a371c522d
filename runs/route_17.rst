Seventeenth pass: the mended leaf split, stopped at the ECO's global route
==========================================================================

Why the pass
------------

``route_16`` met setup and left no router marker, but its ECO split 17 slow clock leaves by a median
cut and legalized the new leaf buffers among locked cells, up to 20 um from their sinks, so hold
failed at every corner. The flow then split leaves into two clusters by 2-means, moving the farther
one (3e40c41), and let cells within ``ECO_SPLIT_ROOM_UM`` = 2.0 um of a new leaf buffer move in the
ECO's legalization (c2d2db2). This pass reran the ECO from ``route_16``'s routed database
(``5_2_route.odb``; RTL of ae1b515, flow of f5125a8) in the same worktree.

What it showed
--------------

The ECO's repair matched ``route_16``'s in kind: 17 leaves split at 60 ps (now by 2-means: 1 to 19
sinks to the new buffer), 16 buffers from the slew repair, 1,677 hold buffers. Legalization moved
2,080 cells (``route_16``: 1,774), at most 26.0 um.

The incremental global route of the 4,037 nets with changed pins ran for several minutes, gave up
the trunk rule on three trunk nets (GRT-0273), and ended with a total overflow of 831 on M2 to M7
and 86,914 um of wire (``route_16``: no overflow, 26,281 um for 3,456 nets). The pass was stopped at
the start of the detailed route, since a route from guides with overflow leaves markers.

A probe (the ECO's script up to that global route, on the same input) summed the guide boxes of each
touched net: 116,580 um in all; the longest were in ``u_tx_ingress``, signal nets of 2 to 11 pins
with 500 to 816 um of guides on 10 to 116 um of half perimeter, and the parent nets of the split
leaves (``clknet_1_1__leaf_u_tx_ingress/g_beat[*].row_clk``, 545 to 892 um on 61 to 99 um). The
cells freed around the new leaf buffers sit in the densest unit, and their nets, routed again among
gcells that the kept guides already fill, detour.

Slew misses of ``route_16``
---------------------------

Traced on ``route_16``'s sign-off database with sign-off's own SS parasitics (the same 20 pins as
its electrical group): the nets are ECO-made. ``u_tx_fifo/net11500`` is a wire buffer (BUFx4f, L)
from the first repair, 67 um from its nine loads; its half perimeter is 77 um, its guides 260 um and
its wire 181 um; the placement estimate gave 15 fF of wire, the extraction 33 fF. The others are
hold buffers (HB4xp67) and a BUFx2 whose one to three loads lie 24 to 30 um away and whose wires are
64 to 99 um long. Swapping the BUFx4f to SL left 388 ps (at most 320).

Estimated from the guides (``estimate_parasitics -global_routing``), the same database shows 16 of
the 20 misses and no other net. ``repair_design`` on those estimates stopped at a net whose guides
loaded from the database miss a pin (RSZ-0074). Giving ``net11500`` a BUFx12f left nine misses on
it, since 181 um of M2 and M3 is about 7 kohm; a BUFx6f halfway between each driver and the centre
of its loads, legalized and routed again incrementally, left none after one round.

What changed for the next pass (1003743)
----------------------------------------

- After its incremental global route the ECO estimates from the guides and gives each net with a
  slew or load miss such a buffer, then legalizes and routes those nets again, for up to
  ``ECO_GUIDE_ROUNDS`` = 3 rounds.
- ``ECO_SPLIT_ROOM_UM`` is 1.0 (a quarter of the freed area).
