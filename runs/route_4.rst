Fourth detailed route: the frozen RTL
=====================================

``make signoff`` into an empty build folder at commit 3f59b79 (RTL ce8d130), on the ``groute_7``
database (31 overflows, all in lane 0's slice), 12 threads, pin access from the global-route stage,
``DETAIL_ROUTE_ITERATIONS = 2``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_3`` (RTL 6f6f7af, M8 and M9 at 21.6 um)
     - this run (RTL ce8d130, M8 and M9 at 5.4 um)
   * - violations after iteration 0
     - 54,457
     - 55,022
   * - violations after iteration 1
     - 11,812
     - 12,034
   * - time of iterations 0 and 1 (minutes)
     - about 50 and 61
     - 50 and 56 (1 h 47 min in all)
   * - peak memory, as the router counts it (GB)
     - 47.2
     - 47.4
   * - wire length (um)
     - 1,458,016
     - 1,509,893

The process itself reached 56.7 GB of virtual memory, about 10 GB of it in swap, while a scratch
global route ran beside it (``groute_8``); the swap traffic cost perhaps a fifth of its speed.

Violations after iteration 1, by kind and layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    392      0    284      0     23      0     18      0
    EOL                  0    587      0    211      0    315      0     66      0      9      0      1
    Metal Spacing      365    202      0   1489      0    295      0     56      0      9      0      1
    Recheck             25    560      0    352      0     31      0      1      0      0      0      0
    Short                0    493     14    396     11    380      2     71      2     18      1      1
    eolKeepOut           0   2862      0    731      0   1459      0    255      0     42      0      3

The same count and mix as ``route_3``: the denser M8 and M9 grid did not add violations, as no
signal uses those layers.

Where they are, from ``5_2_route_drc.rpt`` in tiles of 20 x 15 um: 3,921 in the lane band, 1,507 of
them in lane 0's slice (915 in the one tile at x 20 to 40 um, y 30 to 45 um) against 178 to 437 in
each other slice; 1,410 at x 200 to 240 um, y 45 to 75 um, in the transmit logic above lanes 5 and 6;
1,299 at x 120 to 140 um, y 90 to 135 um, along the receive macros' east side. Lane 0 is the cause
read in ``groute_7``: its cells out of order in its slice.
