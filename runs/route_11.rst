Eleventh pass: constant nets tied, wider repair margins, repair at global route, and the ECO stage
==================================================================================================

What ``route_9``'s sign-off left, read again
--------------------------------------------

- The worst slews, 697 ps at SS against 320 on the loads of ``u_tx_dll/_20672_`` (an OR3x1 at x 126.5 um
  driving an OA21x2 and an AO32x1 at x 296 to 297 um), had been on the database since global placement
  and no repair had touched them. STA on the tree stage's database (``4_3_cts_repair.odb``, placement
  parasitics) put the net at 533.6 ps, but ``report_checks`` finds no path through it: walking back
  from the OR3x1, all three inputs are logic 0, from AO22 and AO222 gates whose other inputs come
  from seven BUFx2 of one ``TIELOx1`` in ``u_rx_link/u_dll``. The net is constant in every mode. Synthesis
  keeps the module boundaries, so the constant that ``u_rx_link`` drives into ``u_tx_dll`` is not
  propagated there, and ``repair_design`` leaves a net with a constant value alone, while sign-off
  checks its slew like any other. Thirteen such nets span more than 20 um (seven in ``u_tx_dll``, six
  in ``u_rx_link/u_lcrc``).
- The other slews over the limit (322 to 376 ps in ``route_9`` and ``route_10``, in ``u_apb_regs``,
  ``u_lane_deskew`` and ``u_rx_queue``) are on ordinary nets of 55 to 87 um driven by x1 cells, which
  placement parasitics put at 210 to 246 ps: under the 256 ps that the 20% margin after the tree asked
  for. The routed wires read up to 1.55 times the estimate, and global-route parasitics did not show
  them either (``route_10`` repaired there and still had them).
- Hold at FF and the last setup misses need parasitics of the routed wires, which only the ECO stage
  has.

Changes (commits 2877003 and the next)
--------------------------------------

1. ``flow/tie_constants.tcl``: with the functional constraints' case analysis lifted (so that only
   constants that hold in every mode count), each net whose driver is a logic gate with a constant
   value and whose pins span more than ``TIE_SPAN_UM`` (20 um) gets a tie cell of the same value at
   the mean position of its loads; the gates that then drive nothing are removed back through their
   inputs. It runs in the repair after the tree and again in the ECO stage. On the tree database it
   tied 13 nets and removed 84 gates, and the slew and load report on placement parasitics came out
   empty (14 pins over before).
2. Slew and load margins of the repair after the tree: 35% and 30% (from 20% and 20%), to cover the
   measured 1.55 ratio. It inserted 904 buffers in 399 nets and resized 75 cells, in 54 s.
