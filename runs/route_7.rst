Seventh pass: cell padding, spread lane orphans, and the ECO stage tried
========================================================================

``make route`` at commit 0ea8df7 (RTL as at 7d5bf42, the DW 7 framer fix) from the synthesis of
``route_6`` (135,897 cells), 8 threads a stage and 12 for global and detailed routing, into a build
folder of its own. It is the first pass with the M5 straps at 10.8 um (``flow/grid.tcl``) and the first
whose detailed route uses the core_clk trunk of ``route_6``. Its purpose was to judge, on the router's
markers, whether free sites beside the cells and a lane band without piles of template orphans make
the layout routable.

What route_5's markers said
---------------------------

The 12,737 markers that ``route_5`` left after two iterations were binned at 5 um against the
signal pins and the cell area of each bin (``5_1_global_route.odb`` of that run; the script read the
DRC report and a dump of every instance)::

    pins/um2  bins  violations  viol/bin  mean cell density
      0-4      187       130      0.7     0.10
      4-8      258       417      1.6     0.36
      8-12     233       582      2.5     0.46
     12-16     396      1672      4.2     0.72
     16-20     538      6275     11.7     0.66
     20-24      85      2520     29.6     0.68
     24-28       1       228    228.0     0.94
     28-32       2       913    456.5     0.93

Two causes stood out. In bins of 16 to 24 signal pins per um2 the cells fill only half to two
thirds of the area and still carry 8,795 of the markers: ``u_tx_lanes`` and ``u_rx_link``, whose
complex gates (OA22x2, OA211x2, OA222x2, AND4x1, OAI22x1) abut with their pins a site apart. And the
three bins above 0.9 of cell density, 1,141 markers between them, lay in the lane slices of lanes 0
and 7. On ``route_6``'s placement every lane slice but the template had such bins (0.86 to 0.99): the
second template copy took lane 0, whose synthesis differs from lanes 1 to 6, and left each other lane
with about 1,350 cells without a partner, all at the mean position of their nets.

Changes (commits 1b84d61, 0ea8df7)
----------------------------------

1. One free site left of every cell outside the lane slices, in the three global placements
   (``-pad_left``) and in every legalization (``set_placement_padding``), ``CELL_PAD_SITES = 1``.
   Global placement then counted 19,874 um2 of padded cells in 26,044 um2 of free area outside the band
   and raised its density from 0.70 to 0.77 (GPL-0302); the earlier passes, which place the lane cells
   above the blocked band too, ran at 0.96.
2. The lane cells keep no padding. With padding on a region's members the legalizer crashed (signal 11
   in ``dpl::Opendp::placeGroups2``) on the first legalization of this pass, and again on ``route_6``'s
   placement in a scratch session; without it, it did not. Every legalization now goes through one
   procedure in ``flow/load.tcl`` that takes the regions' members out of the padding.
3. Cells without a partner in the lane template are spread over 2.16 um bins so that no bin passes
   0.60 with the copied cells counted, and the second copy takes its template among the lanes that the
   first left with at most twice the fewest orphans (lanes 1 to 6 on this placement). The second copy
   took lane 5; lanes 0 and 7 kept about 1,360 orphans, the rest 280 to 300.
4. Three detailed-route iterations in place of two.

Placement and tree
------------------

Legalization after the template copy moved the cells of lanes 1 to 7 by 6 um on average and piled
them into the four corners of each slice, at 0.92 to 1.01 of a 5 um bin, while lane 0 moved 0.22 um
(HPWL +9.9% in that legalization). The piles were not in the placement handed to the legalizer (at most
0.76 in any lane bin). Scratch sessions on the database just before that legalization showed the same
piles with the regions in reverse order, with one region alone, with INCLUSIVE regions, with the boxes
on the site grid and without padding; with the regions lifted the cells moved 0.2 um but 218 left their
slices. The cause is the Gray bus flops: ``flow/gray_groups.tcl`` centres each bus on its flops, which
put eight flops a lane 0.6 to 2.4 um west of its slice's west edge. The legalizer places such a
member outside its box, its nearest-site search for a member never starts outside the box, and after
one failure it places the whole group from the box's corners (its debug trace shows each cell taken
``to (699, 0)``, the box's south-west site). In lane 0 the same spot lies outside the core and the cells
were pulled into it first. Moving every member onto whole sites inside its box before legalizing took
lanes 1 to 7 to 0.15 to 0.21 um of mean displacement and the legalization from +9.9% to +3.5% of HPWL
(commit 7ad0b44, not in this pass). This pass therefore ran with the piles.

