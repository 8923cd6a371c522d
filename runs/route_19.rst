Nineteenth pass: new leaf buffers legalized first, and the guide round
=====================================================================

Why the pass
------------

``route_17`` and ``route_18`` showed that freeing cells around the new leaf buffers overflows the
ECO's incremental global route, and that the guide round must leave clock nets alone. This pass
reran the ECO and the final stage from ``route_16``'s routed database (``5_2_route.odb``, RTL of
ae1b515) with the flow of 1fd630b: each new leaf buffer is legalized right after the split with
every other cell locked, a split whose buffer lands more than 3 um from its sinks' centroid is
undone, and the guide round mends signal nets only. ``make signoff JOBS=13`` followed at the same
commit.

Stage times (``make stage-times``; the stages before the ECO are ``route_16``'s)::

    stage                   minutes    peak GB
    5_3_eco                    96.3       46.7   (nine routing iterations)
    6_final                    10.5        4.3

The ECO
-------

17 leaves were over 60 ps at SS, as in ``route_16``. Legalized alone, 9 of the new buffers stood
0.27 to 1.95 um from their sinks' centroid and were kept; 8 landed 3.43 to 25.69 um away and were
undone (the leaves of ``tx_clk``, ``u_tx_dll``'s spare clock, and six of ``u_tx_ingress``'s beat and
head rows), so those leaves keep their slow edges. The repair then inserted 16 buffers for slew,
swapped 10 cells for setup and inserted 1,669 hold buffers; legalization moved 1,717 cells, at most
30.1 um.

The incremental global route of 3,342 nets ended with no overflow and 21,803 um of wire
(``route_16``: 3,456 nets, none, 26,281 um). On those guides 18 pins missed the slew limit, on five
signal nets (among them ``u_tx_fifo/net11500``, ``route_16``'s worst); each got a BUFx6f halfway,
and the second round found no miss. The detailed route from the guides ended with no marker after
nine iterations (55,327, 12,893, 12,016, 1,038, 304, 78, 33, 33, 0).

The global router wrote one congestion report (overflow 1 on two gcells) to a file in the working
folder whose name was a fragment of the ECO script's own text: it appears to keep the name given
by ``-congestion_report_file`` in an earlier call after that string is gone. The file is not part
of the result and was removed from the worktree.

The final database, in the flow's own extraction
------------------------------------------------

Read in the flow's own timing of ``6_final.odb`` with ``6_final_slow.spef`` at both corners (not
sign-off):

- Setup: no endpoint below 0 at SS or FF; +19.1 ps at SS (``flow/vt_swap.tcl``, which swapped
  nothing).
- Slew: 5 pins over 320 ps (``route_16``: 20, up to 399 ps), at most 339.6 ps:
  ``u_tx_ingress/_16781_/A``, ``_16948_/A`` and ``_16451_/A`` on net ``u_tx_ingress/_11286_`` (a
  BUFx2 driving 11 loads) and ``hold8843`` into ``u_tx_lanes/s1_lane[216]``. Both nets were among
  the four of ``route_16``'s 20 misses that its guides did not show, so the guide round could not
  see them. No load miss.
- Hold at FF: -69.6 ps on 168 endpoints; the worst 40 are all captured in ``u_tx_ingress``'s beat
  rows (worst ``in_data[95]`` to ``g_beat[6].row_data[97]``).

The hold misses come from the kept splits, by a path that ``route_16`` also had. Each new buffer
hangs on its leaf's parent net. Five kept splits are on ``u_tx_ingress``'s parents: four of them
(``clkbuf_split_7``, ``_9``, ``_11``, ``_14``) at x = 211 to 215 um, west of the rest, and
``clkbuf_split_16`` on the head row. The parents
``clknet_1_1__leaf_u_tx_ingress/g_beat[3..6].row_clk`` and ``.../head_clk`` grew from 45 to 87 um of
wire to 175 to 222 um (half perimeter 63 to 94 um), so every leaf buffer on them, split or not, gets
an input slew of about 260 ps at FF; ``clkbuf_leaf_7_u_tx_ingress/g_beat[6].row_clk`` then arrives
119.5 ps after its parent's output, and the flops on it capture late. The ECO's hold repair ran on
placement estimates, where these parents were short.

Sign-off
--------

``make signoff JOBS=13`` started on this database at 1fd630b and was stopped at landing, 4,500 s in.
By then these groups had passed: lock, size, structure, design, bench (its runs took 51 s against
40), equiv, coverage, gatesim, drc (3 of 3 items, sampled windows), mutants, power, placement, rtl,
crossings, grid and lvs (7 of 7: no short or open). Groups slack, electrical, parasitics, corners,
ir, macros, constrained, clocks, exceptions, sdc, routing, goals and record had not reported, so
runs/signoff.csv was not written.

Next
----

A split must not lengthen its parent net: either keep a split only when its buffer lies within a few
um of the parent's existing loads, or drive the far cluster's buffer from a tap beside the old leaf
buffer. Both need an ECO run; neither has been tried. The two slew misses that the guides miss need
a check on the extracted wires after the detailed route.