3. Slew, load and setup repair at global route on (``GROUTE_REPAIR = 1``, tried in ``route_10``).
4. The ECO stage (``flow/eco.tcl``) becomes the final stage's input, and it moves each Gray bus's source
   flops onto the clock leaf that clocks most of them (``flow/gray_leaves.tcl``): on ``route_9`` and on
   this pass, 25 source flops of 17 buses sat on a second leaf (four bits of each read pointer on one
   leaf of the FIFO's gated take clock, the fifth on the next).

The pass starts from ``route_9``'s tree database (``4_2_cts.odb``): the flow's files changed since
``route_9`` only where they do not act at the defaults (``DENSE_UNITS`` empty, ``GROUTE_REPAIR`` read
at global route), so the stages before the repair after the tree were not run again and their stamps
were rewritten for the present files. 8 threads a stage, 12 for global and detailed routing and the
ECO stage.

The ECO stage tried on route_9's routed database
------------------------------------------------

Before this pass, ``flow/eco.tcl`` (with the tie step, 5% slew and load margins) ran on ``route_9``'s
``5_2_route.odb`` in a scratch folder at 6 threads, beside this pass's tree repair. Its extraction
gave the sign-off figures to the digit::

    before:  core_clk setup slow -36.1 ps (82 endpoints, TNS -1,491.1)   hold fast -8.0 ps (22)
    after the repair, touched nets estimated:
             core_clk setup slow  +4.8 ps                                hold fast +5.1 ps

37 buffers for 35 slew and 7 load misses, 82 endpoints of setup repaired, 67 hold buffers; 137 cells
new, moved or resized and the wires of 166 nets destroyed; 247 nets through incremental global
routing. Its detailed routing reported no violation by 20% of its first iteration (the earlier form of
the stage on ``route_5`` had reported 2.7 million by 30%), but the router then held 42 GB at 6 threads
and, beside this pass's global route, pushed the machine into swap; it was stopped to leave the memory
to this pass's detailed route.

The router's memory
-------------------

The same scratch folder ran ``detailed_route`` on ``route_9``'s routed database with no net changed:
its first iteration (the incremental mode, which routes only nets without wires) reported no
violation and routed nothing, yet the process grew from 5.3 GB after track assignment to 21.3 GB by
10% of the iteration and 43.0 GB by 20%, as a full routing iteration does (16.5 GB at 10% in
``route_9``). With ``GLIBC_TUNABLES=glibc.malloc.arena_max=2`` it held 21.7 GB at 10% (and ran three
times slower). So the memory is not the routing work and not the allocator's arenas: it grows with
the router's work units visited, whatever they route. Its cause inside the router is not found; it is
a property of this OpenROAD build (26Q2) on this database, not of the thread count (``route_10``).

Placement repair, global and detailed route
-------------------------------------------

- After the tree (``4_3_cts_repair.txt``, placement parasitics): core_clk setup -0.5 ps at SS on 2
  endpoints, hold +5.3 ps at FF; 142,639 logic cells (``route_9`` 142,148) and 3,269 hold buffers
  (3,317). The repair took 16.3 minutes (11.3).
- Global route (``5_1_global_route.txt``): no overflow (M2 59.6%, M3 62.8%, M4 48.3% of capacity in
  use). Repair there: 12 buffers for 6 slew and 1 load miss in 61 s, setup from -39.0 to +10.6 ps in
  82 s, then 1,871 hold buffers in 18 minutes (``route_9``: 1,810). After it, every clock met setup
  and hold at both corners: core_clk +9.8 ps at SS and +14.4 ps hold at FF (``route_9``: -40.7 ps on
  81 endpoints). core_clk insertion at SS 285.9 / 309.4 / 340.3 ps, skew 54.4 ps.
- Detailed route, three iterations at 12 threads: 49,889, 9,374 and 8,230 markers (``route_9``: 50,677,
  9,564 and 7,952), 60.0 minutes, 46.7 GB peak with swap in use. The last iteration::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    233      0    232      0     19      0     10      0
    EOL                  0    456      0    157      0    199      0     48      0     11      0      0
    Metal Spacing      312    133      0    694      0    174      0     41      0     12      0      0
    Recheck             22    391      0    269      0     32      0      0      0      0      0      0
    Rect Only            0      0      0      0      0     44      0     26      0      4      0      0
    Short                0    380     13    212      1    222      6     53      0     19      1      1
    eolKeepOut           0   2052      0    536      0    951      0    225      0     39      0      0

  By the module of each marker's first net: ``u_rx_link`` 2,657, ``u_tx_lanes`` 1,787, the lane slices
  957, top-level nets (repair and hold buffers) 872, ``u_rx_queue`` 515, ``u_tx_dll`` 481,
  ``u_tx_ingress`` 380; by 20 um tile (220, 60) 799, (120, 100) 706, (120, 120) 636 and (220, 40) 469:
  the same two places as in ``route_8`` and ``route_9``.

The ECO stage on this database
------------------------------

``make eco`` on the routed database (12 threads). Its extraction read what sign-off later read::

    before:  core_clk setup slow -10.7 ps (20 endpoints, TNS -55.6)    hold fast -6.2 ps (15)
    after the repair, touched nets estimated:
             core_clk setup slow  +4.7 ps                              hold fast +5.0 ps

The Gray step moved 25 source flops (34 clock nets to route again); the tie step found nothing left
to tie; repair inserted 4 buffers for 1 slew and 4 load misses, resized 6 cells for 20 setup
endpoints and inserted 50 hold buffers; 62 cells new, moved or resized and the wires of 108 nets
destroyed, 146 nets through incremental global routing. Its detailed routing reported no violation
at 10% and 20% of its first iteration and **2,824,245 at 30%**, with 27 GB of swap in use; it was
stopped, and the final stage takes the routed database as before. The 2.7 million markers that the
earlier form of the stage reported on ``route_5`` also came at 30%. If the router sweeps its work units
column by column (its order was not checked), 20 to 30% of the sweep lies at about x 60 to 90 um,
where the receive macros' columns stand; the touched nets there include four nets on SRAM pins (hold buffers on write data of
``g_bank[2]``) and write-data nets of ``u_rx_queue``. Which shapes the markers sit on was not read:
the router writes its report only at the end of an iteration. That report (one iteration,
``ECO_ROUTE_ITERATIONS = 1``) is the next step.

