First synthesis and sizing
==========================

The first synthesis of the full design (every unit, all seven SRAMs, 64 ACS
units) was run at commit 0359aed with ``make synth``. Yosys read the
SystemVerilog with read_slang, kept the module boundaries through mapping and
flattened the mapped netlist.

.. code-block:: none

   FIGURE sky130hd synth_cells = 40459
   FIGURE sky130hd logic_cells = 37827
   FIGURE sky130hd buffers = 2630
   FIGURE sky130hd ties = 2
   FIGURE sky130hd flops = 7369
   FIGURE sky130hd macros = 7

The count of 37,827 logic cells (buffers and ties aside) is within 2% of the
planned 37,000, so the planned size stands and ``N_ACS`` stays 64. The locked
ceiling of 74,000 cells is far away. About 2,050 of the 7,369 flip-flops are
the FIFO's 64 x 32 words, 900 the ACS path metrics and decisions, and 940 the
demapper's pipeline.

The core was sized from this netlist for 46% utilization with cells, taps and
macros counted, as a 3:2 rectangle: 2389.7 x 1593.9 um, 45.96% at the
floorplan and 47.4% once the flip-flops were replaced by scan flops.

At commit 3e13b4f, with Booth multipliers and the ABC script of
*Placement timing*, the sky130 netlist has 37,928 logic cells (40,598 with
buffers and ties). The IHP reference, synthesized from the same RTL with the
IHP wrappers and the same script (``make ihp-synth``), has 40,504 logic cells
(42,953 with buffers and ties) and 7,377 flip-flops, against a locked ceiling
of 104,000. Its netlist timing without repair is not meaningful yet (the
unbuffered core reset drives about 7,000 pins), so no IHP slack is recorded.
