Second sign-off pass: the frozen RTL, sign-off groups on the route_4 database
============================================================================

``make signoff`` into an empty build folder at commit 3f59b79 (RTL ce8d130): synthesis, placement
(``place_5``), the tree (``cts_7``), global route (``groute_7``) and two detailed-route iterations
(``route_4``) rebuilt every stage, with the same figures as the records of the first attempt wherever
both exist. The make was stopped once ``6_final`` was written, because the full ``signoff run`` took
2.6 hours in ``signoff_1`` and would not have ended in the time available; the views were not
rebuilt. ``make gds spef`` then ran, and ``signoff run`` ran these groups alone (``--only``, verdict
``SIGNOFF PARTIAL`` at best)::

    signoff run signoff/pcie_port.toml --only lock,size,equiv,rtl,structure,crossings,placement,macros,grid,
      routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
      --out build/signoff/partial2 -j 10

with ``power`` and ``ir`` also in a run of their own (``--out build/signoff/ir2``). Left out: the
bench groups (design, bench, coverage, mutants, gatesim), which the RTL and bench of ``signoff_1``
passed unchanged, and drc and lvs, which fail on the unfinished route as in ``signoff_1``.

The project's own checks ran on this database with its SPEF: ``make checks``, then ``make reset-x
scan-shift``.

What it found
-------------

**The scan stitching changed the logic.** equiv failed: 32 of 26,995 registers' next states differ
from the synthesized netlist (``g_lane[4]`` aligner ``head_seen[0]`` and ``word_b[12]``, 29 bits of
``u_tx_dll/a_partial``, ``a_word[105]``, ``crc_prev[73]``), compared with ``scan_en`` and
``test_mode`` at 0. rtl failed on the same 31 registers, and on nothing else: the frozen RTL's own
changes did what ``synth_2`` found (in ``signoff_1`` rtl failed with 5 registers different and 7,865
unmatched). The cause is in ``flow/clock_tree.tcl``, where each chain is stitched again in clock-leaf
order: the walk from ``scan_out`` back to the old last flop moved the first buffer whose input was
that flop's output, and placement's repair had put a buffer there that drives functional loads as
well as the path to the port. Moved, it gave those loads the new last flop's output. A scratch trace
of every functional input pin to its first non-buffer driver found four pins changed by the tree
stage (``g_lane[4]`` aligner ``_1402_/A`` and three ``u_tx_dll`` gates on ``crc_source[105]``), on
chains 4 and 25. ``scan-shift`` passed, because the chains themselves were right. The walk now stops
at a net with other loads (commit 6689e30); see ``place_6`` for its test.

Passed: lock, size (2 of 2), structure (7 of 7; constant and unread bits as listed), placement.

The project's own scripts
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result (``signoff_1`` in brackets)
   * - Gray buses (18)
     - **miss**: skew 364.8 ps and delay 503.8 ps at SS on lane 0's write pointer (limits 150 and
       500); lane 1's write pointer 154.2 ps and lane 0's read pointer 155.0 ps skew; 183.7 ps skew
       at FF. Every other bus 70 to 147 ps. (pass: 144.2 and 333.6)
   * - core_clk insertion at SS
     - miss: 361.3 ps mean, 440.0 ps largest, at lane 0's ``write_pointer_sync``; 314.3 ps largest
       at FF (355.5 and 411.4)
   * - skew per domain
     - core_clk 105.0 ps at SS, 91.6 at FF (limit 80); every other domain 27 ps or less (83.2)
   * - SLVT share
     - pass: 23.6% (34,614 of 146,361 cells) (24.1%)
   * - slice density
     - pass: 44.6 to 45.5% (44.4 to 45.4%)
   * - scan-cell proof behind the ``shift`` exception
     - pass: 36 SDFH cells in 9 Liberty files
   * - four-state reset simulation (final netlist)
     - pass
   * - scan shift (final netlist)
     - pass: 33,113 bits on 32 chains (26,855 scan flops)

The Gray and clock misses sit in lane 0's slice, the one congested and out of order (``groute_7``,
``route_4``): its write pointer's bits and synchronizer clocks ride detoured routes.

Timing
------

Of the six timing runs, only ``shift`` at TT had written its reports before the run was stopped, 9 minutes
after it started; it then went on writing its table of every endpoint for over an hour, and the
other five had not started 70 minutes into the run (``signoff_1``'s whole run took 2.6 hours at 10
jobs). Its figures (``timing/shift/TT/sta.tsv``, routed parasitics,
typical-only macro views, so an estimate):

* setup: worst +6,227 ps;
* hold: worst -17.9 ps on 36 endpoints, against -187.5 ps on 696 endpoints in ``signoff_1``. The
  new ``shift`` constraints (each interface against its own domain's test clock, resets held
  released, no hold check from one domain into another domain's scan flop D pins) removed the misses
  between domains. What is left is inside domains, in the congested places: lane 0's
  ``write_pointer_sync/meta[0]`` scan input from ``u_lane_deskew/rxw_data[66]`` (-17.9 ps), the tx
  FIFO's row 7 D inputs from ``u_tx_lanes/gb_left`` (-16.7 ps), lane 0's ``lock_sync/q`` scan input
  (-13.3 ps).

``func`` at SS, TT and FF and ``shift`` at SS and FF had not started when the run was stopped, so
this pass has no setup figure on routed parasitics; ``signoff_1``'s stand in the README, marked as
such.

Power and IR drop
-----------------

``power`` and ``ir`` ran on their own (``--only power,ir --out build/signoff/ir2``) and ended in
ERROR: the workload that sets the activity fails on this final netlist::

    9833.000 ns BENCH ERROR receive throughput 0.0 Gb/s under 230
    12883.000 ns BENCH ERROR 12 TLPs not delivered after 3000 ns (partner queue 4, fabric queue 0, ...)
    BENCH FAIL (4 errors)

No TLP reaches the fabric, which fits the scan fault above: lane 4's aligner reads another register
than synthesis gave it. So the 5.4 um M8 and M9 grid has no drop figure yet; ``signoff_1``'s 12.4%
and 8.5% stay in ``signoff/pending``, with rows for the two errors.

Not run
-------

design, bench, coverage, mutants and gatesim (RTL and bench unchanged since ``signoff_1``, where they
passed; gatesim on this final netlist would fail as the workload did), drc and lvs (the
unfinished route), frozen, rebuilt, levels, goals, faults and record; the hand-off views were not
rebuilt. ``crossings``, ``macros``, ``grid``, ``routing``, ``corners``, ``parasitics``, ``clocks``,
``electrical``, ``sdc``, ``constrained`` and ``exceptions`` were in the ``--only`` list but had not
reported when the run was stopped.

What the next pass should do first
----------------------------------

1. ``make signoff`` with the current flow: lane template, SRAM clock buffers at the pin, repair
   margins and the scan fix, which met setup at global route in the scratch pass ``place_6``.
2. Give ``signoff run`` the time it needs (2.6 hours in ``signoff_1``, longer here), and start it on
   the final database as soon as that exists.
3. Hold at FF after global route (-20.1 ps in ``place_6``): the ECO round.
4. The core_clk trunk for the insertion limit.
