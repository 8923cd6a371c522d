Global route on the frozen RTL
==============================

``make signoff`` at commit 34fc26f (RTL ce8d130), on the ``cts_7`` database, with the layer
adjustments of ``groute_6`` (0.45, 0.35, 0.20 on M2 to M4, 0.10 on M5 and M6, 0.05 on M7). Pin access
and global routing took 32 minutes at 12 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - ``groute_6`` (RTL 6f6f7af)
     - this run
   * - overflow
     - 0
     - 31 (M2 8, M4 8, M6 15), every one in lane 0's slice
   * - M2, M3, M4 usage
     - not recorded
     - 56.3%, 60.9%, 50.8%
   * - core_clk setup at SS (ps)
     - -44.1 (95 endpoints)
     - -236.0 (589 endpoints, -10.8 ns)
   * - rx_clk0 setup at SS (ps)
     - -295.1 (144)
     - -187.2 (92); rx_clk1 to rx_clk7 +56.1 to +220.0
   * - hold at FF (ps)
     - core_clk -20.3 (144)
     - core_clk -26.8 (231)
   * - core_clk insertion, mean and largest register at SS; skew (ps)
     - 442, 491
     - 363.9, 431.4; 95.1

Figures are on global-route parasitics (``5_1_global_route.txt``). A scratch timing session on this
database read the worst paths:

* core_clk: the clock gating checks of the lanes' FIFO read gates (``fifo/take_gate/icg``), -236.0
  ps in lane 0 and -49 to -158 ps in the others. The enable starts at lane 0's ``head_valid``, crosses
  ``u_lane_deskew`` and fans out to all eight lanes, 300 um apart, on unbuffered nets with up to
  226 ps of slew. The gate's clock arrives at 263 ps against 410 ps at the flops, so the check loses
  that difference as well. Then the queues' pair buffers and ``tx_dll`` (-50 to -66 ps).
* The APB read mux into ``u_apb_regs/core_rdata`` misses its 941 ps crossing bound by up to 244 ps.
* rx_clk0: lane 0's aligner and FIFO rows, -104 to -187 ps.

Every overflow lies in lane 0's slice at x 24 to 26 um. By count, lane 0's cells stand east of its
slice's centre (median x 24.8 um in a slice from 2.3 to 38.7 um) and lane 1's west of its centre
(55.9 in 40.1 to 76.4), already after global placement. The spreading step makes columns of equal
cell area, not of equal count, so this does not explain the congestion alone. Lane 0 is congested and
slow, as in the earlier passes, and the cause is not found yet.

Detailed routing started on this database without a timing repair, because global-route repair does
not finish here (``groute_3``) and the ECO stage has not been tried. The figures above are therefore
the next pass's list: buffering of the lane-spanning nets, the read gates' clock arrival, lane 0's
placement, and the APB read mux.

The paths, read again
---------------------

``make signoff`` into an empty build folder at commit 3f59b79 rebuilt this database with identical
figures (the same -236.0 ps, 589 endpoints, and the same clock arrivals), since every stage runs at a
fixed thread count. A scratch timing session on it (global-route parasitics, SS) read the worst path
of each kind:

* Lane 0's ``take_gate`` enable, -236.0 ps. ``head_valid`` (SDFHx1) drives 19 fF at 188 ps of slew,
  an INVx1 9.2 fF in 155 ps, and an AND2x2 38.7 fF to ``u_lane_deskew`` at 226 ps of slew: 530 ps
  from the clock pin to the deskew logic, inside one lane and out of it. The ICG's clock pin hangs on
  the gated branch of the tree at 263 ps, the register tree's leaves at 410 ps.
* ``u_tx_dll`` (95 failing ``tl_data`` endpoints, 62 ``slot_dllp``, 33 ``spare_word``, 25
  ``slack_room``), -65.2 ps: an INVx1 drives 20.4 fF at 338 ps of slew and an AND4x1 23.2 fF.
* The APB read crossing into ``u_apb_regs/core_rdata``, -243.9 ps against its 941 ps bound:
  ``hold_addr`` (SDFHx1) drives 30.1 fF, an INVx1 26.8 fF in 202 ps, and an AO32x1 30.7 fF in 328 ps
  at 488 ps of slew, over Liberty's 320 ps limit.
* ``u_rx_queue/read_point``, -34.9 ps, from a register file's read data through an INVx1 on 20.4 fF.

Every one of these has a weak cell on a net of 20 to 40 fF. The repair after the tree sees the same
netlist on placement parasitics with slack to spare, so it leaves them alone; on global-route
parasitics they cost 150 to 250 ps.

Lane 0's slice: at placement (the rebuild of ``place_5`` at commit 3f59b79), 1,723 nets whose bounding box
lies in the lane band cross the vertical line through x = 24 um, against 462 to 915 at the busiest line
of each other slice. 774 of them are lane 0's aligner nets and 643 its FIFO nets (lane 1: 439 and 294;
lane 3: 127 and 192). The sum of the half-perimeters of the nets inside one lane is 67,244 um for lane
0, 34,808 to 42,426 um for lanes 1 to 3 and 5 to 7, and 15,277 um for lane 4. So lane 0's cells are
in the wrong order within its slice: the spreading step keeps each lane's x order from global
placement, and lane 0 was placed strung out. That is the cause of its congestion and of its slow
paths, in this pass and, by the same step, in the earlier ones. See ``place_6`` for the fix.
