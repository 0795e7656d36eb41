plrx integration notes
======================

plrx is the HomePlug 1.0 receive decoder of the powerline-to-Ethernet bridge.
It is one flat sky130_fd_sc_hd block with seven sky130 256x32 SRAMs inside. It
has one supply pair (``VPWR`` and ``VGND`` at 1.80 V), signal routing on met1 to
met4, and a met4 and met5 grid that the chip feeds at the block's west and east
edges. Bins arrive from the front end on ``fe_clk`` and everything towards the
MAC runs on ``clk``. What the ports do is in *plrx interface specification*,
and how the block is built is in *plrx design plan*.

Unless a figure names another run, it comes from signoff-6, the run of
release 1.0 (commit 86ae806, the layout of route-7). Release 1.1 is the layout
of route-13 (signoff-10, commit 6f744b1), and its views are written by the
same ``make views``. Its outline, pins, power feed points, ports and budgets
are those given here, since the outline, the pin plan and the grid did not
change, but its macros sit 1.2 um higher, its scan ports where the placement
stage put them for its chains, and its clock figures, timing and drop are
those of *plrx releases*, section Release 1.1, and of the README. This note's
tables of clock arrival, scan chains and sign-off were not yet rewritten from
signoff-10. The block is not signed off (see the last section).

Outline and pins
----------------

The core is a 3:2 rectangle. It was sized for 46% starting utilization with
cells, taps and macros counted, and the outline is now fixed in the flow's
settings at that size. The die stays within the locked die-area goal of 3.88 to
3.93 mm2, and the floorplan check fails if the core or the die moves, so the
pins and feed points below will not shift with a new synthesis.

.. list-table:: Outline (signoff-6)
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2417.30 x 1621.12 um (3.919 mm2)
   * - core
     - 2397.06 x 1599.36 um
   * - core origin in the die
     - (10.12, 10.88) um
   * - utilization
     - 45.95% at the floorplan, 50.28% routed
   * - cell area
     - 551,635 um2, plus seven SRAMs of 479.78 x 397.5 um

The pins sit on the die edge and are 2 um deep. A met3 pin is 0.3 um wide and
a met2 pin is 0.14 um wide. Coordinates below are pin centres in the die
frame, with the origin at the die's south-west corner, as plrx.lef gives them.

.. list-table:: Pins (route-10)
   :header-rows: 1

   * - edge
     - layer
     - span (um)
     - ports, in order from south to north or west to east
   * - west
     - met3
     - y 460.70 to 760.58
     - ``bin_valid``, ``bin_data[0]`` to ``[15]``, ``fe_clk``, ``fe_rst_n``,
       ``bin_data[16]`` to ``[31]``, ``bin_ready``
   * - west
     - met3
     - y 770.78 to 930.58
     - ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``
   * - south
     - met2
     - x 30.13 to 114.77
     - ``clk``, ``rst_n``, ``scan_in[2]``, ``scan_mode``, ``scan_en``
   * - south
     - met2
     - x 476.79 to 1682.45
     - ``scan_in[0]``, ``scan_in[4]``, ``scan_out[3]``, ``scan_in[5]``,
       ``scan_out[4]``, ``scan_in[3]``, ``scan_out[2]``
   * - east
     - met3
     - y 160.82 to 660.62
     - ``cmd_valid``, ``cmd_data[0]`` to ``[15]``, ``cmd_ready``,
       ``dec_ready``, ``dec_valid``, ``dec_last``, ``dec_tag[0]``,
       ``dec_tag[1]``, ``dec_data[0]`` to ``[7]``
   * - east
     - met3
     - y 869.38 and 874.14
     - ``scan_in[6]``, ``scan_out[5]``
   * - north
     - met2
     - x 550.85 to 2222.03
     - ``scan_out[6]``, ``scan_in[7]``, ``scan_out[7]``

Each chain's ``scan_in`` and ``scan_out`` are placed in layout at the free
edge point nearest the register that they reach, clear of the other pin groups
and of any stretch of edge behind a macro, so their positions follow the
placement and can move with a new layout. Every scan port has a buf_4 port
buffer beside it.

Every port is registered inside the block, and no path runs from an input
port to an output port. Sign-off assumed a sky130_fd_sc_hd__buf_4 driving each
input and 20 fF on each output.

Abstract and power grid
-----------------------

