Clock tree with leaf balancing, then repair
===========================================

``make cts`` on the ``cts_3`` tree (RTL 6f6f7af, 40% lane slices, leaf-ordered chains) with the new
leaf-balancing pass (``flow/clock_balance.tcl``) at the start of ``4_3_cts_repair``: leaves more than
55 ps ahead of their clock's latest sink at SS get one SLVT BUFx4 per 20 ps of the gap, in two rounds.
Figures are from the stage's log and ``4_3_cts_repair.txt``, with placement parasitics and the M5
clock wire estimate, so they are estimates. The macros have typical views only.

Balancing, core_clk at SS (the other clocks had no leaf over 55 ps early)::

    clock balance before   core_clk  leaves  952 earliest 289.1 latest 376.3 spread 87.2 ps
    clock balance round1   core_clk  leaves  952 earliest 311.1 latest 376.3 spread 65.2 ps
    clock balance round2   core_clk  leaves  952 earliest 315.9 latest 376.3 spread 60.4 ps
    clock balance: 399 buffers in all, 0 leaves left alone

Repair::

    [INFO RSZ-0094] Found 336 endpoints with setup violations.
    [INFO RSZ-0046] Found 2943 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -141.392 | -66428.055 | ...word_a[3]$_DFF_P_/D
    final |     112 |    4280 |            0 |    +1.5% |  10.005 |   0.000 | ...rxw_data[60]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 4280 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cts_2`` (after repair)
     - ``cts_4`` (after repair)
   * - core_clk insertion, mean and largest at SS (ps)
     - 345.3, 405.3
     - 332.7, 376.3
   * - core_clk skew at SS and FF (ps)
     - 106.9, 66.4
     - 60.6, 37.2
   * - hold buffers inserted
     - 11,491
     - 4,280
   * - core_clk setup at SS, WNS (ps) and endpoints
     - -157.7, 33
     - -16.3, 2
   * - tx_clk setup at SS, WNS (ps)
     - -30.3
     - +0.3
   * - hold at FF, worst (ps) and endpoints
     - core_clk -36.8 (136), rx_clk4 -10.0 (32)
     - core_clk -2.7 (2); every other clock met

Skew is now within the 80 ps limit on placement parasitics; the largest insertion (376.3 ps against
350) is not changed by balancing, which only delays early leaves, and stays a miss until the trunk is
rebuilt. The smaller hold repair leaves the north-east corner with about 7,000 fewer buffers than in
``cts_2``, which is where global routing overflowed in ``groute_2``.
