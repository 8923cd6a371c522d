Third placement: the rest placed again once the lanes sit in their slices
=========================================================================

``make place`` on the RTL of commit 6f6f7af, with a third global placement pass in
``flow/global_place.tcl``.

Why
---

In the first two passes the lane band is blocked while the lane cells are still placed, and counted,
above it. The placer therefore read 86% utilization and raised its density from 0.70 to match::

    [INFO GPL-0019] Utilization:                    85.987 %
    [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
    Automatically adjusting to uniform density 0.8600.

The lane cells then moved into their slices and left holes, while the north-east corner over
``tx_ingress`` and ``tx_dll`` stayed at 79 to 88% of its free area. That corner held nearly all of the
global-route overflow of ``groute_3``.

A scratch trial of ``global_placement -incremental`` with the lane cells fixed moved nothing, for two
reasons seen in its log: the fixed lane cells were counted again on top of the band blockage (95.5%),
and the incremental mode places only unplaced cells (``GPL-0156 Identified all instances as placed.
Skipping incremental mode``).

What changed
------------

After the lane cells are mapped into their slices and legalized, the lane regions are lifted, the lane
cells are held (FIRM), and each band row's free space between the held cells is blocked (3,783
blockages). The band then counts once, as held cells and blockages that do not overlap. A full
``global_placement`` at ``PLACE_DENSITY`` places the rest; the blockages go, the regions come back,
and the design is legalized. The placer now reads::

    third pass: 23644 lane cells held, 3783 band gaps blocked
    [INFO GPL-0019] Utilization:                    68.042 %
    [INFO GPL-0023] Placement target density:       0.7000

A second scratch trial with ``-routability_driven`` inflated cells by 0.05% and gave the same tile
densities within 2 points, for a longer run, so it was not taken.

Result
------

Cell density per 20 x 15 um tile, in percent of the tile's free area, for the tiles over
``tx_ingress`` and ``tx_dll`` (x 200 to 260 um, y 105 to 150 um), from a scratch density script on the
databases:

.. list-table::
   :header-rows: 1

   * - row (y, um)
     - before (``3_1``, 2026-12-20)
     - after (``3_3_detail_place``)
   * - 135
     - 84, 85, 82
     - 69, 70, 67
   * - 120
     - 79, 84, 83
     - 68, 67, 66
   * - 105
     - 76, 77, 81
     - 58, 68, 67

The densest tile above the band is now 88%, at x 240 to 260 um just above lane 6's slice (y 30 to 45
um, partly band); it was 73% before. The lane band itself is unchanged.

Timing after repair and detailed placement (``3_place_timing.txt``, slow corner, ideal clocks,
placement parasitics, scan inputs left out): core_clk -2.4 ps on 2 endpoints (``ltssm_link_up`` to
``u_rx_link/u_dll/finite``), every other clock met. The design has 135,654 cells after resizing, 23.3%
of them SLVT.

What was not run here: global routing of this placement on its own. The next runs (``cts_5``,
``groute_4``) judge it.
