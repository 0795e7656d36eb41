Read data nets at the SRAM pins
===============================

The sky130 macro drives read data after the falling edge, and the wrappers
register it at once, so every ``dout`` net has half a cycle and its pin a
limit of 27.6 fF. In signoff-4 two of them were over:

.. code-block:: none

   capacitance/func/ss_100C_1v60: 2 pins over; worst u_viterbi.u_survivor_low.u_macro/dout1[19]
   63.78 fF (at most 27.56), u_combiner.u_bank3.u_macro/dout0[6] 37.54 fF (at most 27.56)

Each ``dout`` pin has one load in the netlist, the load-enable mux in front of
its data register (``mux2_1``, input ``A1``), so no net had more than one
load. The cause was the distance to that mux and the route to it. After global
placement in route-5 the muxes of 43 of the 224 read data pins were over 30 um
from their pins, up to 94 um at the copy banks and 272 um at the bin memory,
where the placement repair had then put buffers in front of them. Routing
added detours. The mux of ``dout1[19]`` of the low survivor bank sat 10 um
from its pin, but the router left the pin eastwards on met3 for 147 um, went
up on met2 and came back 130 um on met1, since the global-route cell row at
the macro's top edge has almost no vertical room, and the antenna repair then
hung nine diodes on that 290 um net. ``dout0[6]`` of bank 3 had a repair
buffer 149 um away.

The placement stage now moves each read data load 8 um straight out from its
pin, and the register behind it 16 um out, right after global placement and
before the scan chains are stitched (``flow/plrx/place.tcl``). Legalization
then shifts them only to free sites. A first try at 4 and 10 um (route-6) put
the muxes in the global-route cell row at the macro edge, and the repair's
incremental reroutes there stopped on GRT-0232. At 8 and 16 um (route-7) the
first global route had 10 cells over, as route-5 had 11, and the final one
none.

.. list-table:: Longest read data net of each SRAM, capacitance at ss from the extracted routes
   :header-rows: 1

   * - SRAM
     - route-5 (signoff-4)
     - route-7 (final database)
     - eco-5 (not released)
   * - copy bank 0
     - 21.3 fF (``dout0[0]``)
     - 4.6 fF
     - 4.6 fF
   * - copy bank 1
     - 12.6 fF
     - 4.5 fF
     - 4.6 fF
   * - copy bank 2
     - 13.9 fF
     - 4.9 fF
     - 4.9 fF
   * - copy bank 3
     - 37.5 fF (``dout0[6]``)
     - 5.0 fF
     - 5.0 fF
   * - bin memory
     - 17.1 fF
     - 19.7 fF (``dout1[13]``)
     - 19.9 fF
   * - survivor bank high
     - 24.4 fF
     - 13.2 fF
     - 13.2 fF
   * - survivor bank low
     - 63.8 fF (``dout1[19]``)
     - 26.8 fF (``dout1[1]``)
     - 5.2 fF

The figures come from the repair stage's report ``eco_read_data_before.txt``
(as routed, on the extraction of each routing run) and ``eco_read_data.txt``
(after the repair, eco-5). After global placement in route-7 every read data
load was within 15 um of its pin, and every read data net of the final
database is under the limit. The low survivor bank's longest net stays close to
it as routed, 0.8 fF under, because its pins face the 43 um strip under the
core's north edge; the repair after routing takes it to 5.2 fF, but that stage
is not in the final database (record *Repair after detailed routing*).
Sign-off's capacitance check on the final database is quoted in that record.
