plrx releases
=============

Release 1.2, not made
---------------------

Release 1.2 was to be the layout of the tree rebuilt from the pin, built by
``make signoff THREADS=8`` on a build folder begun empty at commit e0449b7
(run signoff-12, routing run route-17). It closed the clock-pin slew (122.41 ps
at tt against 154.45 ps in release 1.1) and held setup and hold at every corner
in both modes. Its figures against release 1.1:

.. list-table::
   :header-rows: 1

   * - target
     - release 1.1 (signoff-10)
     - signoff-12
   * - core clock insertion at ss
     - 3.370 ns
     - 3.517 ns (over 3.5 ns)
   * - slew pins over 0.5 ns at ss, tt, ff
     - 13, 0, 0
     - 11, 8, 8
   * - setup slack at ss, mode func
     - +0.099 ns
     - +0.044 ns
   * - hold slack at ff
     - +0.083 ns
     - +0.073 ns
   * - power, workload at tt
     - 84.1 mW
     - 86.8 mW
   * - antenna diodes on clock nets
     - 133
     - 6

Insertion, slew, setup, hold and power are worse than in release 1.1, so it was
not released. runs/ (*Clock tree from the pin*) gives the tries of that round.

The next whole run, signoff-13 (build begun empty at commit 8c2c78a, routing
from commit fe86bb7), brought the two-sided latency balance and the repair
after routing that holds the clock wires. It was not released either:

.. list-table::
   :header-rows: 1

   * - target
     - release 1.1 (signoff-10)
     - signoff-13
   * - core clock insertion and skew at ss
     - 3.370 and 0.409 ns
     - 3.792 and 0.841 ns (over 3.5 and 0.6 ns)
   * - slew pins over 0.5 ns at ss, tt, ff
     - 13, 0, 0
     - 17, 0, 0
   * - setup slack at ss, mode func
     - +0.099 ns
     - +0.208 ns
   * - hold slack at ff
     - +0.083 ns
     - +0.035 ns
   * - clock-pin slew at tt
     - 154.45 ps
     - 120.82 ps
   * - antenna diodes on clock nets
     - 133
     - 6, one on each net
   * - power, workload at tt
     - 84.1 mW
     - 86.5 mW

The detailed route took the trunk net ``clock_trunk_e_out`` to twice its
route-17 length, which set the insertion and skew, and the repair after routing stopped
before it could mend the slew, so the routing stage's database is final (record
*Whole run of the fifth round*).

signoff-14 (build begun empty at commit a28f37c) brought the trunk with one
far end per net. It met insertion and skew at every corner and was not
released either:

.. list-table::
   :header-rows: 1

   * - target
     - release 1.1 (signoff-10)
     - signoff-14
   * - core clock insertion and skew at ss
     - 3.370 and 0.409 ns
     - 3.225 and 0.559 ns
   * - slew pins over 0.5 ns at ss, tt, ff
     - 13, 0, 0
     - 18, 3, 0 (signal nets)
   * - setup slack at ss, mode func
     - +0.099 ns
     - +0.159 ns
   * - hold slack at ff
     - +0.083 ns
     - +0.046 ns (func), +0.040 ns (shift)
   * - clock-pin slew at tt
     - 154.45 ps
     - 121.42 ps
   * - antenna diodes on clock nets
     - 133
     - 11 on 10 nets, 2 on one
   * - power, workload at tt
     - 84.1 mW
     - 86.35 mW

The slew is worse than in release 1.1 at ss and at tt, so no release 1.2 was
made. The block is not signed off. signoff-14's final database (commit
a28f37c) is the best routed database so far: it misses the slew of a few
signal nets and the diode rule on one clock net, where release 1.1 missed the
clock-pin slew and the slew of a clock branch. It is the base of the first
engineering change, and a28f37c is the commit where the clock work of the
sixth round ends (record *Whole run of the sixth round*). signoff/pending
gives each miss with its cause.

Release 1.1
-----------

Release 1.1 is the sky130_fd_sc_hd layout of plrx built by ``make signoff
THREADS=8`` on a build folder begun empty at commit 6f744b1 (run signoff-10,
routing run route-13), with its hand-off views and the IHP SG13G2 reference
netlist from the same RTL (frozen at bcb3ebb). The commit that adds this
section changes only documents, records and signoff/pending against 6f744b1,
so its flow rebuilds the same layout. The block is **not signed off**:
``signoff run signoff/plrx.toml --record`` on that build (signoff-11) ended in
SIGNOFF OPEN at plrx with 27 checks passing and the clocks and electrical
checks open. The IHP reference passed all 13 checks that need no layout, and
every own check of the project passed.

Closed in release 1.1, beyond release 1.0:

* Setup and hold at every corner in both modes: setup +0.099 ns at ss in mode
  func (signoff-8 missed by 27 ps), hold +0.083 ns at ff in mode shift.