plrx.lef describes a ``CLASS BLOCK`` macro of 2417.3 x 1621.12 um. It blocks
every layer that holds a shape (nwell, pwell, li1 and met1 to met5) with one
rectangle from (0, 0) to (2417.30, 1610.48). Nothing of the chip may be routed
over the block, so the chip's met5 grid has to stop at the block too. The
10.64 um strip above y 1610.48 holds no shapes of the block and is left open.
Only the signal pins and the met5 strap ends of ``VPWR`` and ``VGND`` can be
connected to. The LEF gives no antenna figures for its pins.

.. list-table:: Grid inside the block
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch
   * - met1
     - rails along the rows
     - 0.48 um
     - 2.72 um (row height)
   * - met4
     - vertical straps, with three extra pairs in the narrow channels beside
       the macros
     - 1.6 um
     - 100 um per net, ``VPWR`` and ``VGND`` 50 um apart
   * - met5
     - horizontal straps across the whole die width, joined to the met4
       straps and to the SRAMs' met4 supply pins
     - 3.2 um
     - 40 um per net, ``VPWR`` and ``VGND`` 20 um apart

The chip's grid feeds the block at the met5 strap ends on the west and east
edges. Each strap end is a supply pin of 1.6 x 3.2 um in plrx.lef, lying at
x 0 to 1.6 um on the west edge and at x 2415.7 to 2417.3 um on the east edge.
The chip's met5 straps (or a ring with vias onto the pins) must meet them at
the same heights.

.. list-table:: Feed points (plrx.lef of signoff-6)
   :header-rows: 1

   * - net
     - strap centres (die y, um)
     - pins on each edge
     - feed points
   * - ``VPWR``
     - 20.88 to 1580.88, every 40 um
     - 40
     - 80
   * - ``VGND``
     - 40.88 to 1600.88, every 40 um
     - 40
     - 80

In signoff-6 the static drop inside the block was 0.26% (4.60 mV on
``VGND``, 4.45 mV on ``VPWR``), against the block's limit of 2% (36 mV). The
worst point was at copy bank 1 (``u_combiner.u_bank1``). Sign-off fed the grid
with ideal supplies at all 160 feed points, at the workload's power with each
SRAM counted at 5 mW. A check of our own in the same run compared the feed
points listed for sign-off with the strap ends that the grid stage wrote, and
all 160 matched. The block's drop adds to whatever the chip loses on the way
to the strap ends, so the chip's drop budget must leave room for it.

The workload draws 83.3 mW at tt (signoff-6), which is about 46 mA on each
rail at 1.80 V. Of that, 56.6 mW is in the SRAMs and 10.6 mW in the clock
tree. The SRAM share is an estimate (see the hand-off views below).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - pin
     - tree
   * - ``clk``
     - 80 MHz (12.5 ns)
     - south edge near the south-west corner
     - built by script with the same levels on every path, with clock gates
       cloned in layout and delay cells that balance the early branches
   * - ``fe_clk``
     - 50 MHz (20 ns)
     - west edge, among the ``bin_`` pins
     - built by the tree builder, with registers within 0.6 mm of the pin

The two clocks are asynchronous, and the chip's constraints should declare
them so. Their only crossing is the input FIFO. Its Gray pointers and the two
flags of the reset handshake pass through two-stage synchronizers, and the
block's SDC bounds them with ``set_max_delay -ignore_clock_latency`` (12.5 ns
on paths launched by ``fe_clk``, 10 ns on paths launched by ``clk``). There are
no generated clocks. Sign-off used 0.4 ns of setup uncertainty on ``clk``,
0.6 ns on ``fe_clk`` and 0.05 ns of hold uncertainty on both. The clock nets of
both trees are routed on met3 and met4 only.

.. list-table:: Clock arrival (signoff-6; ss 1.60 V 100 C, tt 1.80 V 25 C, ff 1.95 V -40 C)
   :header-rows: 1

   * - figure
     - ss
     - tt
     - ff
   * - ``clk`` insertion, latest clock pin (ns)
     - 3.307
     - 1.834
     - 1.225
   * - ``clk`` skew (ns)
     - 0.428
     - 0.229
     - 0.169
   * - ``clk`` mean arrival at the registers (ns)
     - 2.965
     - 1.644
     - 1.092
   * - ``fe_clk`` mean arrival at the registers (ns)
     - 1.694
     - 0.964
     - 0.648
   * - port registers off the mean, ``clk`` / ``fe_clk`` (ns)
     - 0.220 / 0.074
     - 0.089 / 0.043
     - 0.052 / 0.031

