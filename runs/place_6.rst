Scratch pass: lane template, SRAM clock buffers at the pin, repair margins
=========================================================================

A scratch pass on the frozen RTL (ce8d130), in a second work tree at 6 threads per stage (the
committed flow runs 8, and 12 for routing, so its own figures will differ a little). It starts from
the synthesis and floorplan of the ``signoff_2`` rebuild (the ``groute_7`` flow at commit 3f59b79) and changes three
things, each for a cause read in ``groute_7``:

1. **Lane template** (``flow/lane_template.tcl``, called at the end of global placement). The eight
   lanes are one module, so their cells share names below ``g_lane[N]``. The lane whose own nets are
   shortest serves as the template, and every cell of another lane that has a partner there (same
   name, same cell, same nets on its pins, by name with the lane taken out) takes the partner's
   position, shifted by the distance between the slices. Cells without a partner (the lanes were
   synthesized one by one, and lanes 0 and 7 differ most) go to the mean position of the cells that
   they connect to. Legalization follows.
2. **SRAM clock buffers at the macro's clock pin** instead of beside their leaf buffer
   (``flow/clock_tree.tcl``).
3. **Repair margins after the tree** (``flow/cts_repair.tcl``): 20% on slew and load in
   ``repair_design`` and 50 ps of setup margin in ``repair_timing``, against the 150 to 250 ps that
   global-route parasitics added in ``groute_7``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``place_5`` / ``cts_7`` / ``groute_7`` (8 and 12 threads)
     - this pass (6 threads)
   * - lane 0's own nets (sum of half-perimeters, um)
     - 67,244 (lanes 1 to 7: 15,277 to 42,426)
     - 19,274 (lanes 1 to 7: 15,292 to 18,116); lane 4 was the template
   * - nets across the busiest vertical line of lane 0's slice
     - 1,723 (other slices 462 to 915)
     - 576 (other slices 364 to 558)
   * - SRAM clock pins at SS after the tree, mean and latest (ps)
     - 450.2, 472.8
     - 439.9, 457.9
   * - core_clk setup at SS after repair, placement parasitics (ps)
     - -15.2 (2 endpoints)
     - +17.5
   * - cells after repair: logic, hold buffers, balancing buffers
     - 140,250, 4,918, 557
     - 140,639, 4,958, 422
   * - global-route overflow
     - 31, all in lane 0's slice
     - 0
   * - M2, M3, M4 usage at global route
     - 56.3%, 60.9%, 50.8%
     - 58.0%, 57.1%, 43.3%
   * - setup at SS on global-route parasitics (ps)
     - core_clk -236.0 (589 endpoints), rx_clk0 -187.2 (92), APB read crossing -243.9
     - every clock met: core_clk +3.7, rx_clk0 to rx_clk7 +66.1 to +215.0, tx_clk +48.3; the
       APB read crossing met
   * - hold at FF on global-route parasitics (ps)
     - core_clk -26.8 (231 endpoints)
     - core_clk -20.1 (132 endpoints), the other clocks met
   * - core_clk insertion at SS, mean and largest register; skew (ps)
     - 363.9, 431.4; 95.1
     - 370.2, 413.1; 69.4

Figures from ``3_1_global_place.log``, ``4_2_cts.txt``, ``4_3_cts_repair.txt``,
``5_1_global_route.txt``, ``5_1_paths.txt`` and ``5_1_global_route.log`` of the scratch build, the
SRAM clock pins from a scratch timing session on both ``4_2_cts`` databases. The worst setup path at
global route is now ``u_rx_queue/beat_vc`` to ``u_vc_arbiter/fab_rx_hdr[5]`` at +3.7 ps.

What it leaves: hold at FF (-20.1 ps on 132 endpoints, for the ECO round or more hold margin); the
core_clk insertion (413 ps against 350) and skew (69 ps, under 80 here, 105 ps on routed parasitics
in ``signoff_2``); setup with only 3.7 ps to spare before detailed routing, which cost 20 to 60 ps in
the earlier passes. The scan stitching in this pass still had the fault that ``signoff_2`` found
(a repair buffer shared with functional loads moved with a chain's end). Its fix in
``flow/clock_tree.tcl`` was run on the ``4_1_scan`` database of that rebuild at 6 threads: every
functional input pin then has the same first non-buffer driver as before the tree (283,639 pins
compared; the unfixed stage changed four), the chains are the same, and each ``scan_out`` traces
back to its chain's last flop. This pass was not taken to detailed routing.

``runs/layout_groute.png`` shows this pass at global route (cells coloured by module, written by
``scripts/layout_image.tcl``): the eight lane slices along the south edge now carry one pattern.

The committed flow (commit 6689e30, 8 threads) then ran ``make place`` in the main build folder: its
``3_place.odb`` is byte for byte the one of this pass, so the placement figures above are the
committed flow's. ``make early`` on it ended ``SIGNOFF PARTIAL`` with sdc, constrained, exceptions and
the tap rule passing. The stages from the scan chains on ran at 6 threads here and may differ a little
at the committed counts.