Sign-off on the routed database
-------------------------------

``make signoff JOBS=10`` at 43efd22 (final stage 2.2 minutes, then GDS and parasitics, then the full
``signoff run --record`` with the views and the own scripts beside it). The groups, with their end
times in seconds from the run's start::

    PASS  lock, size, structure (66), bench 25 of 25 (100), design 14 (119), placement 4 (127),
          coverage 3 (147), equiv 6 (154), gatesim 24 of 24 (888), mutants 2 (1082), rtl 7 (1434),
          crossings 11 (2321), parasitics 3 (2640), corners 11 (2644), grid 7 (2696), power 13 (2848),
          exceptions 3 (6574), constrained 19 of 19 (6575), sdc 32 (6576)
    OPEN  lvs          6 of 7: 485 shorts in the traced GDS (route_9: 480)
    OPEN  drc          3 of 13 in 100 of 496 sampled windows: M4.S.2 182, M5.S.2 64, V4.S.1-2-3 62,
                       M4.AUX.3 55, M4.S.1 30, M6.S.2 14, V5.S.1-2-3 12, M5.AUX.3 7, M4.W.3 6,
                       V6.S.1-2-3 6; most near (128 to 137, 117 to 126) um, the framer
    OPEN  electrical   5 of 13: slew 336 ps at SS on u_rx_queue/g_bank[1].u_store/hold7773/Y (one pin,
                       func and shift; TT and FF met); load 23.37 fF against 23.04 on
                       u_rx_queue/g_bank[1].u_buffer/_1867_/Y in every mode and corner
    OPEN  slack        36 of 39: setup/func/SS -10.7 ps, u_rx_queue beat_vc to u_vc_arbiter
                       fab_rx_hdr[127], 20 of 55,610 endpoints, TNS -55.6 ps; hold/func/FF -6.2 ps,
                       u_rx_link framer kind_2[0] to lcrc_s1_start[1], 16 of 55,582; hold/shift/FF
                       -4.2 ps, pair 0's write buffer into an SRAM's wdata[23], 3 of 29,764
    OPEN  clocks       68 of 70: clock-pin slew at TT 82.2 ps (at most 60) on
                       u_rx_link/u_framer/prev_6[16]/CLK, 9 of 27,175 pins, both modes

``func`` at TT: setup +325.0 ps, hold +21.7 ps; at FF setup +370.3 ps; ``shift`` setup +6,296 ps at
SS, hold +34.2 at SS and +21.7 at TT. ``constrained`` passes: the shift exception of cc5185a keeps the
input ports' hold, where the form of 14dd7f3 cut 698 of them on ``route_9``. The exceptions group
again notes that the false paths inside one clock at ``constraints/shift.sdc`` line 101 rest on the
project's proof (``make check-scan-hold``, doc/verification.rst).

The own checks (``make checks`` from ``make signoff``): Gray buses at SS worst skew 154.0 ps on lane
5's read pointer (limit 150; lanes 1 to 6 at 136.7 to 154.0), delay 237.6 ps; at FF 85.7 and 119.3 ps;
core_clk insertion at SS 332.1 ps mean and 369.4 ps largest (limit 350), skew 69.4 ps; at FF 274.3 ps
largest, skew 56.8 ps; SLVT 23.3%; slices 45.0 to 45.8%; reset-x and scan shift (27,035 flops, 32
chains, 33,445 bits) pass; every bad-input case fails as it must. The views were built and read back.

