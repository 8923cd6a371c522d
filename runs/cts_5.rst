Clock tree and repair on the third placement
============================================

``make cts`` on the ``place_3`` database (RTL 6f6f7af; the rest placed again at 70% once the lanes sat
in their slices), with the same tree, balancing and repair settings as ``cts_4``. Figures are from the
stage's log and ``4_3_cts_repair.txt``, with placement parasitics and the M5 clock wire estimate, so
they are estimates. The macros have typical views only.

Balancing, core_clk at SS (the other clocks had no leaf over 55 ps early)::

    clock balance before core_clk  leaves  951 earliest 303.9 latest 393.8 spread 90.0 ps
    clock balance round1 core_clk  leaves  951 earliest 328.5 latest 388.9 spread 60.4 ps
    clock balance round2 core_clk  leaves  951 earliest 334.1 latest 388.9 spread 54.7 ps
    clock balance: 1292 buffers in all, 0 leaves left alone

Repair::

    [INFO RSZ-0094] Found 167 endpoints with setup violations.
    [INFO RSZ-0046] Found 3812 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4361 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cts_4`` (after repair)
     - ``cts_5`` (after repair)
   * - core_clk insertion, mean and largest at SS (ps)
     - 332.7, 376.3
     - 348.6, 388.8
   * - core_clk skew at SS and FF (ps)
     - 60.6, 37.2
     - 54.8, 43.3
   * - balancing buffers
     - 399
     - 1,292
   * - hold buffers inserted (RSZ-0032)
     - 4,280
     - 4,361
   * - core_clk setup at SS, WNS (ps) and endpoints
     - -16.3, 2
     - -1.4, 2
   * - tx_clk setup at SS, WNS (ps)
     - +0.3
     - +48.4
   * - hold at FF
     - core_clk -2.7 (2); every other clock met
     - met on every clock (core_clk +8.4 ps)

The tree before balancing was later at its end than ``cts_4``'s (393.8 against 376.3 ps), so balancing
needed three times the buffers. The largest insertion still misses the 350 ps limit. A scratch timing
session on the tree before balancing (``4_2_cts.odb``, placement parasitics, the project's arrival
procedure) put the latest core_clk sinks on two leaf nets that each drive an SRAM clock pin and about
30 ``vc_arbiter`` flops (``fab_rx_data`` and ``skid_data``) at 426 to 444 ps; 391 leaf nets had a sink
over 370 ps. The macros' clock pins were moved to the register tree as planned, and their pin load
makes those leaves the latest. The trunk that would shorten them is not written.

Cell counting: the stage's summary counts hold buffers by a top-level name (``hold*``) and shows
1,776; a scratch count on the database found 4,402 cells named ``hold*`` at any level of hierarchy and
4,109 HB delay cells. The summary's procedure (``report_cell_counts`` in ``flow/clock_report.tcl``) has
this fault and is listed for a fix; the figures above are the tool's.
