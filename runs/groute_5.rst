Global route trials: layer adjustment per layer
==============================================

Two scratch global routes of the ``cts_5`` database (the one that ``groute_4`` and ``route_2``
routed), at 4 threads with the slow corner loaded, clock rules cleared as in the stage and no pin
access. They tested whether holding back more of M2 to M4 moves demand up to M5 to M7, where
``groute_4`` left most of the capacity unused (M7 at 5.9%). The stage's flat 0.10 is the reference.

.. list-table::
   :header-rows: 1

   * - adjustment M2, M3, M4, M5, M6, M7
     - M2 demand
     - M3 demand
     - M4 demand
     - M7 demand
     - overflow
     - wirelength (um)
     - setup WNS at SS (ps)
   * - 0.10 on every layer (``groute_4``)
     - 519,294
     - 844,321
     - 462,999
     - 59,858
     - 25
     - 1,686,806
     - -24.0
   * - 0.30, 0.25, 0.15, 0.10, 0.10, 0.05
     - 435,475
     - 775,961
     - 502,260
     - 77,813
     - 335
     - 1,705,715
     - -82.5
   * - 0.45, 0.35, 0.20, 0.10, 0.10, 0.05
     - 364,876
     - 697,924
     - 539,485
     - 107,087
     - 2,202
     - 1,748,720
     - -216.0

The router's last report for the third trial::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              706381        364876           51.65%             4 /  0 / 719
    M3             1200460        697924           58.14%             1 /  2 / 48
    M4             1120598        539485           48.14%             4 /  0 / 714
    M5             1269379        446632           35.19%             1 /  2 / 54
    M6             1005817        322110           32.02%             4 /  0 / 618
    M7             1021144        107087           10.49%             1 /  2 / 49
    Total          6323779       2478114           39.19%            15 /  6 / 2202

Every overflowing gcell of both trials lies in lane 0's slice (x below 37.7 um, y below 39 um), with
3 more in lane 7 in the third. The rest of the die routes with a third less demand on M2 and twice
the demand on M7. The slack figures are on global-route parasitics, with the detours in lane 0.

Lane 0 is hard for two reasons found while reading these results, both common to every lane:

* each lane's 65 PIPE pins sat within 3 um at one end of its slice (lane 0: x 36.8 to 39.8 um),
  where the pin placer had put them after the first placement pass, when the lane cells were still
  above the band;
* each lane's cells sat in a cluster in the middle of their slice. Binned in 5 um squares on the
  ``place_3`` database, a third of each slice's bins were at 96 to 111% cell area (centres binned)
  and the rest nearly empty, for a slice mean of 35 to 42%. The mapping into the slice keeps the
  cluster's outline, and the legalizer then packed it.

The next pass places the PIPE pins evenly over their slices and spreads the lane cells evenly over
their slice after global placement (a scratch run of that step on the ``place_3`` database gave
bins of at most 50 to 52%, 90th percentile 44 to 49%), and uses the third trial's adjustments.