What it decided
---------------

- The constant-net cause of the worst slews is closed at its cause: 697 ps on 43 pins became one pin at
  336 ps at SS, a hold buffer. The equivalence and register checks pass on the netlist with the tied
  nets and the removed gates.
- Repair at global route, with the hold repair after it, is the better default: setup at SS -10.7 ps
  on 20 endpoints against -36.1 on 82, and hold at FF -6.2 ps on 16 against -8.0 on 22 (``route_10``,
  with the same repair but two free sites beside the dense units, had -18.2).
- What is left of setup, hold, slew and load is small, and the ECO stage's repair reads it exactly and
  closes it on extracted parasitics; the stage's incremental routing is now the one thing between
  that repair and a database. Its next step is one iteration with its report, to see which shapes
  carry the 2.8 million markers.
- The router's markers did not move: 8,230 against 7,952, in the same units. The placement and the
  grid have had three recorded attempts (``route_7``, ``route_8``, ``route_10``); the router has had
  three iterations in every pass, where the tool's default is 64.
- Two more trials of the ECO stage with one iteration (``ECO_ROUTE_ITERATIONS = 1``) on this database:
  the first, beside sign-off's IR group, was stopped at 20% (no violation, 41 GB) so that sign-off
  could finish; the second, alone on the machine at 12 threads, reported no violation at 10% and 20%
  and exactly 2,824,245 at 30%, as ``make eco`` had: the count repeats to the last marker. It ended
  its iteration after 48.8 minutes with 7,240,759 violations, 44 GB resident and up to 28 GB of swap
  (46.1 GiB peak resident by ``time``), then listed 33,006 nets with a pin that no wire reaches ("pin
  not visited"), spread over every unit (lane slices 6,218, ``u_rx_link`` 5,715, ``u_rx_queue`` 5,086,
  ``u_tx_lanes`` 2,878, ``u_tx_dll`` 2,790 and the rest), and 397 zero-length segments
  (``bp.y() >= ep.y()``), and stopped with a connectivity break on ``net4`` (an input buffer) and
  signal 11 before writing its report or database. The stage touched 108 nets; 33,006 broken nets
  point at something that acts on the whole design. The stage calls ``pin_access`` again for the new
  cells, and the router picks access patterns for whole rows of neighbouring cells together, so a
  new or moved cell may move its neighbours' access points away from the ends of their existing
  wires; that is the first suspect, and it is not yet shown. The next trial runs without the new
  access computation (the new cells then need theirs from a scratch copy), or destroys the wires of
  every net whose access points moved.

The groups that ended last::

    FAIL  ir           1 of 2: drop/VSS 3.007% (at most 3), 21.1 mV at clkbuf_trunk_gate_feed_6
                       (258.498, 78.84) um; VDD 2.18% (15.2 mV)                          (6934 s)
    PASS  macros       15 of 15                                                          (6997 s)
    OPEN  routing      4 of 39: the router's markers by rule and layer               (7907 s)
    PASS  goals        2 of 2

    SIGNOFF FAIL pcie_port (not signed off): 21 passed; failed: ir; open: routing, drc, lvs, slack,
    clocks, electrical

Power 182.23 mW in all (``--record`` wrote 14 figures to runs/signoff.csv). The IR miss is new:
``route_9`` read VSS 2.73% (19.1 mV) at the same two trunk buffers, on the same grid database. The
logic power is the same (162.2 mW against 162.0 in the power group's instance table), and so is the
power of the cells within 5, 10 and 20 um of the point (0.140, 3.620 and 5.742 mW against 0.141,
3.620 and 5.741); the average drop is the same (1.89 mV). What raised that one node by 2 mV was not
found; it is listed in signoff/pending. The ``ir`` group ran while the ECO trial above held the
machine's memory, which slowed it but does not change its solution.