.. list-table:: SS unless named
   :header-rows: 1

   * - figure
     - ``route_6`` (e4b9f4e)
     - this pass
   * - setup at placement, core_clk, scan inputs left out (ps)
     - met
     - -2.3 (five ``fc_seen`` flops from a port)
   * - core_clk after repair, min, mean, max (ps); skew at SS and FF
     - 292.4, 316.7, 345.4; 53.0 and 40.3
     - 297.7, 330.5, 358.7; 61.0 and 42.3
   * - setup after repair, core_clk (ps); hold at FF
     - +49.2; met
     - +50.7; +9.2
   * - hold buffers, balancing buffers, clock-tree cells
     - 3,860, 172, 766
     - 3,541, 63, 768
   * - global-route overflow; M2, M3, M4 usage
     - 0; 57.5%, 57.3%, 47.8%
     - 0; 59.4%, 60.9%, 50.1%
   * - core_clk on global-route parasitics, min, mean, max (ps); skew at SS and FF
     - 255.8, 288.0, 324.6; 68.8 and 56.4
     - 265.6, 303.3, 345.3; 79.7 and 64.1
   * - setup on global-route parasitics (ps)
     - core_clk +26.6, tx_clk +53.5
     - core_clk +22.1, rx_clk0 +77.5, tx_clk +38.1
   * - hold at FF on global-route parasitics (ps)
     - core_clk -11.4 (79 endpoints)
     - core_clk -17.5 (69 endpoints); the other clocks met

Sign-off's equivalence check passed on this pass's global-route database
(``signoff run --only equiv -D database=5_1_global_route``, 6 of 6 items, 147 s), so the padding, the
legalization procedure and the tree's re-stitching keep every register's next state. Sign-off's
``rtl`` group on the same database was stopped by a 25-minute time-out that was set on the command, not
by the tool, before it gave a verdict; it has not been judged on this RTL.

Detailed route
--------------

Iteration 0 at 12 threads::

    [INFO DRT-0199]   Number of violations = 77706.
    [INFO DRT-0267] cpu time = 08:55:56, elapsed time = 00:51:27, memory = 45855.72 (MB), peak = 46836.42 (MB)

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1783      0   1440      0    228      0    100      0
    EOL                  0   3159      0   1361      0   1484      0    369      0     92      0     20
    Metal Spacing      539   1670      0   2689      0   1182      0    386      0    187      0     28
    Recheck             39   8354      0   5567      0   1794      0    503      0    172      0     23
    Rect Only            0      0      0      0      0    327      0     26      0      0      0      0
    Short                0   5528    290   2318     76   2433     97    813     51    534     20     57
    eolKeepOut           0  17613      0   4432      0   7596      0   1838      0    424      0     63

Against ``route_5``'s 54,330 after its iteration 0, the markers grew most on M4 and above: M4
end-of-line keep-out 7,596 (2,607), M4 shorts 2,433 (1,127), V3 and V4 cut spacing 1,783 and 1,440
(650 and 396), and a new kind, ``Rect Only``, 327 on M4 and 26 on M5. M2 grew less (end-of-line
keep-out 17,613 against 15,642, shorts 5,528 against 4,291) and M3 metal spacing fell (2,689 against
3,062). The one change of this pass on M4 and M5 is the trunk's wire rule, 0.12 um wide on both (five
times M4's width), which ``route_6`` brought and no earlier pass routed; the padding did not lower
the markers of the pin layers at iteration 0.

Iteration 1 left 32,857 markers (``route_5``: 12,737), in 67 minutes. The DRC report of that iteration
was binned by place: of its 27,194 entries, 20,486 lie in the lane band, 6,983 of them in the 5 um
squares at the four corners of the lane slices, where the legalizer had piled the cells (above); the
rest of the core carries 6,708 against ``route_5``'s 9,649, and ``route_5``'s band carried 3,088. The
nets of the core_clk trunk carry 325 entries. So the padding took about 30% off the markers outside
the band, and the corner piles more than made up for it. Of the band's markers, 6,087 are on M4, 4,776
on M3 and 4,490 on M2.

Iteration 2 was at 60% of its work with 32,588 markers when the machine that ran it was shut down; no
routed database of this pass was written (the router writes its database only at its end), and the
final stage, parasitics and checks of this pass were not run. The pass is superseded by the next one,
which carries the fix for the piles (commit 7ad0b44).
