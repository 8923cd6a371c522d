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
(``flow/eco.tcl``). The figures of the rerun are in ``route_1``.
