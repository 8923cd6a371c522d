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
