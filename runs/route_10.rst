Tenth pass: wider spacing in the receive link and the transmit lanes, setup repair at global route
=================================================================================================

``make route`` on a branch of 3af7319 (RTL as at 7d5bf42), synthesis copied from ``route_9`` (the
same inputs and settings, so the same netlist), into its own build folder, beside ``route_9`` on the
same machine. The flow of this commit repeats it with ``make route DENSE_UNITS="u_rx_link u_tx_lanes"
GROUTE_REPAIR=1 ROUTE_THREADS=8``; both are off by default, since the release database is
``route_9``'s. Two changes against ``route_9``, each from that pass's records:

1. Two free sites, in place of one, to the left of every cell of ``u_rx_link`` (framer, LCRC, DLL) and
   ``u_tx_lanes`` in every legalization (``DENSE_UNITS``, ``DENSE_PAD_SITES``): the XOR- and
   mux-dense units under most of ``route_8``'s 7,952 router markers (u_rx_link 2,457, u_tx_lanes 1,771,
   2,064 of all markers M2 end-of-line keep-outs). 41,676 cells were padded.
2. Slew, load and setup repair on global-route parasitics ahead of the hold repair there
   (``GROUTE_SLEW_MARGIN``, ``GROUTE_CAP_MARGIN`` 10%, ``GROUTE_SETUP_MARGIN_PS`` 10). In
   ``route_9`` a 126.5 ps hold delay cell stood on a select net that the rx_queue write decode shares
   with short paths, and global route took that path from -0.7 to -40.7 ps with nothing to repair it.

Detailed routing ran at 8 threads (``ROUTE_THREADS=8``) to see how the router's
memory follows its threads, with ``route_9``'s sign-off beside it.

Placement and the tree
----------------------

Legalized HPWL 1,055.3 mm (``route_9``: 1,051.1 mm), 1,040.7 mm after detailed placement (1,036.5):
the padding cost 0.4% of wire. After the tree and its repair, on placement parasitics: core_clk setup
+48.3 ps at SS (``route_9``: -0.7 ps, 3 endpoints), hold +8.9 ps at FF, 3,491 hold buffers (3,317).

Global route
------------

No overflow before or after the repairs (M2 59.9%, M3 62.5%, M4 48.0% of capacity; ``route_9``
59.7, 62.6, 47.9). Worst setup slack before the repairs -11.1 ps. The repairs, from the stage's log::

    repair_design at global route: 74 s     17 slew and 2 capacitance violations, 24 buffers, 11 resized
    repair_timing -setup:                   2 endpoints, 2 cells swapped to a faster threshold voltage
    repair_timing -hold at global route: 939 s, 832 hold buffers (route_9: 816 s, 1,810)

``5_1_global_route.txt`` after them::

    core_clk  slow   20493      283.4      308.6      339.4       56.0     (arrival min, mean, max, skew, ps)
    core_clk  fast   20493      190.6      209.6      234.4       43.9
    core_clk  setup slow         5.2          0.0        0            (route_9: -40.7, 81 endpoints)
    core_clk  hold  fast        14.4          0.0        0            (route_9: +11.6)
    every other clock met setup and hold at both corners

Stage times (minutes): global placement 5.1, resize 1.3, detailed placement 0.9, scan 1.5, tree 5.5,
repair 11.2, global route 28.2 (5.4 GB; the repairs added 7 minutes, and the stage ran beside
``route_9``'s detailed route with swap in use).

Detailed route
--------------

Three iterations at 8 threads, beside ``route_9``'s sign-off and views (swap in use, up to 29 GB;
a second swap file of 24 GB was added during the run): 51,322, 9,865 and 8,857 markers (``route_9``
at 12 threads: 50,677, 9,564 and 7,952), in 39.7, 54.2 and 27.4 minutes. The last iteration::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    282      0    220      0     24      0     13      0
    EOL                  0    486      0    167      0    257      0     44      0      2      0      0
    Metal Spacing      284    137      0    695      0    207      0     40      0      7      0      0
    Recheck             15    427      0    265      0     26      0      0      0      0      0      0
    Rect Only            0      0      0      0      0    103      0     22      0      0      0      0
    Short                0    433     17    240      3    254      2     42      1     36      2      4
    eolKeepOut           0   2151      0    576      0   1142      0    202      0     28      0      0

The router's memory, from its own lines (``DRT-0267``), against ``route_9`` at 12 threads:

=============  =========================  =========================
iteration      ``route_10``, 8 threads    ``route_9``, 12 threads
=============  =========================  =========================
after track    4.9 GB                     (same stage, not compared)
0              35.2 GB held, peak 40.5    45.9 GB held, peak 46.3
1              32.8 GB held, peak 46.8    46.7 GB held, peak 47.6
2              31.7 GB held, peak 46.8    43.5 GB held, peak 47.6
=============  =========================  =========================

What it decided
---------------

- The wider spacing did not lower the markers: 8,857 against 7,952, with more M2 and M4 end-of-line
  keep-outs (2,151 and 1,142 against 2,064 and 916). Free sites beside the cells of the two units do
  not give the router what it lacks there, so the cause is not the cells' pin spacing alone: the
  markers follow the wires over those units (M3 metal spacing, V3 and V4 cut spacing), which the
  M5 strap's via stacks every 10.8 um and the units' own wire demand crowd. The padding is left off
  (``DENSE_UNITS`` empty).
- Repair at global route is cheap here (74 s for slew and load, seconds for setup) and leaves every
  clock met at global route, where ``route_9`` left -40.7 ps on 81 endpoints; routed, it leaves
  -14.3 ps on 4 endpoints where ``route_9`` has -36.1 ps on 82, but hold at FF is worse (below). It
  stays switchable (``GROUTE_REPAIR``) for the next pass, which must also buffer the long nets below.
- The slew misses are not found by repair on global-route parasitics: the 32 pins over at SS are
  the loads of nets like ``u_tx_dll/_05846_``, one OR3x1 driving two loads 170 um apart (x 129 to
  301 um), which the estimate does not show over the limit and the routed wires put at 698 ps. Such
  nets need a wire-length bound in the repair (``repair_design -max_wire_length``), not a margin.
- The router's memory falls by about a sixth in its first iteration at 8 threads and reaches the same
  peak (46.8 GB) in its second: the thread count does not bring it under the machine's 48 GB.
  What it holds grows from 4.9 GB after track assignment to 35 GB in the first iteration and is not
  given back; the cause is not found.

Sign-off timing on this database
--------------------------------

``make final gds spef``, then ``signoff run signoff/pcie_port.toml --only timing --out
build/signoff/timing_b -j 4`` (with the shift constraints of commit 14dd7f3; all six mode and corner
sessions in 18 minutes)::

    FAIL  slack        setup/func/SS  -14.3 ps, 4 of 55,610 endpoints (u_rx_queue beat_vc to
                       u_vc_arbiter fab_rx_hdr), TNS -37.2 ps        (route_9: -36.1 ps, 82, -1,491 ps)
                       hold/func/FF   -18.2 ps, 57 endpoints, u_rx_link framer data_1 to lcrc_word
                                                                     (route_9: -8.0 ps, 22)
                       hold/shift/FF  -8.4 ps, 4 endpoints, scan_in[21] into the tx FIFO's scan input
                                                                     (route_9: -4.1 ps, 2)
    OPEN  electrical   slew 698 ps at SS on 32 pins, 461 ps at TT on 14, 343 ps at FF on 4, all in
                       u_tx_dll; no capacitance miss (route_9: one pin at 23.35 fF against 23.04)

No other sign-off group ran on this database.
