Third global route: 584 overflow, and repair at global route stopped
=====================================================================

``make groute`` on the ``cts_4`` database (RTL 6f6f7af: 40% lane slices, leaf-ordered chains, leaf
balancing, 4,280 hold buffers), with layer adjustment 0.10, the clock rule cleared and at most ten
overflow iterations. The router converged to a small overflow after its ten extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1166949        501539           42.98%             2 /  0 / 38
    M3             1692917        834150           49.27%             0 /  0 /  0
    M4             1248940        512046           41.00%             3 /  0 / 241
    M5             1269379        376877           29.69%             0 /  0 /  0
    M6             1005817        295602           29.39%             3 /  0 / 305
    M7             1021144        117612           11.52%             0 /  0 /  0
    Total          7405146       2637826           35.62%             8 /  0 / 584
    [INFO GRT-0018] Total wirelength: 1850398 um
    [INFO GRT-0303] Global routing runtime = 00:09:08

Against ``groute_2`` (12,258 after one iteration at the same adjustment, on the ``cts_2`` database
with 11,491 hold buffers), the overflow fell by a factor of 20. All of it is horizontal, at most 1 or
2 tracks over in a tile. Of the 480 congested tiles in ``5_1_congestion.rpt``, 459 lie in the
north-east corner (x 240 to 300 um, y 105 to 165 um), over ``tx_ingress``'s beat registers and the
nets to the ``fab_tx_*`` pins and the replay macros; 21 lie in lane 0 at the south-west corner.

Repair on global-route parasitics
---------------------------------

The stage then ran ``repair_design``, setup and hold repair inside ``global_route
-start_incremental``. ``repair_design`` ran single-threaded for 33 minutes without printing past its
first line::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |    146662

A stack trace of the running process showed why: each repeater that ``repair_design`` placed made the
router maze-route the dirty nets again before the next estimate::

    grt::FastRouteCore::mazeRouteMSMD
    grt::FastRouteCore::run
    grt::GlobalRouter::updateDirtyRoutes
    est::EstimateParasitics::ensureWireParasitic
    rsz::Resizer::resizeToTargetSlew
    rsz::RepairDesign::makeRepeater
    rsz::RepairDesign::repairNetWire  (nested about 20 deep on one long net)

The run was stopped. Since ``cts_4`` left only two setup and two hold endpoints failing on placement
parasitics, the stage now writes its database straight after global routing and reports timing on
its parasitics, and timing repair moves to an ECO round on the extracted routed wires
(``flow/eco.tcl``). 
The rerun
---------

The stage was run again without the repair (``make route``, which reran ``5_1_global_route`` and
started ``5_2_route``). Routing gave the same 584 overflow. Its report
(``5_1_global_route.txt``, global-route parasitics, both corners loaded)::

    clock     corner  sinks   min (ps)  mean (ps)   max (ps)  skew (ps)
    core_clk  slow   20324      325.8      350.3      478.7      152.9
    core_clk  fast   20324      219.4      234.9      354.0      134.6
    rx_clk0   slow     794      180.8      195.1      214.3       33.5
    tx_clk    slow     284      156.9      169.9      182.0       25.1
    apb_clk   slow      84      137.0      140.7      144.9        7.9

    clock     check corner   WNS (ps)     TNS (ps)  failing
    core_clk  setup slow      -348.9     -16045.2      389
    core_clk  hold  fast       -88.6      -3865.8      183
    rx_clk0   hold  fast        -2.6         -4.6        2
    tx_clk    setup slow       -21.7        -64.8        7

Against placement parasitics (``cts_4``: 376.3 ps largest, 60.6 ps skew), the tree's late end moved
by 100 ps. A scratch session listing the latest core_clk sinks on these parasitics found 321 of the
20,324 sinks later than 400 ps, all on 15 leaf nets behind clock gates in the north-east corner,
where the overflow is: ``tx_ingress``'s beat rows (``g_beat[0]`` to ``g_beat[4]``, up to 478.7 ps)
and ``tx_dll``'s ``a_clk`` and ``b_clk`` branches (up to 443 ps). The other sinks lie between 320 and
380 ps (2,729 in 320 to 340, 15,674 in 340 to 360, 1,421 in 360 to 380). The tree was built and
balanced with the M5 wire estimate; on global-route parasitics those branches are slower (see the
hold path below), which points to longer wires round the congestion. The layers and lengths of those
wires were not read. The failing setup endpoints lie in ``rx_queue`` (203), ``tx_dll`` (104) and
``tx_ingress`` (66); 96 of the 183 failing hold endpoints lie in ``tx_ingress``.

