Clock tree built by script
==========================

The trees of cts-1 and cts-2 (*First clock tree*) missed insertion by more
than 1 ns and skew by more than 3 ns, because the tree builder put two to four
levels of buffers below each tap and each wide clock gate, and nothing
balanced the taps near the entry against those in the east. We replaced the
tree of ``clk`` step by step, each step judged on the place-4 database at ss
with placement parasitics (``scripts/check_clock.tcl`` with no SPEF, every
register and SRAM clock pin of ``clk``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - earliest (ns)
     - insertion (ns)
     - skew (ns)
   * - cts-2
     - trunk a, b, c, taps per unit, gates on the trunk, tree builder below
     - 0.81
     - 4.53
     - 3.72
   * - t4
     - wide gates cloned per 120 registers, ungated registers in clusters of
       120 with a tap each, branch buffers beside the repeaters
     - 0.74
     - 4.03
     - 3.30
   * - t6
     - latency balance with clock delay cells; an own tap for each SRAM
     - 3.40
     - 3.81
     - 0.40
   * - t7
     - repeater c moved east to the ACS array's south-west corner
     - 3.38
     - 3.72
     - 0.34
   * - t8
     - clusters of 80 registers and at most 300 um
     - 3.57
     - 3.81
     - 0.24
   * - t9
     - express stage from the first repeater to the ACS array
     - 3.22
     - 3.45
     - 0.23
   * - t10
     - the express stage driven by its own buffer at the entry; branches of
       at most 350 um
     - 3.22
     - 3.49
     - 0.26
   * - t12
     - gates at sdlclkp_4 driving own leaf buffers (clkbuf_8, 16 registers),
       clusters of 64; the tree builder only builds ``fe_clk``
     - 2.83
     - 3.19
     - 0.36

One try went the wrong way and was dropped: hanging the feeds within 300 um of
a repeater straight on it (t11) raised the latest feed's mean arrival to
3.50 ns, because repeater c then carried 13 loads. A fourth repeater in the
north-east (t4) cost a stage and was dropped in t5.

The path to the ACS array in t9 shows where the remaining time went:

.. code-block:: none

   0.917  clock_trunk_a/X
   1.509  clock_trunk_c/X          (2 mm express wire)
   2.091  clock_branch_c_7/X       (8 gate clones, 0.29 pF)
   2.564  u_acs_clock_gate.u_gate_clone11/GCLK
   3.023  clkbuf_0_..._clone11/X   (tree builder's root, 17 loads)
   3.383  clkbuf_4_8_0_..._clone11/X

Every gate of the tree builder's subtrees cost about 0.45 ns. With the gate
at sdlclkp_4 driving a few leaf buffers of our own, the gate and one leaf
level take about 0.85 ns where the gate and two tree-builder levels took 1.3.

The tree of ``clk`` is now, on every path: the express pair (``e``, ``c``)
or the trunk (``a``, ``b``), a branch buffer beside the repeater, a feed (a
clock gate or clone, or a tap for ungated registers and SRAMs), a leaf
buffer, and the clock pin. The balance then puts clock delay cells in front of
each feed whose registers arrive more than 0.12 ns before the latest feed.

First routing of the new tree (signoff-3)
-----------------------------------------

``make signoff`` was run from a clean checkout of commit 895c800 (the t12
tree) through routing, the hand-off views and the whole sign-off run. It ended
in SIGNOFF FAIL, with two new misses and the old ones:

.. code-block:: none

   FAIL  slack   setup/func/ss_100C_1v60: -0.68456 ns (at least 0),
                 u_bin_fifo.head_data[6]_reg/Q to u_demapper.u_pipeline_gate.u_gate_clone2/GATE
   OPEN  clocks  slew/func/tt_025C_1v80: 217.7 ps (at most 150),
                 u_viterbi.g_acs[6].u_acs.metric[2]_reg/CLK; 405 of 7377 pins over

The clones of the demapper's pipeline gate all hang on one enable net, which
an or3_1 drove with 471 fF and a 6.6 ns slew, because no design repair ran
after the cloning. The slew misses came from leaf clusters of up to 33
registers (k-means does not bound its cluster sizes) and from the SRAM taps,
whose leaf sat between the two clock pins of a macro, which lie on opposite
edges. Our own check on this layout with sign-off's parasitics read 3.53 ns of
insertion and 0.70 ns of skew at ss, both at the SRAM clock pins; the
latest register arrived at 3.0 ns. Port skew passed (0.15 ns, was 0.90).

The fix (commit cc12c6a): clusters over their limit are split again, leaves
hold at most 14 registers, each SRAM clock pin has a tap of its own beside
the pin, and ``flow/plrx/cts.tcl`` runs ``repair_design`` before timing
repair. On the placed design (t15) this gave 2.97 to 3.27 ns at ss, a skew of
0.30 ns, and no leaf over 150 ps at tt.
