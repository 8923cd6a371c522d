Second detailed route: two iterations on the groute_4 database
==============================================================

``make route`` on the ``groute_4`` database (25 global-route overflow), 12 threads, fill and decap
placed first, pin access taken from the global-route stage (``-no_pin_access``), and
``DETAIL_ROUTE_END_ITER = 2``, meant as two iterations.

Memory
------

A scratch trial on the ``groute_3`` database measured detailed routing's memory before this run. With
7 threads and no fill it grew from 5.3 GB after track assignment to 16.5 GB seven minutes into the
first iteration. The same trial with ``glibc.malloc.arena_max=2`` grew about as fast per CPU-minute
(it only ran slower), so the growth is the router's own data and not allocator fragmentation. A run
with jemalloc preloaded crashed while reading the stored access points. The machine has 47 GB, so
48 GB of swap files were added by hand under ``/var/cache`` for this run. They are not part of the
flow, and a machine of this size needs them (or more memory) to route the design.

The router's own lines::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:05:16, memory = 17062.35 (MB).
        Completing 60% with 76149 violations.
        elapsed time = 00:37:11, memory = 41700.97 (MB).
        Completing 100% with 137040 violations.
        elapsed time = 01:13:02, memory = 44772.00 (MB).
    [INFO DRT-0199]   Number of violations = 153084.
    [INFO DRT-0267] cpu time = 12:14:25, elapsed time = 01:13:21, memory = 44705.73 (MB), peak = 45163.58 (MB)

Resident memory stayed near 45 GB, with up to 23 GB of the process in swap during the second
iteration. Pin access was not repeated: the first iteration started five seconds after the
routing data preparation, against 41 minutes of pin access in ``route_1``.

Violations after the first iteration, by kind and layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   4009      0   2203      0    192      0     93      0
    EOL                  0   6354      0   4276      0   2627      0    624      0     92      0     16
    Metal Spacing      591   3845      0   8119      0   2026      0    584      0    181      0     16
    Short                0  17254   1347  10833    288   5817    184   1545     28    443      7     30
    eolKeepOut           0  30313      0  13888      0  15050      0   3531      0    583      0     48

The second iteration::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 153084 violations.
        elapsed time = 00:07:36, memory = 42002.88 (MB).
        Completing 90% with 103316 violations.
        elapsed time = 01:17:05, memory = 45478.12 (MB).
    [INFO DRT-0199]   Number of violations = 89774.
    [INFO DRT-0267] cpu time = 12:56:18, elapsed time = 01:30:42, memory = 44498.62 (MB), peak = 46795.44 (MB)
    [INFO DRT-0195] Start 2nd optimization iteration.

.. list-table::
   :header-rows: 1

   * - kind
     - after iteration 0
     - after iteration 1
   * - eolKeepOut (M2 to M7)
     - 63,413
     - 40,311
   * - short
     - 37,776
     - 23,055
   * - metal spacing
     - 15,362
     - 10,126
   * - end of line
     - 13,989
     - 9,017
   * - cut spacing table (V3 to V6)
     - 6,497
     - 6,115
   * - all
     - 153,084
     - 89,774

Two things went wrong with the plan for this run:

* ``-droute_end_iter 2`` did not stop the router after two iterations; it started a third (``Start
  2nd optimization iteration``), so the option counts its last iteration from 0. A value of 1 gives
  two iterations.
* Each iteration works over the whole die and took 73 and 91 minutes. The third took 63 minutes and
  did not reduce the count::

      [INFO DRT-0199]   Number of violations = 89909.
      [INFO DRT-0267] cpu time = 10:17:49, elapsed time = 01:03:17, memory = 42308.52 (MB), peak = 46795.44 (MB)
      [INFO ANT-0002] Found 0 net violations.

  The stage wrote its database about four hours after it started, too late in this session for a
  full sign-off run after it. ASAP7's technology LEF has no antenna rules, so the antenna count of 0
  says nothing.

Why so many violations at 25 global-route overflow: the router reports most of them as end-of-line
keep-out and shorts on M2 to M4, where global routing at a layer adjustment of 0.10 left 37 to 50% of
the tracks in use on average and more in the dense tiles. The standard cells take 63% of the core
after the tree and repair. What closure should try first: a larger layer adjustment on M2 and M3 now
that the north-east corner is gone, and fewer repair and balancing cells (1,292 balancing and 4,361
hold buffers).

Where the violations are, from the router's report after the second iteration
(``5_2_route_drc.rpt-1.rpt``, 47,406 markers with a box), counted in tiles of 20 x 15 um:

* 14,018 in lane 0's slice at the west end of the band (x 0 to 20 um, y 0 to 45 um), and 4,000 to
  6,000 in each of the slices of lanes 1, 2 and 7;
* 3,388 in one column at x 100 to 120 um, y 60 to 105 um, along the east side of the receive macros;
* a few hundred or fewer in every other tile, the north-east corner included.

The lane slices hold only about 45% cells, but their aligner and FIFO logic is wire-heavy, and the
global router's view (25 overflow, all in lane 0) understates how hard they are to route in detail.

What was not run after this: the final database, GDS, SPEF, IR drop, the views and the full sign-off
run on a routed design.