The worst paths, from a scratch session on the stage's database with global-route parasitics:

* Setup at SS, -348.9 ps: ``u_tx_ingress/rd_ptr[1]`` to ``u_tx_ingress/head_beat[139]``. The launch
  flop sits on a balanced register leaf (382.9 ps); the capture flop on the gated ``head_clk``
  branch, whose gate hangs off a short ``core_clk`` branch (323 ps). The data path is 1,184 ps, of
  which four BUFx2 stages on the read-pointer select fan-out take 751 ps: each drives 10 loads and
  50 to 53 fF, with 222 to 258 ps a stage. The select nets cross the congested corner.
* Hold at FF: ``g_beat[6].row_data[109]`` to ``g_beat[4].row_data[65]/SI``, a scan path between two
  gated beat rows. The capture leaf buffer ``clkbuf_leaf_5_u_tx_ingress/g_beat[4].row_clk`` takes
  108.2 ps at FF, against 18.0 ps for its neighbour row's leaf, so its wire is long.

Both come from the same corner: the routed estimate of its nets is far longer than the placement
estimate on which the tree was built and the design repaired.

Cell area per tile of 20 x 15 um on the stage's database, as a share of the tile's area outside the
macros (a scratch odb script; fill is not yet placed at this stage), for the rows at y 105 to 150 um,
x 0 to 300 um from west to east::

    y 135   32  71  42  76  45  80  74  64  83  80  95  98  95  45  81
    y 120    1  64  15  70  18  76  72  75  76  79  84  96  94  45  80
    y 105   35  71  55  79  67  63  80  88  88  83  79  79  88  43  75

The tiles over ``tx_ingress`` (x 200 to 260 um) are 84 to 98% full, against a placement density of
70%. The same script on the earlier databases shows that the corner was already over that density
after placement and repair at placement, and that the tree and the hold buffers filled it further:

.. list-table::
   :header-rows: 1

   * - database
     - tiles x 200 to 260 um, y 120 to 150 um
   * - ``3_place``
     - 79, 84, 83 and 84, 88, 85%
   * - ``4_2_cts``
     - 83, 92, 93 and 90, 97, 94%
   * - ``5_1_global_route`` (after repair)
     - 84, 96, 94 and 95, 98, 95% In the area x 240 to 300 um, y 105 to 165 um, ``tx_ingress`` has 58% of the cell area
and ``tx_dll`` 32%.

Why the corner is over the density: the global placement log of this placement shows that the
placer did not use the 70% that the flow asks for::

    [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
    Automatically adjusting to uniform density 0.8600.
    [INFO GPL-0016] Core area:                   45559.730 um^2
    [INFO GPL-0017] Fixed instances area:        19434.834 um^2
    [INFO GPL-0018] Movable instances area:      22464.048 um^2
    [INFO GPL-0019] Utilization:                    85.987 %

``flow/global_place.tcl`` blocks the whole lane band in the first global placement and maps each
lane's cells into its slice only afterwards, so the lane cells are placed, and counted, in the area
above the band. Everything there was spread at 86%; when the lane cells moved down into their slices
they left the empty patches above the band that the picture shows, while the corner kept its 86%.

A scratch trial of a fix, not in the flow: after the lane cells were mapped into their slices, they
were fixed there, the band blocked again and the rest placed again with ``global_placement
-incremental -density 0.70``. The placer read the fixed lane cells on top of the blockage as fixed
area twice (``Utilization: 95.548 %``), and the tile densities of its result equal those of the
flow's ``3_1_global_place`` to the percent, so the incremental pass moved nothing. The re-placement
has to count the band once, for example by fixing the lane cells without blocking the band again.

What follows for the next pass: the gated branches of the north-east corner need their wires
planned (a clock layer range that the router keeps to, or a rule the tree builder knows) and the
corner fewer cells, before the tree is judged again; timing repair goes to the ECO round on the
routed wires. The run continued into detailed routing on this database.
