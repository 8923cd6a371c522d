First full sign-off run: the route_2 database
=============================================

``make signoff JOBS=10`` from a clean checkout of commit fd6c3fe, with ``--record`` added to the
Makefile's ``signoff run`` line. Every flow stage through ``6_final`` was reused from the build
folder, because the content stamps of their inputs matched, so the database is the one that
``route_2`` wrote (89,909 router violations after three iterations). The run then made the SPEF and
the views (about an hour, most of it the two timing models), ran ``signoff run`` in both modes
(9,323 s at 10 jobs) and the project's own scripts. A rebuild into an empty build folder was not
run; it would take about eight hours on this machine, four of them in detailed routing.

The verdict::

    SIGNOFF FAIL pcie_port (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack, clocks,
    electrical; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, bench (25 of 25, 238.3 Gb/s), coverage (98.8% of lines, 98.0% of branches),
mutants (90% and 90%), gatesim (24 of 24), size (133,588 cells after synthesis), equiv, structure,
crossings (11 of 11), placement, macros, grid, power, parasitics, corners, sdc, constrained,
exceptions and goals. ``record`` wrote its 14 figures to ``runs/signoff.csv`` for the first time.

Timing
------

Worst slack per mode and corner, from the run's ``timing/MODE/CORNER/sta.tsv`` (typical-only macro
views, so every figure is an estimate):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - worst path
   * - func SS
     - -256.6, 843 endpoints, -27.1 ns
     - +21.3
     - ``g_lane[0]`` aligner ``scrambler_seed`` to ``coarse[27]`` (setup)
   * - func TT
     - +98.0
     - -11.5, 15 endpoints
     - rx_queue bank 1 entry register to its SRAM ``wdata_in[21]`` (hold)
   * - func FF
     - +186.2
     - -42.0, 157 endpoints
     - the same SRAM write data (hold)
   * - shift SS
     - +2,960
     - -220.9, 671 endpoints
     - ``u_apb_regs/request`` into ``u_req_sync/meta`` (hold)
   * - shift TT
     - +3,122
     - -187.5, 696 endpoints
     - the same
   * - shift FF
     - +3,214
     - -170.3, 889 endpoints
     - the same

The setup misses at SS sit in ``u_rx_queue`` pair buffers (523 endpoints), lane 0's and lane 1's
FIFOs (199) and lane 0's aligner (50), where the routes detour around the congestion. In ``shift``
the one test clock times functional paths between domains whose trees differ by up to 330 ps: the
APB request and the APB hold registers into the core side, and each lane's FIFO rows into the core
read side (39 endpoints a lane). The flow repairs hold with the functional constraints only.
``apb_prdata`` misses output hold by up to 103 ps in ``shift``, launched on the 90 ps ``apb_clk``
tree against the test clock's mean arrival of 313 ps. ``tx_rst_n`` misses removal at FF by 8 ps.

Clock slew exceeds 60 ps at TT on 209 of 27,030 clock pins (160 ps at ``u_vc_arbiter``
``skid_data[70]``). Electrical: ``test_mode`` reaches the reset bypass gates of every reset
synchronizer at 3.4 ns of slew. The functional constraints hold it at 0, so ``repair_design`` never
buffered it. One aligner gate in lane 0 is 0.6 fF over its capacitance limit.

Routing, DRC and LVS
--------------------

The router's own check on the final database finds 78,457 markers and 20,185 shorts, in 37 of 41
rule items: end-of-line keep-out on M2 to M4 (27,688), shorts on M2 to M4 (18,353), metal spacing
(9,805), cut spacing on V3 and V4 (5,978). The DRC deck ran on 100 of the die's 496 windows and
found 4,287 markers in 17 rules that stock blocks pass (M4.S.2 1,813, M5.S.2 695, V4 spacing 587,
M4 bends 433), besides 86,344 markers in 22 rules that stock blocks break too. LVS traced 1,329
shorts, VDD to VSS among them. All of these are the unfinished detailed route of ``route_2``.

Power and IR drop
-----------------

