First detailed route: out of memory in the first iteration
==========================================================

``make route`` on the ``groute_3`` database (RTL 6f6f7af, 584 global-route overflow), 12 threads on
this 15-core machine with 47 GB of memory. Two starts failed on the stage script before routing and
were fixed: ``filler_placement`` with the R fill alone stopped with ``[ERROR DPL-0050] No fillers
found for LVTN`` (each threshold voltage now has its fill), and ``detailed_route
-bottom_routing_layer`` is refused by this OpenROAD (``DRT-0509``; the layers are now set by
``set_routing_layers``).

The third start placed the fill, repeated pin access and routed::

    [INFO DPL-0001] Placed 119487 filler instances.
    [INFO DRT-0166] Complete pin access.
    [INFO DRT-0267] cpu time = 05:05:27, elapsed time = 00:40:42, memory = 2455.52 (MB), peak = 2578.85 (MB)
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:09:53, memory = 17031.88 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:17:36, memory = 31208.12 (MB).
        Completing 30% with 51126 violations.
        elapsed time = 00:24:18, memory = 37019.45 (MB).
        Completing 50% with 51126 violations.
        elapsed time = 00:37:53, memory = 40546.90 (MB).
        Completing 60% with 100229 violations.
        elapsed time = 00:46:55, memory = 41611.10 (MB).
        Completing 70% with 100229 violations.
        elapsed time = 00:54:14, memory = 42680.91 (MB).
    Killed

The kernel's out-of-memory killer stopped it at 49.0 GB resident (``Out of memory: Killed process
... (openroad.bin) ... anon-rss:49012964kB``), 55 minutes into the first iteration. So there is no
routed database from this run, and no GDS, SPEF, views or full sign-off run after it.

What the run shows:

* Memory rose by about 14 GB in the first fifth of the iteration, then by about 1 GB for each further
  tenth; it would not have fitted in this machine at 12 threads.
* 100,229 violations at 60% of the first iteration. The same corner that overflowed in global
  routing leaves the detailed router little room at a layer adjustment of 0.10.
* Pin access was computed twice, 28 minutes in global routing and 41 minutes here (the second time
  with the fill in place).

A trial with 8 threads on a scratch copy of the stage script and the same database was run to
measure memory at that count. Its pin access took 40 minutes; its router reported
``Completing 20% with 0 violations`` and ``memory = 30336.38 (MB)`` 11 minutes into the first
iteration (36 GB resident a minute earlier, against 31 GB at 20% with 12 threads). It was stopped
there, at the end of the session, so 8 threads alone are not shown to fit.

What follows for the next pass: fewer cells in the north-east corner and more routing room there,
so that global routing converges without overflow at a larger adjustment; pin access once; and a
thread count that fits in memory, measured before the stage runs in the flow.
