plrx memory and clock map
=========================

plrx holds seven sky130_sram_1kbyte_1rw1r_32x256_8 macros, one for each SRAM
of the IHP build. The four copy banks of the combiner form a 2 x 2 group in
the centre-south of the core, mirrored so that their port-0 corners meet at
the group's centre, and the combiner sits in the channel between the two rows.
The bin memory is in the north-west beside the demapper that reads it, and the
two survivor banks are side by side in the north-east with their write edges
facing the ACS array. The reasons for each position are given in *plrx design
plan*, section Floorplan. Positions below are in um in the core frame, whose
origin is the core's south-west corner. The distance given for each SRAM clock
pin is measured from the centre of its driver's output pin to the centre of
the SRAM pin, along the two axes.

.. include:: generated/memory_map.rst

``clk`` enters on the south edge close to the south-west corner, where three
trunk repeaters sit at the pin. ``clock_trunk_w`` drives the line north up the
west edge to ``clock_trunk_d`` below the bin memory. ``clock_trunk_m`` drives
the line east along the strip below the lower copy banks and up their column
gap to ``clock_trunk_b``, which feeds the combiner channel and, through the
gaps, ``clock_trunk_f`` north of the bank group. ``clock_trunk_e`` drives the
line along the same strip to ``clock_trunk_ch`` and ``clock_trunk_ck``, side by
side at copy bank 3's south-east corner. ch feeds ``clock_trunk_h`` in the ACS
array and ck feeds ``clock_trunk_k`` beside the configuration handler. Every
trunk net has one far end.
Each trunk repeater drives a few branch buffers placed beside
it, and each branch buffer drives a set of feeds. A feed is either a clock gate
of the RTL or a tap for ungated registers, and a gate whose registers are too
many or too far apart for one feed is cloned (``<gate>_clone<n>``), one copy
for each cluster. Each SRAM clock pin has a tap of its own. Below every feed,
leaf buffers drive a few registers each, so every register of ``clk`` sees the
same number of levels below the trunk. Feeds close to the entry would see the
clock early, so they have a clkbuf_16 and latency-balance delay cells in front
of them. The
tree of ``fe_clk`` is left to the tree builder, since its registers lie close
to its pin on the west edge. The rules behind these choices are in *plrx design
plan*, section Clocks.

.. include:: generated/clock_map.rst

Insertion and skew of ``clk`` are copied from the clock check, which reads the
sign-off parasitics at each corner and measures every register and SRAM clock
pin of ``clk``.

.. include:: generated/clock_check.rst

.. figure:: images/plrx_clock_tree.png
   :width: 900px

   Clock tree of run |map run| drawn from its routed wires: the trunk in red,
   branch nets in blue, nets from clock gates and taps to their leaf buffers in
   green and the tree of ``fe_clk`` down to its leaf buffers in orange. Leaf
   nets are left out.

A clock net may carry one antenna diode where the routed net still has a
piece over the antenna rule after it was routed again (*plrx design plan*,
section Clocks). Every such diode is listed below with the piece that needs
it, which is found by taking the diode off its net and checking the net
again. A net that is within the rule without its diode no longer needs it on
the final wires.

.. include:: generated/clock_diodes.rst

The tables and the picture are written by ``make map MAP_RUN=<run>`` from
``build/plrx/final.odb``, with the run named as in the run table.
