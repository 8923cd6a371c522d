Fourth placement: PIPE pins and lane cells spread over the slices
================================================================

``make cts`` at commit 0fa8d5e (RTL 6f6f7af), from the pin stage on. Two changes follow the
diagnosis in ``groute_5``:

* ``flow/pins.tcl`` places each lane's 65 PIPE pins evenly over its slice of the south edge, in bit
  order with receive and transmit bits alternating (0.57 um apart in a 37.7 um slice). The pin
  placer had packed them into 3 um at one end of the slice.
* ``flow/global_place.tcl`` spreads each lane's cells over its slice after the third pass. The slice
  is cut into columns of equal cell area in x order, about 2 um wide, and each column's cells are
  spaced by area in y order. Detailed placement then legalizes them.

Cell area in 5 um squares of the lane slices (cell centres binned, so a full square can read over
100%):

.. list-table::
   :header-rows: 1

   * - figure
     - ``place_3``
     - this run
   * - mean of a slice's squares
     - 35 to 42%
     - 35 to 38%
   * - 90th percentile
     - 96 to 103%
     - 45 to 49%
   * - fullest square
     - 102 to 111%
     - 48 to 52%
   * - squares over 70%
     - 14 to 19 a slice
     - none

Setup at placement (``3_place_timing.txt``, ideal clocks) is met on every clock; ``place_3`` was
-2.4 ps on two core_clk endpoints.

The spreading costs wirelength. The half-perimeter of the nets inside each lane, on the placed
database::

    lane                  0       1       2       3       4       5       6       7
    place_3 (um)     47,533  32,229  30,247  21,487  11,184  21,334  23,515  26,142
    this run (um)    59,229  38,598  40,122  40,162  32,159  33,796  35,438  35,753

The lanes keep the order in which the first placement pass left them, with the band blocked and the
lanes above it, and the columns stretch that order over the slice. Lane 0 was already the longest
and stays so, and it is the lane that misses setup after global routing (``groute_6``). A placement
of each lane inside its slice, rather than a mapping of where the first pass put it, is the next
step here.
