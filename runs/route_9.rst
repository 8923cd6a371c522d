Ninth pass: route_8 rebuilt on a new machine, and the full sign-off run on it
============================================================================

``make route`` at commit 3af7319 (the flow of a238661, RTL as at 7d5bf42) into an empty build folder
on a new machine (15 cores, 48 GB, 32 GB of swap added by hand), synthesis included, 8 threads a stage
and 12 for global and detailed routing. Nothing in the flow changed against ``route_8``: the pass
asks whether the flow repeats at a fixed thread count, and it gives the database on which the full
``signoff run`` is made.

It repeats exactly: the global-route and detailed-route figures that ``route_8`` recorded came out the
same to the last digit. The pass's figures:

- after the tree and its repair (``4_3_cts_repair.txt``): core_clk setup -0.7 ps at SS on placement
  parasitics (3 endpoints), hold +5.3 ps at FF, 3,317 hold buffers;
- global route (``5_1_global_route.txt``): core_clk insertion at SS 281.7 / 307.3 / 338.4 ps (least,
  mean, largest), skew 56.7 ps; setup -40.7 ps (81 endpoints, TNS -1,960.7 ps), hold +11.6 ps at FF;
  no overflow; the hold repair there inserted 1,810 buffers in 816 s;
- detailed route, three iterations: 50,677, 9,564 and 7,952 markers.

Stage times (minutes, ``make stage-times``): synthesis 4.3, floorplan steps 0.1 to 0.2 and the grid
1.7, global placement 4.4, resize 1.3, detailed placement 1.0, scan 1.5, tree 5.7, repair after the
tree 11.3, global route 21.0 (5.6 GB). Detailed route took 63 minutes (18:57 to 20:00 by the log);
its ``.time`` file was lost when its ``make`` was stopped by mistake while the router went on, so its
peak resident memory was sampled every 10 s from ``/proc`` instead: 48.6 million kB (46.4 GiB), with
up to 17 GB of swap in use, since a second pass's global route (5.5 GB) ran beside it.

Equivalence before detailed routing
-----------------------------------

``signoff run signoff/pcie_port.toml --only equiv -D database=4_3_cts_repair --out
build/signoff/equiv_cts`` on the tree stage's database, as soon as it was written::

    PASS  equiv        6 of 6 items passed, 68 s
            note: compared only with scan_en = 0, test_mode = 0

The worst setup path after the tree
-----------------------------------

Read on ``4_3_cts_repair.odb`` with placement parasitics at SS (``report_checks -format
full_clock_expanded``), the path that ends 0.7 ps short, and that global route takes to -40.7 ps::

    u_rx_queue/s1_region[3]/CLK           346.2   (leaf clock)
    ... 12 gates of the first stage's write decode, 3 buffers on nets of 22 to 25 fF ...
    u_rx_queue/_19823_/Y (AOI21x1)        1098.9
    g_pair[1].u_buffer/hold6193/Y (HB4xp67)   +126.5 = 1225.4   (3 loads: the select of entry muxes)
    g_pair[1].u_buffer/g_entry[1].stored[77]/D   1255.3
    required (gated clock, ICG and 3 buffers, arrives 336 ps after its edge)   1254.7

A hold delay cell of 126.5 ps stands on the select net that the write decode shares with the short
paths into the same entries: the hold repair after the tree placed it where setup still had its 50 ps
margin on placement parasitics, and the slower global-route parasitics then took the margin away. The
repair at global route repairs hold only, so nothing took the cell off again. The next pass repairs
setup at global route first, where the buffer-removal move can take such a cell off, and then hold,
which respects setup slack.

The project's own checks on its final database
----------------------------------------------

``make checks`` (from ``make signoff``, ``build/checks``), on the routed parasitics of this database:

- Gray buses: 18 of 18 found. At SS the worst bit-to-bit skew is 155.3 ps on lane 5's read pointer
  (``core_clk`` to ``rx_clk5``), against 150: missed; the read pointers of lanes 1 to 6 stand at 139
  to 155 ps, since their skew counts the ``core_clk`` insertion spread of their launching flops (late
  spread alone 54 to 82 ps). Worst delay to the first synchronizer flop 234.5 ps (limit 500). At FF:
  86.8 ps and 118.0 ps, met. The table per corner is ``build/checks/gray_slow.txt`` and
  ``gray_fast.txt``, written by ``scripts/gray_buses.tcl``.
- Clock trees: core_clk at SS 327.4 ps mean and 368.1 ps largest insertion (limit 350: missed), skew
  75.9 ps; at FF 236.7 and 271.0 ps, skew 58.5 ps. Every other domain's skew is 7 to 32 ps.
