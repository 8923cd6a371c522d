Fourth global route: 25 overflow
================================

``make groute`` on the ``cts_5`` database (third placement), layer adjustment 0.10, the clock rule
cleared, at most ten overflow iterations, pin access computed once here at 12 threads::

    [INFO DRT-0267] cpu time = 03:21:02, elapsed time = 00:16:50, memory = 2530.71 (MB), peak = 2654.00 (MB)
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1168569        519294           44.44%             2 /  0 / 12
    M3             1692917        844321           49.87%             0 /  0 /  0
    M4             1248940        462999           37.07%             1 /  0 /  5
    M5             1269379        285535           22.49%             0 /  0 /  0
    M6             1005817        217731           21.65%             1 /  0 /  8
    M7             1021144         59858            5.86%             0 /  0 /  0
    Total          7406766       2389738           32.26%             4 /  0 / 25
    [INFO GRT-0018] Total wirelength: 1686806 um
    [INFO GRT-0303] Global routing runtime = 00:06:05

All 21 congested tiles in ``5_1_congestion.rpt`` lie in one gcell column at x = 13.1 um, in lane 0's
slice at the south-west corner, over ``g_lane[0].u_lane_rx`` aligner and descrambler nets. None is left
in the north-east corner, which held 459 of the 480 congested tiles in ``groute_3``.

Timing on global-route parasitics (``5_1_global_route.txt``; estimates, typical-only macro views):

.. list-table::
   :header-rows: 1

   * - figure
     - ``groute_3``
     - ``groute_4``
   * - overflow
     - 584
     - 25
   * - wirelength (um)
     - 1,850,398
     - 1,686,806
   * - core_clk setup at SS, WNS (ps), TNS (ns), endpoints
     - -348.9, -16.0, 389
     - -24.0, -0.66, 102
   * - other clocks' setup at SS
     - tx_clk -21.7
     - rx_clk0 -62.3 (5 endpoints), the rest met; tx_clk +44.5
   * - hold at FF
     - core_clk -88.6 (183), rx_clk0 -2.6
     - core_clk -18.0 (57), rx_clk0 -0.6 (1)
   * - core_clk insertion, mean and largest at SS (ps)
     - 350.3, 478.7
     - 360.8, 405.3
   * - core_clk skew at SS and FF (ps)
     - 152.9, 134.6
     - 66.9, 55.1

The third placement pass removed the north-east congestion and with it most of the timing loss at
global route. Left for closure: the largest core_clk insertion (405.3 ps against 350), setup of about
-24 ps and hold of about -18 ps on global-route parasitics, which the ECO round on the routed wires is
for, and lane 0's west column. The paths behind these figures were not listed in this run; the full
sign-off run lists them on the routed design.