* Core clock insertion 3.370, 1.903 and 1.276 ns and skew 0.409, 0.240 and
  0.170 ns at ss, tt and ff (signoff-8: 3.595 and 0.771 ns at ss).
* Slew at tt and ff, capacitance everywhere, and every pin off a clock net:
  signoff-8 had 227, 32 and 19 slew pins at ss, tt and ff and one read data pin
  over its limit.

Open in release 1.1:

* Electrical: 13 pins at ss over the 0.5 ns slew limit (worst 0.514 ns), all on
  the clock branch net ``clock_branch_f_0_out`` and its 12 antenna diodes.
* Clocks: 14 ACS clock pins at 154.45 ps of slew at tt against 150 ps.
* The SRAMs have a typical Liberty view only, so every timing and power figure
  that involves them is an estimate, and the timing models carry no derate.

signoff/pending gives both open items with their attempts, and runs/ the
records of this round.

Release 1.0
-----------

Release 1.0 is the sky130_fd_sc_hd layout of plrx at commit 86ae806, built by
``make signoff`` in a clone of that commit (run signoff-6) on a build folder
that was begun empty at commit a635de4 and kept its stages up to routing by
their content stamps, together with its hand-off views and the IHP SG13G2
reference netlist from the same RTL (frozen at bcb3ebb). The block is **not signed off**: sign-off ended in SIGNOFF OPEN at plrx
with 28 checks passing and the electrical check open, and the IHP reference
passed all 13 checks that need no layout. Every own check of the project
passed. The run and its figures are recorded in runs/ (*Release 1.0 runs*).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - GDS, abstract LEF, netlists, SPEF and Liberty per corner, SDC per mode
     - build/plrx/views/ after ``make views``
   * - IHP reference netlist
     - build/plrx_ihp/synth.v after ``make ihp-synth``
   * - memory and clock map
     - *plrx memory and clock map*
   * - integration notes
     - *plrx integration notes*
   * - specification, plan, verification plan, review
     - doc/

Closed
~~~~~~

* Function: the bench passes all twelve runs on the RTL, both synthesized
  netlists and the final netlist, with equal latency (457 cycles in the
  workload) and equal signatures in every run; 100% of lines and 99.6% of
  branches covered, 29 of 30 and 19 of 20 mutants caught. The specification
  now states when a readback samples a counter that traffic updates in the
  same cycle, and the ``config`` run checks it.
* Equivalence, crossings, structure, and timing in both modes at ss, tt and ff
  with 5% OCV: setup +0.482 ns at ss in mode func, hold +0.028 ns at ff in mode
  shift, with ``scan_en`` timed in mode shift.
* Clocks: insertion 3.307, 1.834 and 1.225 ns and skew 0.428, 0.229 and
  0.169 ns at ss, tt and ff, against 3.5 and 0.6 ns.
* Layout: the outline fixed at 2417.3 x 1621.1 um, 0 DRC markers, LVS clean,
  0 antenna nets, 0.26% static drop, the floorplan and scan targets, every
  SRAM read data net under its 27.6 fF limit.

Open
~~~~

* Electrical: 736 pins over the 0.5 ns slew limit at ss, 59 at tt and 53 at
  ff (worst 2.13 ns), among them ``scan_out[2]`` and ``scan_out[3]``; one
  register output at 262 fF against 194 fF; and ``scan_en`` without a port
  buffer. The routing stage repairs on global-route estimates, and detailed
  routing takes a few long nets much longer. A repair after routing on the
  extracted parasitics reduced the slew misses at ss to 317, but its route
  broke the met3 minimum-area rule 640 times, so it is not in this release.
  signoff/pending gives the figures and the three attempts.

Known weaknesses
~~~~~~~~~~~~~~~~

* Three mutants of the RTL survive the bench (2, 31 and 99). They change
  registers whose state never reaches a port, as *plrx verification plan*,
  section "Mutants that survive", explains for each.
* The SRAM has a typical Liberty view only. Its arcs get a 10% derate at sign-off
  and stand unchanged in the ss and ff timing models, so every timing and
  power figure that involves an SRAM is an estimate.
* The timing models written by ``make views`` carry no derate, since
  ``write_timing_model`` leaves the SDC's derates out. The chip level must add
  its own on-chip variation and the SRAM margin.
* The scan chains are balanced within each clock only: 1,040 and 1,041 flops
  on the two ``fe_clk`` chains, 882 and 883 on the six ``clk`` chains.
* ``scan_en`` reaches its 7,410 loads through a long chain of repair buffers,
  about 24 ns from the port to the farthest flop at ss. Shift and capture at
  20 MHz are met with 14.9 ns to spare in mode shift, but a faster tester
  clock would need a designed ``scan_en`` tree. Its hold margin at the core
  reset synchronizer is 28 ps at ff, the smallest of the block.
* No signal integrity, electromigration or dynamic drop analysis was run, and
  no capture patterns were simulated: the scan check shifts the chains only.
