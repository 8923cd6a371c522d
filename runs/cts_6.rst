Clock tree and repair on the fourth placement
============================================

``make cts`` on the ``place_4`` database (commit 0fa8d5e, RTL 6f6f7af), with the settings of
``cts_5``. The stage summary now counts repair and tree cells inside modules too, and names the
balancing buffers and fill apart.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cts_5``
     - this run
   * - core_clk latest sink before balancing, SS (ps)
     - 393.8
     - 461.8
   * - core_clk insertion after repair, mean and largest at SS (ps)
     - 348.6, 388.8
     - 417.0, 459.8
   * - core_clk skew after repair at SS and FF (ps)
     - 54.8, 43.3
     - 56.6, 40.7
   * - balancing buffers
     - 1,292
     - 1,424
   * - hold buffers (every level of hierarchy)
     - 4,402
     - 5,135
   * - core_clk setup at SS after repair (ps)
     - -1.4 (2 endpoints)
     - +0.1
   * - rx_clk0 to rx_clk7 setup at SS (ps)
     - met
     - +63.6 to +234.0
   * - hold at FF
     - met
     - met (core_clk +8.9 ps)

The stage's summary after repair::

    Cells
    logic           139536
    hold buffers      5135
    macros              14
    taps              6731
    clock tree         611
    balancing         1424

The core_clk tree came out 68 ps later at its end than in ``cts_5``, from the same settings on a
different placement. A scratch timing session on the tree before balancing put the latest sinks on
``clknet_leaf_115_core_clk_regs``, which drives both clock pins of the rx_queue bank 0 macros and
about 30 flops of ``rx_link`` and ``rx_queue``, at 480 to 500 ps; leaves 97, 100 and 90, each with
an SRAM clock pin, follow. The SRAM clock pins hang on the register tree as the plan says, and each
pin's load makes its leaf the latest.

Change for the next pass (``flow/clock_tree.tcl``): each SRAM clock pin gets a BUFx4 of its own
beside the nearest leaf buffer, on that buffer's input net. A scratch run of the tree stage with it
on this run's scan database::

    core_clk  slow   20324      347.3      392.6      440.4       93.1     (with the change)
    core_clk  slow   20324      347.3      392.8      461.8      114.5     (this run)

The latest sink moves 21 ps earlier and the spread before balancing narrows by the same, so the
balancing buffers follow a lower target. The largest insertion still misses 350 ps by about 90 ps:
the trunk from the west edge is what remains.
