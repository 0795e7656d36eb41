First clock tree
================

``flow/plrx/cts.tcl`` was run on the trunk database of *Clock trunk at
placement*. The tree builder took the six tap nets, the 32 gated clock nets
and ``fe_clk`` (``-clk_nets``, so the trunk was not buffered again), with
sink clustering of 20 and balanced levels. It created 136 clock buffers. The
SDC was then read again with propagated clocks, and setup and hold were
repaired (373 hold buffers for 426 endpoints). Figures at ss with placement
parasitics:

.. code-block:: none

   clk    latency 0.88 to 5.16 ns, skew 4.28 ns
          (u_combiner.u_bank3.u_macro/clk0 to u_demapper.product_qi[17]_reg/CLK)
   fe_clk latency 0.54 to 1.75 ns, skew 1.21 ns
   worst setup slack +0.754 ns, TNS 0, worst hold slack +0.101 ns

The longest clock path shows where the time goes:

.. code-block:: none

   0.425  clk (in), slew 0.55 ns into 0.13 pF of wire
   0.998  clock_trunk_a/X
   1.525  clock_trunk_b/X
   1.984  clock_tap_west/X
   2.400  clkbuf_0_clock_tap_west/X
   2.956  clkbuf_1_1_0_clock_tap_west/X
   3.403  u_demapper.u_pipeline_gate.u_gate/GCLK
   3.774 .. 5.121  four more clkbuf_16 levels below the gate (940 flip-flops)

The trunk itself matches its estimate. The misses come from below the taps:
the tree builder adds two levels between a tap and the clock gates that it
feeds, and four levels below a gate that clocks 940 flip-flops, where the plan
counted two leaf levels in all. The SRAM clock pins, fed early, set the other
end of the skew. So insertion (5.16 ns against 3.5 ns) and skew (4.28 ns
against 0.6 ns) both miss, and this database was not taken further as a
candidate for sign-off.

For the next tree: put each wide clock gate at its tap (or clone it per group
of about 100 flip-flops, which the RTL's wrapper allows), so that a gated
register sees one gate and two leaf levels; buffer the ``clk`` port into the
trunk with a strong input stage; feed the SRAM clocks from the same leaf depth
as their data registers; and balance the taps fed from repeater b against
those fed from c with a delay at the nearer taps.

A global route of this database (``flow/plrx/route.tcl``, run route-1) was
stopped after more than 150 extra iterations without settling. Its log showed
``Net scan_en has a large fanout of 7410 terminals``: under the functional
case analysis ``scan_en`` is a constant, so placement repair had left it
unbuffered. The placement script now lifts that case analysis while repair
runs.

Second tree (cts-2)
-------------------

The second tree was built on the place-3 database with the 32 clock gates
taken straight onto their nearest trunk repeater, so that no tap and no tree
level sits above a gate. The trunk then carries more load, and the taps fed
from repeater c arrive at 2.44 ns instead of 2.15 ns.

.. code-block:: none

   clk    latency 0.81 to 4.53 ns, skew 3.72 ns
          (u_demapper.bin_write_carrier[0]_reg/CLK to u_viterbi.g_acs[7].u_acs.metric[10]_reg/CLK)
   fe_clk latency 0.54 to 1.75 ns, skew 1.21 ns
   worst setup slack +0.645 ns, worst hold slack +0.099 ns (388 hold buffers)

Insertion fell by 0.63 ns, but both clock targets are still missed by far. The
four levels below the widest gates remain, and the tree builder gives each of
the 16 small register gates three buffers of its own. The next tree needs the
wide gates split (or cloned) so that each drives one leaf level, and the
sinks near the entry delayed to the common arrival.