- SLVT share 23.3% (34,566 of 148,190 standard cells); lane slice density 44.9 to 45.7%; the scan
  hold proof passes on 36 SDFH cells; reset-x passes (22 control bits, 398 samples); the scan shift
  simulation passes on all 32 chains. Every bad-input case of these checks, of the bench-inside
  runs and of the views failed as it must.

The full sign-off run
---------------------

``make signoff JOBS=6 SIGNOFF_FLAGS="--record --release"`` first stopped at once (``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your own``), while its views and
own checks ran on beside it (above). ``signoff run signoff/pcie_port.toml --out build/signoff/full
-j 6 --record`` then ran on its own, beside ``route_10``'s detailed route.

Its first start was stopped after 75 minutes: its ``shift`` SS timing session wrote its pulse-width
rows at about 1,350 a minute, against 217,400 rows in all (``func`` TT had written the same number in
under two minutes), so each ``shift`` corner would have taken over two hours. A scratch session on
this pass's tree database found the cause in the shift constraints: the same clock-pin queries over
2,000 register clock pins took 288 s with the hold exception written as one exception a clock from
every other test clock, and 0.9 s with it naming the scan flops' D pins alone. The constraint was
changed (14dd7f3, doc/verification.rst) and the run started again at 21:09; its ``shift`` SS timing
session then took 8.5 minutes. Its verdicts::

    PASS  lock, size, design (14), structure (7), bench (25), coverage (3), equiv (6), grid (7),
          crossings (11), gatesim (24 of 24), mutants (2), rtl (7 of 7), placement (4),
          parasitics (3), corners (11), power (13), ir (2: VDD 2.22%, VSS 2.73% at 182 mW)
    OPEN  lvs          6 of 7: 480 shorts (VDD to VSS among them)
    OPEN  drc          3 of 15
    FAIL  electrical   1 of 13: slew at SS 697 ps on 43 pins, TT 464 ps on 14, FF 349 ps on 4, all in
                       u_tx_dll; capacitance 23.35 fF against 23.04 on one pin in every mode and
                       corner (no pending row named capacitance until this landing)
    FAIL  slack        36 of 42: setup/func/SS -36.1 ps, 82 of 55,610 endpoints, TNS -1.491 ns;
                       hold/func/FF -8.0 ps, 22 endpoints (u_rx_link framer rem_1 to rem_2);
                       hold/shift/FF -4.1 ps, 2 endpoints (pair 0's write buffer into an SRAM's
                       wdata); and three pending rows under which nothing fails any more
                       (hold/func/TT, output_hold/shift/*, removal/shift/FF), removed at this landing
    PASS  exceptions (3), sdc (32), macros (15), goals (2)
          note: the false paths inside one clock at constraints/shift.sdc:99 need the project's
          proof: scripts/scan_hold_proof.py (make check-scan-hold), passed in this pass
    FAIL  constrained  18 of 19: port_hold, 698 ports timed for setup with hold cut: the first
                       rewrite of the shift exception (14dd7f3) named the D pins with no start point,
                       so paths from input ports lost hold too; fixed in cc5185a (the exception
                       starts at the registers' clock pins), not yet judged by a full run
    OPEN  clocks       68 of 70: clock-pin slew at TT 85.1 ps (at most 60) on
                       u_tx_fifo/pipe_tx_data[175]/CLK, 6 of 27,175 pins, both modes
    OPEN  routing      4 of 41: the router's 7,952 markers by rule (M2 end-of-line keep-out 2,064,
                       V3 cut spacing 259, V4 225, M3 end-of-line keep-out 446 and more)
    N/A   levels, faults, record (14 figures written to runs/signoff.csv), frozen, antenna, rebuilt
    SIGNOFF FAIL pcie_port (not signed off): 21 passed; failed: slack, electrical, constrained;
          open: routing, drc, lvs, clocks

Figures written (``runs/signoff.csv``): synthesis cells 135,880, die area 47,534 um2, cell area
23,314 um2, wire length 1,442,500 um, power 182.0 mW, setup slack -0.036 ns, hold slack -0.008 ns,
112,690 timed endpoints, 24 exceptions covering 29,311 endpoints. The run took 8,749 s (2 h 26 min)
at ``-j 6``; the exceptions audit of each mode at SS took about 40 minutes of it, one after the
other. IR drop: VDD 2.22% (15.5 mV), VSS 2.73% (19.1 mV) at 182 mW, static, from the 385 feed
points of the chip-grid model.

Setup at TT +297.9 ps and hold at TT +21.8 ps in ``func`` (the worst paths of
``timing/func/TT/setup.rpt`` and ``hold.rpt``).

The slew misses are the loads of a few ``u_tx_dll`` nets, each one OR3x1 driving two loads 170 um
apart (for example ``u_tx_dll/_05846_``, x 129 to 301 um): nothing in the flow bounds wire length,
and the repair on placement parasitics saw them under its 20% margin.
