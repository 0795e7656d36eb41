Detours at the copy banks' edges
================================

signoff-12 left 11 slew pins at ss and 8 at tt and ff on three signal nets
that the router took round the bin memory: ``net24551`` (246.6 um of pins'
half perimeter, 1,816.7 um routed), ``net26991`` (388.8 um, 2,411.8 um) and
``net25979`` (207.9 um, 1,160.6 um), which also carries the data input of
``u_demapper.magnitude_imag[15]_reg``. The routing stage's report counted 45
nets with a guide over 1.5 times their span plus 100 um, 35 of them over their
spanning tree round the macros, against 17 and 6 in route-13 on the same
placement.

The map
-------

The detours come from the global route of the routing stage's third round. We
routed route-17's database from before that round again with the stage's
settings (``scripts/congestion_iterations.tcl``), which gave the same wire
length, 3,082,733 um, and read the overflowed cells every five iterations.
``scripts/congestion_picture.py`` draws them at the fifth iteration, with the
three nets' routed wires in green:

.. image:: images/congestion_route17.png
   :width: 600

The overflow sits in two places. Vertical overflow runs along the top edges of
all four copy banks, in the grid row that holds each macro's edge and has no
vertical capacity, and a group of cells overflows at the bin memory's
south-east corner. The three nets start and end beside those places, and their
routes go north round the bin memory. At the fifth iteration 96 cells were over,
82 at the fifteenth and 8 at the twenty-fifth, and the final route had none.

Is the tree the cause?
----------------------

Repeater d and its branches sit below the bin memory, so we measured the
clock wiring in the two hot regions on the routed databases of route-13 and
route-17 (same placement):

.. list-table::
   :header-rows: 1

   * - region (die um)
     - route-13, clock wire on met3 with the wide rule
     - route-17, clock wire on met3 with the wide rule
     - route-17, clock share of all wire
   * - above the lower banks (560 to 1700, 452 to 550)
     - 2,313 um
     - 2,484 um
     - not measured
   * - above the upper banks (400 to 1100, 1020 to 1075)
     - 90 um
     - 214 um
     - not measured
   * - corner south-east of the bin memory (495 to 575, 1050 to 1175)
     -
     -
     - 2.0% (600 of 29,675 um)
   * - above copy bank 0 (560 to 860, 1045 to 1110)
     -
     -
     - 3.3% (1,386 of 41,460 um)

Clock cells in the grid rows that straddle the macros' top and bottom edges
were 7 in route-13 and 6 in route-17. The two hot regions are the densest in
the core, 66% and 63% of cell area against 46 to 51% in the west, the channel
and the ACS array, and their cells are the demapper's and the combiner's. So
the map does not show the tree's cells or branches pushing these nets round,
and we did not move them. What the tree did change between the two runs is
its cell count: 160 more clkbuf_16 (mostly the delay chains' receivers) and
111 more leaves. The two-sided balance (record *Two-sided latency balance*)
puts 26 receivers in place of 150.

Not done
--------

A capacity fix at the copy banks' top edges (the grid row that holds each
edge) was not tried in this round. The slew on what the router leaves is the
repair after routing's job (record *Repair after routing keeps the clock
wires*).