Insertion and skew come from ``make clock-check`` in signoff-6, over the 5,310
register and SRAM clock pins of ``clk`` (each SRAM clock pin counted once) with
sign-off's parasitics. The mean arrivals and the spread of the port registers
in mode func come from sign-off's clock check in the same run, which also found
the slowest clock pin transition at 141 ps at tt.

The port budgets in the block's SDC do not count from the clock pin. They
count from the clock's mean arrival at the block's registers, taken at the
register whose clock arrives nearest that mean at every corner. In
plrx_func.sdc and plrx_shift.sdc this reference is written out as
``-reference_pin``, and in signoff-6 it is
``u_demapper.weighted_real_rows[63]_reg/CLK`` for ``clk`` and
``u_bin_fifo.memory[57][9]_reg/CLK`` for ``fe_clk``. The
budgets therefore hold as written only when the MAC's and the front end's port
flops are clocked at the same time as the block's registers. That time is the
arrival at the block's clock pin plus the mean arrival in the table (for
example 2.96 ns after the ``clk`` pin at ss). The Liberty models carry each
clock's tree delay (``min_clock_tree_path`` and ``max_clock_tree_path``), so
the chip's tree builder can balance the block against the MAC.

Resets
------

``rst_n`` resets the core and ``fe_rst_n`` the front-end side of the input
FIFO. Both are active low and can be asserted at any time with respect to
either clock. A reset must be held low for at least 400 ns (32 ``clk`` cycles
and 20 ``fe_clk`` cycles) with both clocks running. At power-up both resets
are asserted together. ``rst_n`` resets the core registers at once, and its
release passes through the synchronizer ``u_core_reset``. ``fe_rst_n`` reaches
the write side of the FIFO only through a two-stage synchronizer, in
assertion as well as release, so ``fe_clk`` must run for the front end to
enter reset. A reset reaches the other clock's logic only through a
synchronizer. In the SDC each reset takes the 6.25 ns port budget on its own
clock and a 12.5 ns bound from the pin, with no hold check.

.. list-table:: What each reset does (*plrx interface specification*, section "Resets")
   :header-rows: 1

   * - event
     - ``bin_`` port
     - core
   * - ``rst_n`` low
     - ``bin_ready`` falls at the third ``fe_clk`` edge after ``rst_n``
       falls, and the bins taken up to that edge are discarded.
     - Every core register returns to its reset value and the input queue is
       emptied. ``cmd_ready`` and ``dec_valid`` are low from the fall of
       ``rst_n`` until the core leaves reset.
   * - ``fe_rst_n`` low
     - As for ``rst_n``.
     - The input queue is emptied, a partial symbol is discarded and an open
       frame is closed as aborted. Registers, pending output and frames
       already closed carry on, and the next frame starts at a start mark.
   * - release of ``rst_n``
     - ``bin_ready`` rises within 16 ``fe_clk`` cycles of the later release,
       if the queue has room.
     - ``cmd_ready`` rises within 4 ``clk`` cycles.
   * - release of ``fe_rst_n``
     - As above.
     - No change.

A transfer offered in the first cycle after a release waits for ``ready`` and
is then taken normally. In test mode (``scan_mode`` at 1) the reset
synchronizers are bypassed, and the resets act on the registers directly.

Port budgets
------------

The table gives the maximum delay outside the block in ns, as the input and
output delays of the block's SDC against the reference pins above. An input
may take that much of the period before it arrives at the pin, and an output
must leave that much of the period for the chip. The minimum delay is 0 on
every port in both modes, so the block's hold checks assume that no port
changes before the clock edge at the mean arrival.

.. list-table:: Port budgets (constraints of both modes, as read in signoff-6)
   :header-rows: 1

   * - ports
     - clock
     - mode func
     - mode shift
   * - ``bin_valid``, ``bin_data``, ``bin_ready``
     - ``fe_clk``
     - 9 of 20
     - 10 of 50
   * - ``cmd_valid``, ``cmd_data``, ``cmd_ready``
     - ``clk``
     - 6.25 of 12.5
     - 10 of 50
   * - ``dec_ready``, ``dec_valid``, ``dec_data``, ``dec_tag``, ``dec_last``
     - ``clk``
     - 5 of 12.5
     - 10 of 50
   * - ``scan_in[0:1]``, ``scan_out[0:1]``
     - ``fe_clk``
     - 6.25 of 20
     - 10 of 50
   * - ``scan_in[2:7]``, ``scan_out[2:7]``
     - ``clk``
     - 6.25 of 12.5
     - 10 of 50
   * - ``rst_n``
     - ``clk``
     - 6.25 of 12.5, and 12.5 ns from the pin
     - held at 1
   * - ``fe_rst_n``
     - ``fe_clk``
     - 6.25 of 20, and 12.5 ns from the pin
     - held at 1
   * - ``scan_en``
     - ``clk``
     - held at 0
     - 10 of 50
   * - ``scan_mode``
     -
     - held at 0
     - held at 1

