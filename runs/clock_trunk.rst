Clock trunk at placement
========================

``flow/plrx/trunk.tcl`` was run on the place-2 database (commit 55274ca
design, trunk script added after it). It puts three clkbuf_16 repeaters on the
``clk`` net from the south-west entry, each about 0.8 to 0.9 mm from the last
(core coordinates 520,300, then 1080,540 in the combiner channel, then
1780,760 at the west edge of the ACS array), and one clkbuf_16 tap at the
centre of each group of clock sinks, fed from the nearest repeater. The sinks
are the 1,891 loads of the root net (flip-flops, clock gates and SRAM clock
pins). No tree was built below the taps. Latency is the arrival at each
buffer's input at ss, with placement parasitics and the clock wires estimated
on met3 and met4 at the normal width and spacing.

.. code-block:: none

   tap decoder    664 sinks at ( 1667.5,   650.3) um from c, 222 um
   tap survivors   69 sinks at ( 1844.8,  1556.9) um from c, 862 um
   tap mac        195 sinks at ( 1790.2,   476.2) um from c, 294 um
   tap control    433 sinks at ( 1194.8,   563.5) um from b, 138 um
   tap west       228 sinks at (  714.0,   706.3) um from b, 532 um
   tap channel    302 sinks at (  922.8,   543.4) um from b, 161 um

.. list-table::
   :header-rows: 1

   * - buffer
     - arrival at its input (ns)
   * - clock_trunk_a
     - 0.425
   * - clock_trunk_b
     - 1.009
   * - clock_trunk_c
     - 1.575
   * - taps fed from b (west, channel, control)
     - 1.565 to 1.567
   * - taps fed from c (decoder, mac, survivors)
     - 2.150 to 2.157

A repeater stage costs about 0.57 ns for 0.8 to 0.9 mm here, close to the
plan's 0.53 ns per mm. Adding the plan's estimates below a tap (the tap
itself, two leaf levels at 0.86 ns, a clock gate at 0.57 ns) and the 5%
derate, a gated register behind the decoder tap would see about 4.0 ns,
over the 3.5 ns cap, and an ungated one about 3.4 ns. So the finding R4
holds at placement, and the tree stage must take back about 0.5 ns on the
gated far groups: double width and spacing on the trunk nets (not yet
applied, since the router sets it), the ACS array's clock gate cloned per
group of units so that its leaves are one level deep, and the taps fed
straight from the repeater nearest to them.

Not run: the tree below the taps, the non-default rule, and every corner but
ss.
