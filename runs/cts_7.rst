Clock tree and repair on the frozen RTL
=======================================

``make signoff`` into an empty build folder at commit 34fc26f (RTL ce8d130), so synthesis, placement
(``place_5``), scan and the tree all ran afresh with the flow of the second physical pass: PIPE pins
and lane cells spread over the slices, the ``test_mode`` buffer tree, and a BUFx4 of its own for
every SRAM clock pin.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cts_6`` (RTL 6f6f7af)
     - this run
   * - core_clk latest register before balancing, SS (ps)
     - 461.8
     - 387.9
   * - core_clk insertion after repair, mean and largest register at SS (ps)
     - 417.0, 459.8
     - 345.4, 387.9
   * - core_clk skew after repair at SS and FF (ps)
     - 56.6, 40.7
     - 62.2, 37.7
   * - balancing buffers
     - 1,424
     - 557
   * - hold buffers
     - 5,135
     - 4,918
   * - core_clk setup at SS after repair (ps)
     - +0.1
     - -15.2 (2 endpoints)
   * - rx_clk0 to rx_clk7 setup at SS (ps)
     - +63.6 to +234.0
     - +63.5 to +216.8
   * - hold at SS and FF
     - met
     - met (core_clk +6.8 ps at FF)

Figures are on placement parasitics, from ``4_2_cts.txt`` and ``4_3_cts_repair.txt``.

The largest insertion is still over 350 ps, and the SRAM clock pins come later than any register. A
scratch timing session on this database (placement parasitics, SS) traced the latest path into the
replay macro ``u_tx_dll/u_replay_buffer/u_macro_lo``::

     1    3.1   29.1   12.9   12.9 ^ core_clk (in)
     1   12.9   20.9   23.1   36.0 ^ wire4341/Y (BUFx6f_ASAP7_75t_SL)
     2   14.0   31.3   50.8   86.8 ^ wire4340/Y (BUFx6f_ASAP7_75t_SL)
     1    5.0   15.6   43.1  129.9 ^ delaybuf_7_core_clk/Y (BUFx24_ASAP7_75t_SL)
     1    4.9   12.7   27.0  156.9 ^ delaybuf_8_core_clk/Y (BUFx24_ASAP7_75t_SL)
     1    3.4   12.0   26.1  183.0 ^ clkbuf_regs_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
     ...
    12   32.0   19.9   37.3  362.8 ^ clkbuf_5_31__f_core_clk_regs/Y (BUFx24_ASAP7_75t_SL)
     1   25.8   78.2  105.3  468.1 ^ clkbuf_macro_25/Y (BUFx4_ASAP7_75t_SL)
                59.2    4.5  472.7 ^ u_tx_dll/u_replay_buffer/u_macro_lo/clk (fakeram_256x128)

Three parts of that path are the work of the next tree:

* 183 ps pass before the register tree's root. 87 ps of it is the wire from ``core_clk`` at
  mid-height on the west edge to the middle of the die, buffered by two BUFx6f that placement's
  repair put there, and 53 ps is two delay buffers with which the tree builder balances the register
  tree against the gated branches (CTS-0036: nine delay buffers on core_clk).
* The SRAM clock buffer stands beside its leaf buffer and drives 25.8 fF of wire to the macro's clock
  pin in 105 ps. By our estimate, placed at the pin or one size larger it would take about 60 ps less.
* Five levels of BUFx12 and BUFx24 below the root take about 190 ps.

None of these was changed in this pass, so the tree goes on to routing as it is.
