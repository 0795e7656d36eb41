First whole sign-off run
========================

``signoff run signoff/plrx.toml -j 8`` was run once on the routed design of
route-2 (``build/plrx/final.odb`` and the GDS streamed from it), with the
configuration of commit b8cb4e9. It took about 25 minutes, 20 of them in DRC.
The verdict was SIGNOFF FAIL:

.. code-block:: none

   SIGNOFF FAIL plrx (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure, placement, macros, grid,
   routing, power, ir, lvs, corners, parasitics; open: crossings, antenna, drc, slack, clocks, electrical, record

Every check listed as failed failed only on its pending row ("nothing fails
under the pending row: remove the row"), so all thirteen passed on the design
itself: the bench on the final netlist from random starts, equivalence with
the synthesized netlist and with the RTL, structure, placement, macros, grid,
routing (no router violation, no open or short), power, drop, LVS, corners and
parasitics. The figures that matter most:

.. list-table::
   :header-rows: 1

   * - figure
     - ss 1.60 V 100 C
     - tt 1.80 V 25 C
     - ff 1.95 V -40 C
   * - worst setup slack, mode func (ns)
     - +0.129
     - +3.041
     - +4.023
   * - worst hold slack, mode func (ns)
     - +0.172
     - +0.053
     - +0.037
   * - worst setup slack, mode shift (ns)
     - -6.811
     - -2.686
     - -0.904
   * - mean clk arrival at port registers (ns)
     - 3.65
     - 2.04
     - 1.34

.. code-block:: none

   power_mw 83.20 (macros 56.58, clock 10.49), ir_drop_pct 0.257 (4.6 mV)
   utilisation_pct 50.34, placed_cells 51053, logic_cells 37927
   router_violations 0, drc_violations 2, vias 385584, wire_length_um 2039235
   mutants_percent 90, control_mutants_percent 85, lines_percent 100, branches_percent 99.4
   clock_skew_ns 2.17, port_skew_ns 0.90, clock_slew_ps 275

What stayed open, and why:

* **slack**: only mode shift missed, all on paths from ``rst_n`` and
  ``fe_rst_n``. The shift constraints bounded the resets at 12.5 ns through
  the scan bypass to 2,117 registers. Both resets are now held released in
  mode shift, since shifting never uses them.
* **crossings**: the shift-mode entry for the resets matched nothing, since
  sign-off does not search mode shift. It was removed.
* **clocks**, **electrical**, **antenna** and **drc**: the misses listed in
  signoff/pending with their figures. No timing or design repair ran after
  routing, and the clock tree is that of cts-2.
* **record**: runs/signoff.csv did not exist yet.

The project's own clock check on the same layout, with sign-off's
parasitics, gave insertion 4.82, 2.69 and 1.77 ns and skew 2.28, 1.27 and
0.83 ns at ss, tt and ff, against 3.5 and 0.6 ns.

Second run (signoff-2)
----------------------

The whole run was repeated with ``--record`` on the same layout at commit
3353322, with the resets held released in mode shift, the shift crossing
entry removed and the pending list narrowed to the real misses:

.. code-block:: none

   SIGNOFF OPEN plrx (not signed off): 25 passed; open: antenna, drc, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Mode shift now has +6.57 ns of setup slack at ss and every slack item passes.
The crossing check passes with the five listed crossings (2,067 paths). The
figures went to runs/signoff.csv. The IHP reference, run with ``--only
function,logic,project`` on its linked database, passed every check but its
pending record row, which is gone.
