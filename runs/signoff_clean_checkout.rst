make signoff from a clean checkout
==================================

``make signoff`` was run in a fresh clone of this repository with an empty
build folder, at commit 31ab3cc, and restarted at each later commit of the
clock tree and routing scripts (*Clock tree built by script*, *Repairs in the
routing stage*). Every restart reused the stages whose inputs had not changed,
by their content stamps. The last restart ran ``make signoff
SIGNOFF_ARGS=--record THREADS=8`` in a second clone at commit 13f05f0, with a
copy of the first clone's build folder and the pending list of 1d6db17. It
rebuilt routing (route-5), the final database, the GDS and the hand-off views,
and ran both sign-off runs and every own check. It is signoff-4 in the run
table.

.. code-block:: none

   SIGNOFF OPEN plrx (not signed off): 27 passed; open: electrical; not applicable: lock, frozen,
   rebuilt, levels, faults, record
   SIGNOFF PARTIAL plrx_ihp (not signed off): 12 passed; not applicable: lock, frozen, rebuilt,
   levels, faults; not run: placement, macros, grid, routing, antenna, power, ir, drc, lvs,
   corners, parasitics, slack, clocks, electrical, sdc, constrained
   make signoff: every check passed

``lock`` is not applicable in a clone outside the project folder, where the
locked limits cannot be compared; the run in the project folder compares them.
``record`` wrote runs/signoff.csv from this run (``--record``), which is
committed with this record. The IHP level runs only the checks that need no
layout.

.. list-table:: Main figures (ss 1.60 V 100 C, tt 1.80 V 25 C, ff 1.95 V -40 C)
   :header-rows: 1

   * - figure
     - ss
     - tt
     - ff
   * - worst setup slack, mode func (ns)
     - +0.573
     - +3.083
     - +4.073
   * - worst hold slack, both modes (ns)
     - +0.383
     - +0.164
     - +0.079
   * - worst setup slack, mode shift (ns)
     - +6.560
     - +9.156
     - +9.464
   * - core clock insertion, own check (ns)
     - 3.431
     - 1.928
     - 1.271
   * - core clock skew, own check (ns)
     - 0.448
     - 0.271
     - 0.178
   * - Gray pointer spread, read / write (ns)
     - 0.616 / 0.180
     -
     - 0.190 / 0.049

Other figures: port skew 0.175 ns, clock-pin slew 138 ps at tt, static drop
4.6 mV (0.26%), power 83.3 mW in the workload (SRAMs 56.6, clock 10.5),
0 DRC markers, 0 antenna nets, 0 router violations, LVS clean, utilization
50.28%, 551,725 um2 of cells. The bench passed on the RTL, the synthesized and
the final netlists and the IHP netlist, with equal figures in all twelve runs
(``scripts/compare_figures.py``); mutants 29 of 30 and 19 of 20; coverage 100%
of lines and 99.6% of branches.

The one open check is electrical: 723 pins over the 0.5 ns slew limit at ss
(2 at tt and ff, both on ``scan_out`` ports) and two SRAM read data pins over
their 27.6 fF limit. The repair in the routing stage works on global-route
parasitics, and detailed routing made these nets longer than the estimate.
The next step is a repair after detailed routing, as a stage of its own, whose
first try stopped in the router (*Repairs in the routing stage*).
