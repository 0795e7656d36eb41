Placement timing
================

Both runs are ``make place`` on the full design: timing-driven and
routability-driven global placement, scan chains stitched by location,
repair of slew, capacitance and fanout, legalization, and a global route of
the placed cells for congestion. Timing is at ss 1.60 V 100 C with 5% derates,
scan flops and clock gates, the SDC's uncertainty and the flow's 0.85 ns for
the clocks that are still ideal.

place-1
-------

The first run reported a worst slack of -23.2 ns:

.. code-block:: none

   -21.804  scan_en   u_viterbi.g_acs[26].u_acs.metric[13]_reg/SCE   68 stages
   -12.026  scan_en   u_bin_fifo.memory[61][7]_reg/SCE                16 stages

The flow had left ``scan_en`` free so that shift paths would be timed, but at
the functional period with a 6.25 ns input delay its 7,377-load net cannot be
met, and repair built a 68-stage buffer chain on it. The flow now keeps the
functional case analysis on ``scan_en`` until the shift mode is timed on its
own. Timed that way, the same database read -1.90 ns (TNS -30.6 ns), all in
the demapper's products and the FIFO's head register:

.. code-block:: none

   u_demapper.partial_qq[0][46]_reg/D    -1.90   (maj3 ripple, 9 cells of 0.9 ns)
   u_demapper.weighted_real[31]_reg/D    -1.34   (32-bit ripple after the carry-save rows)
   u_bin_fifo.head_data[9]_reg/D         -0.62   (pop decision into the read mux)

The adders had been mapped as ripple chains of maj3 cells. Yosys builds them as
Brent-Kung prefix adders, but ABC's stock script recovers area on every path
that its wire-free model thinks has slack, and its delay target (tried at 9,
6, 4.5 and 2 ns) changed nothing. Two synthesis changes followed: ``synth
-booth`` for the multipliers and an ABC script with SOP balancing (``&if -g``)
ahead of the mapper (flow/abc.script). On the netlist without wires the worst
functional slack went from -0.63 ns to +2.29 ns for 0.4% more cell area.

place-2
-------

.. code-block:: none

   report_worst_slack -max: worst slack max 0.488       (placement parasitics)
   report_worst_slack -max: worst slack max 0.062       (global route parasitics)
   report_tns -max: tns max 0.000
   report_worst_slack -min: worst slack min 0.104
   Total          1550706        267527           17.25%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - worst setup slack, placement (ns)
     - -1.90 (scan_en held at 0)
     - +0.488
   * - worst setup slack, global route (ns)
     - not read
     - +0.062
   * - TNS (ns)
     - -30.6
     - 0
   * - worst hold slack (ns)
     - +0.102
     - +0.104
   * - global route overflow
     - 0
     - 0
   * - cell area (um2)
     - 512,968
     - 518,915
   * - utilization (cells, taps, macros)
     - 49.58%
     - 49.43%

The worst paths are now the ACS recurrence (branch difference to path
metric, +0.49 ns at placement) and the chain end
``u_viterbi.u_survivor_high.read_data[31]`` to ``scan_out[7]`` (+0.06 ns at
global route), which crosses the block from the north-east corner to the
south edge. The target at placement, a worst slack no worse than -0.625 ns,
is met. Eight chains of 1,040, 1,041 and six of 882 or 883 flops were
stitched. The floorplan check passes on this database, and ``signoff run
--early`` gives SIGNOFF PARTIAL with lock, constrained, sdc, exceptions and
placement (taps) passing.

place-3
-------

The third run (commit 3e8db1c) lifts the case analysis on ``scan_en`` while
repair runs, so that its 7,410 loads are buffered (route-1 had stalled on the
unbuffered net). Cell area grew by 8,000 um2 and the worst slack at global
route rose to +0.151 ns, with the ACS recurrence again the worst path.

.. code-block:: none

   report_worst_slack -max: worst slack max 0.151
   0.151  u_viterbi.branch_gaps[1][1]_reg/Q   u_viterbi.g_acs[28].u_acs.metric[11]_reg/D   20  14
   Total          1550744        268966           17.34%             0 /  0 /  0

Not run: detailed routing, the shift mode's timing, and any corner but ss.
Hold was read with ideal clocks only.