Power on the bench workload at TT, 0.7 V: 180.1 mW, of which 96.3 mW is the macros. The macro
figure is the platform Liberty's clock-pin energy (1.345 pJ an edge on both clocks of a register
file, 5.7 mW each at 1.0625 GHz), with the limits' macro powers added; the plan's 20 mW was the
limits' figures alone. Static drop with the 56 modelled bump points::

    fail drop/VDD: 12.372 % (at most 3), 86.6 mV at clkbuf_leaf_94_core_clk_regs (16.848, 142.29)
    fail drop/VSS: 8.4877 % (at most 3), 59.4 mV at u_rx_queue/g_bank[1].u_store/u_macro_hi (6.34, 89.424)

Worst VDD drop in mV per 25 um square, north at the top, read from ``ir/VDD.voltage.csv``::

     77.3  73.8  66.8  62.2  48.6  32.3  21.4  14.9  13.9  13.5  15.2  16.0     -
     86.6  72.9  67.5  64.3  48.0  31.9  21.0  15.2  12.1  12.0  11.8  15.9     -
     71.2  63.7  61.4  54.1  40.0  26.6  17.1  13.2   9.4  10.0  12.4  15.4     -
     58.4  45.1  43.0  35.4  25.8  20.0  16.3  13.1  11.9  12.3  13.6  16.2     -
     40.8  35.0  35.1  29.6  24.3  22.4  18.7  15.3  14.7  15.3  15.8  15.0  12.4
     28.9  26.6  24.5  22.8  21.8  19.5  18.3  15.9  13.2  14.5  15.1  14.8  11.4
     24.4  17.4  16.5  15.0  14.6  14.4  10.5   9.8  12.3  10.7  11.0  11.2  14.0

The drop is 40 to 87 mV over the twelve receive macros in the north-west, where the macro power
lands, and 10 to 25 mV elsewhere, which is still over the 21 mV of 3% in places. The grid needs more
metal to the macro channels and between the bumps; this run does not show which layer carries the
drop.

The project's own scripts
-------------------------

On the same database, with the run's SPEF (``make checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Gray buses (18)
     - pass: skew 144.2 ps and delay 333.6 ps at SS, 76.5 and 165.5 ps at FF (limits 150 and 500)
   * - core_clk insertion
     - miss at SS: 355.5 ps mean, 411.4 ps largest (limit 350); 285.0 ps largest at FF
   * - skew per domain
     - core_clk 83.2 ps at SS (limit 80), 68.0 at FF; every other domain 34 ps or less
   * - SLVT share
     - pass: 24.1% (35,214 of 145,819 cells)
   * - slice density
     - pass: 44.4 to 45.4% (limit 70%); utilization 63.5%
   * - four-state reset simulation (``make reset-x``, final netlist)
     - pass: none of 22 control bits unknown over 398 samples
   * - scan shift (``make scan-shift``, final netlist)
     - pass: 33,078 bits on 32 chains (26,890 scan flops) as expected

Every bad input of the own checks failed as it must: a missing SPEF, a slowed Gray bit, a missing
Gray bus, a slowed clock leaf, an all-SLVT count and a 30% density limit (``make checks-cases``), an
unreset register and a broken chain in the reset and scan simulations (``make netlist-cases``), and
the stream and feed-point inputs (``make check-views-cases``). ``make signoff`` took 276 minutes in
all and ended with its exit status 1, because ``signoff run`` and ``make checks`` failed.

What closure should fix first
-----------------------------

1. Detailed routing: the lane slices and the receive macros' east side. The next pass places the
   PIPE pins evenly over their slices, spreads each lane's cells over its slice and holds back more
   of M2 to M4 in global routing (``runs/groute_5.rst``).
2. The power grid: 12.4% against 3%, most of it over the receive macros.
3. Hold in ``shift`` between domains and at ``apb_prdata``: a hold repair with the shift
   constraints, or a reasoned exception with a proof for the D inputs of scan flops, which take
   their scan input while ``scan_en`` is high.
4. A buffer tree on ``test_mode``, and the SRAM clock pins on buffers of their own, which were the
   latest leaves.
5. The ECO round on the routed wires for the remaining setup and hold.
