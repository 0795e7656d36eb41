Repairs in the routing stage
============================

route-2 and route-3 left three kinds of miss behind the router: 32 to 36
antenna nets, most at SRAM address pins; 1,293 to 1,666 pins over the 0.5 ns
slew limit at ss, with the survivor banks' read data over their 27.6 fF limit;
and two npc.2 markers. No repair ran after the placement estimate.

A repair on the routed database was tried first, as a stage of its own. Its
repair and legalisation worked (719 slew nets found, 457 cells resized and 216
buffers added on route-2), but its detailed route stopped on a pin without an
access point and, after retries in the same session, stalled:

.. code-block:: none

   [ERROR DRT-1231] ... u_viterbi.g_acs[0].u_acs.metric[13]_reg/RESET_B ...
   Number of violations = 15909 -> 8553 -> 8420 (flat from the fourth pass)

It was dropped after five tries, and the repairs moved ahead of detailed
routing in ``flow/plrx/route.tcl``:

* a buffer 15 um out from each SRAM input whose net spans more than 100 um
  (185 pins), so that the long wire ends on a cell's gate, which one diode
  protects, and not on the 0.06 um2 that the LEF copy gives the SRAM pin;
* the cells of the abutments that break npc.2 moved one site apart. Both
  markers of route-2 were an o21ai next to an and2_0, not a tie cell; the list
  of bad pairs comes from checking every abutment of two of the kit's cells;
* slew, capacitance, setup and hold repair on the parasitics of a first global
  route (526 slew and 16 capacitance misses, 349 cells resized and 190 buffers
  added in route-4);
* after detailed routing, antenna repair again on the wires, with the router
  mending what it changed (1 net left after the first detailed route of
  route-4, none after one round).

Three runs of this script failed before route-4, each for a cause that the
next commit removed: the buffers placed right at the pins overflowed five
gcells of the first global route; with ``scan_en`` freed from its case
analysis the repair did not finish a step in about 15 minutes; and with 25%
slew margin it did not either. In route-4 the buffers and their nets shared
the name ``sram_input``, so the extracted net ``sram_input23239`` had its inner
nodes read as pins of the instance of that name, and Yosys could not read the
final netlist. route-5 names them apart.

.. list-table:: sign-off on route-3 and route-4 (whole run on each)
   :header-rows: 1

   * - figure
     - route-3 (signoff-3)
     - route-4
   * - antenna nets
     - 32
     - 0
   * - npc.2 markers
     - 2
     - 2 (DRC not yet read, see below)
   * - slew pins over 0.5 ns, ss / tt / ff
     - 1,666 / 370 / 328
     - 723 / 2 / 2
   * - capacitance pins over, ss
     - 22
     - 2 (survivor_low dout1[19] 63.8 fF, bank3 dout0[6] 37.5 fF)
   * - worst setup slack, func ss
     - -0.685 ns
     - met (all 42 slack items pass)
   * - clocks
     - 405 clock pins over 150 ps at tt
     - pass
