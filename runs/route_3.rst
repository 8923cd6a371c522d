Third detailed route: the spread lanes
======================================

``make route`` on the ``groute_6`` database (no global-route overflow), commit 403575c, RTL 6f6f7af,
12 threads, pin access taken from the global-route stage, no fill ahead of the router, and
``DETAIL_ROUTE_ITERATIONS = 2``. The run was held (SIGSTOP) for 28 minutes in its first iteration
while the ``signoff_1`` run needed the memory, and then went on.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_2``
     - this run
   * - violations after iteration 0
     - 153,084
     - 54,457
   * - violations after iteration 1
     - 89,774
     - 11,812
   * - time of iteration 1 (minutes)
     - 91
     - 61
   * - peak memory (GB)
     - 46.8
     - 47.2
   * - wire length (um)
     - about 1.41 million
     - 1,458,016

Iteration 0 took about 50 minutes of running time (78 elapsed with the hold). Peak memory did not
change, so the fill that ``route_2`` placed ahead of the router was not the cause of it.

Violations after iteration 1, by kind and layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    355      0    213      0     22      0      9      0
    EOL                  0    660      0    204      0    252      0     37      0     10      0      2
    Metal Spacing      375    201      0   1514      0    234      0     30      0     15      0      2
    Recheck             16    661      0    459      0     55      0      1      0      0      0      0
    Short                0    482     13    365      9    363      3     51      3     15      0      0
    eolKeepOut           0   3075      0    711      0   1170      0    165      0     54      0      6

Where they are, from ``5_2_route_drc.rpt`` in tiles of 20 x 15 um: 3,815 in the lane band, spread
over all eight slices (``route_2`` had 14,018 in lane 0's slice alone); 1,322 at x 100 to 120 um,
y 60 to 105 um, along the receive macros' east side as before; and 1,164 at x 220 to 240 um, y 45 to
75 um, in the transmit logic above lanes 5 and 6. No tile holds more than 600.

This database was not taken to the final stage, timed or signed off. Its netlist is the 6f6f7af
one, and the frozen RTL (ce8d130) needs a new synthesis, so the next pass starts from synthesis with
the flow of this run plus the ``test_mode`` tree and the SRAM clock buffers. With the violations
falling to a fifth in the second iteration, that pass runs three iterations, about three hours.
