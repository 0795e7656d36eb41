Routing capacity at the bank crossing
=====================================

In route-10 the global router sent a few nets far round the copy banks
(``net21656``: 3,195 um of guide for 366 um between its pins), and 227 pins
ended over the slew limit at ss. Every global route of the routing stage
ended without overflow, but only after 16 to 46 rip-up iterations, and those
iterations are where the detours came from. This record finds where the
overflow was and compares floorplan changes on it.

The yardstick
-------------

A global route is judged by its overflow before the router's extra iterations
(``-congestion_report_iter_step 5`` writes the overflowed cells every five
iterations), the number of iterations it needed, and its detours.
``scripts/report_detours.py`` counts a net as a detour when its guide is longer
than 1.5 times its pins' half perimeter plus 100 um. That count also takes in
nets whose pins lie on opposite sides of a macro, which must go round it, and
nets of 20 to 45 pins, whose tree is naturally two to three times their half
perimeter. So each net over the limit is measured again against a spanning
tree of its pins whose edges go round any macro that blocks them, and the
report gives both counts. On route-10 it found 102 nets over the half
perimeter and 55 over the tree, with ``net21656`` first. ``checks::global_route``
in ``flow/lib/checks.tcl`` now reads the final congestion table of every whole
global route in the routing stage and stops the stage on any overflow, and
``-allow_congestion`` is left only on the incremental routes inside repairs.

Where the overflow was
----------------------

We routed route-10's last database again with the stage's settings and read the
overflowed cells at the fifth iteration (``scripts/congestion_picture.py``,
``convert`` for the PNG):

.. image:: images/congestion_route10.png
   :width: 450

There are two groups. At the crossing of the column gap and the channel the
through-routes between the west and east logic overflowed horizontally, 11 to
14 cells. Along the SRAM top edges, the lower banks' data edge, the upper
banks' top and the north macros' read edge, 24 to 34 cells overflowed
vertically each, with a capacity of 0 to 15 against a demand one higher. Every
SRAM top edge sat 0.8 um above a line of the 6.9 um global-route grid, while
the macros' signal pins are met4 stubs 1.06 um deep at the edge. The stubs
therefore reached into the grid row inside the macro, which has no vertical
capacity, and the pins there were routed round. The upper banks' bottom edges,
3.5 um above a line, had no overflow.

Candidates
----------

Each candidate ran the placement, trunk and tree stages from route-10's
netlist at 3 threads, side by side, with the tree settings of this round, and
then one global route with the routing stage's layers and adjustments.

.. list-table:: global route of the placed design after the tree stage
   :header-rows: 1

   * - run
     - change
     - overflowed cells, iteration 5 / 10
     - of them at the crossing
     - extra iterations
     - detours, half perimeter / tree round macros
   * - place-10
     - none (the tree of this round)
     - 81 / 16
     - 8
     - 16
     - 72 / 17
   * - place-11
     - bank orientations turned so that the port-0 corners face outwards
       (R0, MY, MX, R180)
     - 53 / 31
     - 0
     - 18
     - 84 / 27
   * - place-12
     - as place-11, and a soft blockage over the crossing
     - 44 / 23
     - 0
     - 16
     - 70 / 22
   * - place-13
     - a soft blockage over the crossing
     - 44 / 22
     - 0
     - 17
     - 68 / 20
   * - place-14
     - SRAM top edges 2.0 um above a grid line
     - 21 / 3
     - 0
     - 15
     - 77 / 3
   * - place-15
     - place-13 and place-14 together
     - 20 / 3
     - 0
     - 14
     - 52 / 2

Turning the banks took the address and control pins out of the crossing, but
the address nets then ran round the banks from the registers that stayed near
the group's centre (``net21741``: 491 um between its pins, 1,081 um of guide
round bank 0), so it lost on detours. A soft blockage over the crossing
cleared its overflow with the banks as planned. The grid offset of the SRAM
edges removed nearly all of the rest: 21 cells at the fifth iteration instead
of 81, and 3 detours round the tree instead of 17. Together (place-15) they left 20 overflowed cells at the fifth iteration, none
at the crossing, 14 iterations and 2 detours round the tree: ``net20057``
(101 um of span, 449 um of guide) and the bin memory's read data net
``macro_data[21]`` (11 um, 255 um). Both of these went into
the floorplan (``CROSSING_BLOCKAGE`` and ``SRAM_TOP_OFFSET`` in
``flow/plrx/setup.tcl``, described in *plrx design plan*, section Floorplan).
The macros moved up by 1.2 um, which changes no power feed point.

.. image:: images/congestion_place15.png
   :width: 450

The routing stage
-----------------

route-13 is the routing stage of the build begun empty at 6f744b1, with these
changes and the others of this round. Every whole global route ended without
overflow, which ``checks::global_route`` now requires (on a route with the
rip-up iterations turned off it stopped the stage with GRT-0116 and a total
overflow of 2,006, so the check was seen to fail). The detours at each whole
global route, against the half perimeter, were 22 (first session), 26
(second), and 19, 24 and 18 (the three repair rounds). On the routed database
``scripts/report_detours.py`` gives:

.. list-table::
   :header-rows: 1

   * - run
     - detours, half perimeter
     - detours round the tree
     - largest guide beyond the pins' span (um)
   * - route-10
     - 102
     - 55
     - 2,828
   * - route-13
     - 17
     - 6
     - 611

Of the six left, five are nets of the last repair round whose routed length is
well under their stored guide (``net27210``: 835 um of guide, 301 um routed),
and one is a real detour (``net27053``: 210 um of span, 821 um of guide and
763 um routed). The criterion of no detour at all is therefore not met.

The placement stage's own global route stopped once on GRT-0228, an edge
usage of 65535 in the grid row at the north macros' top edges, in every try
on one placement (place-18), three times as it was and four times with the
layer adjustments lowered. It passed with the ideal clock nets (about 2,000
pins each on met3 and met4) routed on every layer or left out, so that route
leaves them out (``-skip_large_fanout_nets``). The tree replaces them, and no
global route of the routing stage has hit the error since.