In mode shift both clocks run at 50 ns. The resets are held released there
because shifting never uses them. ``scan_en`` is left free in mode shift, so its
edge ahead of a shift and its edge ahead of the capture cycle are both timed.

Test mode and scan chains
-------------------------

The block has full scan with eight chains, stitched by placement. No chain
mixes the two clocks or ends on a synchronizer's first stage. ``scan_mode`` is
a static test-mode input, 0 in operation. ``scan_en`` is the shift enable, 0
in operation, and it also opens every clock gate. Both clocks run at 50 ns
while shifting. In operation each ``scan_out`` shows the last register of its
chain, so its value carries no meaning and may be unknown after a reset.

.. list-table:: Scan chains as stitched in the signoff-6 layout
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0
     - ``fe_clk``
     - 1,040
   * - 1
     - ``fe_clk``
     - 1,041
   * - 2
     - ``clk``
     - 882
   * - 3
     - ``clk``
     - 883
   * - 4
     - ``clk``
     - 883
   * - 5
     - ``clk``
     - 882
   * - 6
     - ``clk``
     - 883
   * - 7
     - ``clk``
     - 883

The chains hold 7,377 flops in all. The scan shift check of signoff-6 shifted
a pseudo-random stream through every chain of the final netlist and got it
back after exactly these lengths. The project has no capture patterns, and
only shifting was simulated.

Sign-off times ``scan_en`` in mode shift, from the pin to every scan flop and
clock gate. In signoff-6 its worst setup endpoint was
``u_viterbi.g_acs[31].u_acs.metric[11]_reg/SCE`` with +14.88 ns at ss. The
signal arrives there at 36.89 ns, after a long chain of repair buffers. Its
worst hold was +0.028 ns at ff, at ``u_core_reset.stage1_reg_reg/SCE``, which
is also the worst hold of the run. The buffer chain fits the 50 ns shift
period easily, but a faster tester clock would need a designed ``scan_en``
tree.

Hand-off views
--------------

``make views`` writes the views into build/plrx/views/ from the final
database. The views of signoff-6 come from the layout of route-7, and plrx.gds
is the same GDS that sign-off judged.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - plrx.gds
     - the layout
   * - plrx.lef
     - the abstract, with every layer blocked and the pins and met5 strap
       ends open
   * - plrx.v
     - the netlist without fill and tap cells
   * - plrx_pg.v
     - the netlist with every cell and its supply pins, for LVS
   * - plrx_ss.spef, plrx_tt.spef, plrx_ff.spef
     - parasitics extracted with the kit's max, nominal and min rules
   * - plrx_ss.lib, plrx_tt.lib, plrx_ff.lib
     - timing models in mode func, each written in a session with its corner
       alone
   * - plrx_func.sdc, plrx_shift.sdc
     - the constraints of both modes as the timer reads them, with the
       reference pins of the port budgets written out

The Liberty models carry no derate, because ``write_timing_model`` leaves out
the SDC's derates. The block was signed off with 5% on-chip variation and 10%
more on the SRAM's delays, so the chip must apply its own OCV and the SRAM
margin when it times against these models. There is no model of mode shift,
so shift timing at the chip level needs the netlist, the SPEF and
plrx_shift.sdc.

The SRAM has a typical Liberty view only, so its arcs in the ss and ff models
rest on that view too. Every timing and power figure that involves the SRAMs
is an estimate. To simulate the netlist in Icarus Verilog, note that the kit's
SRAM model uses its memory before declaring it, which Icarus refuses. Our
checks read a run-time copy that declares it first.

IHP reference
-------------

The IHP SG13G2 reference is synthesized from the same RTL, with the kit's
SRAM macros (RM_IHPSG13_1P_256x32_c2_bm_bist and
RM_IHPSG13_2P_256x32_c2_bm_bist) and clock-gate cell in the wrappers. It has
no scan and is not placed. Its netlist is build/plrx_ihp/synth.v.

