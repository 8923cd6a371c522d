Sixth global route: no overflow
===============================

``make route`` (global route) on the ``cts_6`` database, commit 403575c, with the layer adjustments
of the third ``groute_5`` trial: 0.45, 0.35 and 0.20 on M2 to M4, 0.10 on M5 and M6, 0.05 on M7.
Pin access took 11 minutes at 12 threads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              704970        421519           59.79%             0 /  0 /  0
    M3             1200460        739923           61.64%             0 /  0 /  0
    M4             1120598        544843           48.62%             0 /  0 /  0
    M5             1269379        412881           32.53%             0 /  0 /  0
    M6             1005817        296340           29.46%             0 /  0 /  0
    M7             1021144         83721            8.20%             0 /  0 /  0
    Total          6322368       2499227           39.53%             0 /  0 /  0

With the lane pins and cells spread (``place_4``), the same adjustments that left 2,202 overflow in
lane 0 on the ``cts_5`` database leave none.

Timing on global-route parasitics (``5_1_global_route.txt``, estimates):

.. list-table::
   :header-rows: 1

   * - figure
     - ``groute_4``
     - this run
   * - overflow
     - 25
     - 0
   * - core_clk setup at SS, WNS (ps), TNS (ns), endpoints
     - -24.0, -0.66, 102
     - -44.1, -0.80, 95
   * - rx_clk0 setup at SS (ps)
     - -62.3 (5 endpoints)
     - -295.1 (144 endpoints)
   * - rx_clk1 to rx_clk7 setup at SS (ps)
     - met
     - +113.6 to +236.4
   * - hold at FF
     - core_clk -18.0 (57)
     - core_clk -20.3 (144), rx_clk7 -2.1 (6), rx_clk3 -0.8 (1)
   * - core_clk insertion, mean and largest at SS (ps)
     - 360.8, 405.3
     - 441.6, 490.5

Lane 0's worst path runs from the aligner's ``fine[1]`` through five gates of its shifter into the
FIFO rows, with nets of 23 to 28 fF and slews of 360 to 430 ps on x1 cells; two of its nets span
about 30 um. Lane 0's nets are the longest of the eight lanes (59,229 um of half-perimeter against
32,159 to 40,162, ``place_4``). Timing repair after the tree saw placement parasitics, where the path
still passed.