At plrx_ihp sign-off runs only the checks that need no layout. In signoff-6
all thirteen of them passed, among them the bench on the RTL, coverage,
mutants, the bench on the reference's netlist, equivalence with the RTL,
structure and the crossings, and the verdict was SIGNOFF PARTIAL. The layout, deck and timing
checks do not apply to a synthesized reference and were not run. So the
reference has no timing, power or drop figure.

.. list-table:: Both builds (signoff-6)
   :header-rows: 1

   * - figure
     - sky130 (plrx)
     - IHP reference (plrx_ihp)
   * - logic cells
     - 37,927
     - 40,504
   * - cells with buffers and ties
     - 40,598
     - 42,953
   * - registers
     - 7,377
     - 7,377
   * - ``latency_cycles``, run ``workload``
     - 457
     - 457
   * - ``transfer_signature``, run ``workload``
     - 2,988,414,835
     - 2,988,414,835
   * - ``demap_cycles`` and ``decode_cycles``
     - 92 and 131
     - 92 and 131

In signoff-6 ``latency_cycles`` and ``transfer_signature`` were equal in all
twelve bench runs on the RTL, on both synthesized netlists and on the final
sky130 netlist. The two builds therefore move every byte at ``dec_`` in the
same cycle, with the same tag and data.

What was run
------------

signoff-6 ended in SIGNOFF OPEN at plrx, with 28 checks passing and the
electrical check open. Every check of our own passed.

.. list-table:: Sign-off of plrx (signoff-6)
   :header-rows: 1

   * - group
     - checks
     - result
   * - function
     - bench on the RTL, coverage, mutants, bench on the synthesized and final
       netlists
     - pass. 12 of 12 runs, 100% of lines and 99.6% of branches, 29 of 30 and
       19 of 20 mutants
   * - logic
     - equivalence of the final netlist with the synthesized netlist and with
       the RTL, structure, crossings
     - pass
   * - layout
     - placement, macros, grid, routing, antennas, power, static drop
     - pass. 0 router violations, 0 antenna nets, 83.3 mW, 0.26% drop
   * - decks
     - DRC, LVS
     - pass. 0 markers, LVS clean
   * - timing
     - corners, parasitics, slack in both modes at ss, tt and ff, clocks,
       constraints, exceptions
     - pass. Setup +0.482 ns at ss and hold +0.071 ns at ff in mode func,
       setup +6.545 ns at ss and hold +0.028 ns at ff in mode shift
   * - timing
     - electrical (slew, capacitance, fanout)
     - open
   * - own checks
     - clock insertion and skew, Gray pointer spread, scan shift, four-state
       reset, floorplan and scan targets on the final layout, feed points
       against the grid, figure and build comparisons
     - pass

.. list-table:: Worst slack in ns (signoff-6)
   :header-rows: 1

   * - check
     - ss
     - tt
     - ff
   * - setup, mode func
     - +0.482
     - +3.193
     - +4.134
   * - hold, mode func
     - +0.379
     - +0.130
     - +0.071
   * - setup, mode shift
     - +6.545
     - +9.150
     - +9.461
   * - hold, mode shift
     - +0.379
     - +0.130
     - +0.028

The electrical check is open for three reasons. 736 pins exceed the 0.5 ns
slew limit at ss (59 at tt and 53 at ff), the worst at 2.13 ns at ss. One
register output (``u_combiner.bank_word[1][1]_reg/Q``) drives 262 fF against
its limit of 194 fF at ss. The check also reports that the ``scan_en`` pin
reaches logic with no buffer in between. Every SRAM read data net is under its
27.6 fF limit, the largest being ``dout1[1]`` of the low survivor bank at
26.6 fF at tt.

The repair in the routing stage works on global-route parasitics, and detailed
routing makes some nets longer than that estimate. A repair stage after
routing (``make eco``) exists, but its route failed the router's check on met3
minimum area, so it is not part of the final database.

The following were not run, and the chip team must cover them at the chip
level or accept them:

* No crosstalk or noise analysis. Sign-off has no signal-integrity check.
* No electromigration check. The drop check does not judge current density.
* No dynamic drop. The drop is static, at the workload's average power, with
  ideal supplies at the feed points.
* The power comes from a simulation without cell delays, so glitch power is
  left out.
* The SRAM has a typical Liberty view only. Its timing at ss and ff rests on
  that view with a 10% derate, and its power is only what the view and the
  5 mW allowance give.
* Sign-off did not compare the views with the layout. plrx.lef, the Liberty
  models, the SPEF and the SDC views are written by the flow and were not
  judged.
* No capture test patterns. Only shifting was simulated.
