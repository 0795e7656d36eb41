Two-sided latency balance
=========================

signoff-12 read 3.517 ns of insertion at ss on the final layout, at
``u_combiner.u_bank1.read_data[0]_reg``, behind ``clock_tap_channel_6``. That
register was a delayed one. The balance had put a clkbuf_16 receiver and one
clkdlybuf4s25_1 in front of the tap, counted at 0.15 and 0.44 ns, and they
took 0.262 and 0.536 ns as placed. The balance only ever added cells, so the
feed landed at 3.325 ns on the estimate against its aim of 3.217 ns, and
extraction added 0.19 ns more. Its stops, 3.40 and 0.45 ns, still held
release 1.0's estimate differences.

Far arms
--------

In cts-17 repeater c drove both h and k, and the stage from c's input to
theirs cost 0.68 ns. We gave each far arm a driver of its own on e's line (g
beside c for h, j beside c for k, i beside b for f) and ran the tree stage on
signoff-12's placement (cts-19, the trunk figures only, since its balance had
an error in the feed means). From the stage's report at ss:

.. code-block:: none

   repeater  input  feeds  latest feed   (cts-17: input  latest feed)
   b         0.704     29        1.569             0.670        1.714
   c         0.710     37        1.610             0.675        1.831
   h         1.301     28        2.109             1.355        2.223
   k         1.241     44        2.059             1.353        2.262
   f         1.252     10        1.899             1.263        1.945

   clock_trunk_e/X      arr 0.652 slew 0.499
   clock_trunk_g/A      arr 0.710 slew 0.509
   clock_trunk_g/X      arr 1.288 slew 0.243

h gained only 0.05 ns. e's line from the pin reaches c, g and j at 0.51 ns of
slew, and a clkbuf_16 with that input takes 0.51 to 0.58 ns whatever it
drives. The lighter loads on b and c took their own feeds 0.15 and 0.22 ns
earlier, and the latest feed fell from 2.262 to 2.109 ns.

Balance
-------

The new balance measures every feed in place each round (mean and latest
register below it) and every delay cell as placed, and rebuilds the chain of a
feed outside its window. The window's bottom is 0.19 ns under the latest
feed's mean, and a delayed feed's latest register must stay under a ceiling
below the latest register of all. The derivation is in *plrx design plan*,
section Clocks. Every try ran the trunk and tree stages on signoff-12's
placement at 4 threads, and the tree stage's checks at every corner.

.. list-table::
   :header-rows: 1

   * - run
     - balance
     - result at ss (placement parasitics)
   * - cts-20
     - window 0.04 to 0.19 ns under the latest feed's mean, judged on means
     - insertion 3.079 ns, skew 0.328 ns, 238 cells; a delayed register
       (``u_bin_fifo.head_data[22]_reg``, 3.079 ns) later than the latest
       undelayed one (3.066 ns), so the stage stopped
   * - cts-21
     - the ceiling judged on each feed's latest register, chains rebuilt to
       the nearest sum of cells
     - a feed with a clkdlybuf4s50_1 could not come down within the window
       (only a change of 0.33 ns was on offer): insertion 3.148 ns at a
       delayed register, skew 0.432 ns, both stops failed
   * - cts-22
     - eight rounds, short chains without a receiver on feeds within 300 um
       of their driver
     - insertion 3.067 ns, skew 0.298 ns, 280 cells; stopped, a delayed
       register 1 ps later than the latest undelayed one, after four chains
       changed back and forth in the last rounds
   * - cts-23
     - cells counted at their delays as placed in signoff-12, and the last
       round only takes delay off
     - the same register 1 ps late: its feed's mean sat inside the window but
       its latest register 0.05 ns above it, and removing its only cell
       (0.19 ns) was refused as a larger miss
   * - cts-24
     - ceiling 0.06 ns under the latest register, from the extra extraction
       difference of a delayed path
     - passed: insertion 3.066 ns, skew 0.359 ns, latest delayed register
       3.059 ns, 300 cells
   * - cts-25
     - receivers only on feeds over 300 um from their driver; a feed over
       the ceiling takes the longest chain that brings it under, however far
       below the window that puts it
     - passed: insertion 3.066 ns, skew 0.365 ns, latest delayed register
       3.025 ns, 249 cells (26 receivers)

cts-25's last rounds and its checks:

.. code-block:: none

   round 7: latest feed mean 3.052 ns, window bottom 2.862 ns, ceiling 3.017 ns for the latest
     register of a delayed feed, 22 feeds below and 1 above, 1 chains changed, 249 delay cells in place
   latest delayed register at ss: 3.025 ns at u_fc_decoder.state[3]_reg/CLK below clock_tap_control_2
   latest undelayed register at ss: 3.066 ns at u_viterbi.g_acs[17].u_acs.metric[4]_reg/CLK below
     u_viterbi.u_acs_clock_gate.u_gate_clone15
   ss: 5310 clock pins, insertion 3.066 ns at u_viterbi.g_acs[17].u_acs.metric[4]_reg/CLK, earliest
     2.701 ns at u_demapper.partial_iq[0][35]_reg/CLK, skew 0.365 ns
   tt: clock pin slew 0.1229 ns at u_viterbi.g_acs[48].u_acs.metric[8]_reg/CLK, 0 pins over 0.1430 ns
   ff: 5310 clock pins, insertion 1.142 ns, skew 0.187 ns

The 22 feeds left under the window lie 0.01 to 0.12 ns below it. Each of them
is either more than 300 um from its driver and short of the 0.195 ns that
justifies a receiver, or would pass the ceiling with the smallest cell.

.. list-table::
   :header-rows: 1

   * - figure (tree stage, ss)
     - cts-17 (signoff-12)
     - cts-25
   * - insertion
     - 3.335 ns
     - 3.066 ns
   * - skew
     - 0.332 ns
     - 0.365 ns
   * - latest register
     - delayed, 3.326 ns
     - undelayed, 3.066 ns (latest delayed 3.025 ns)
   * - delay cells (receivers, clkbuf_2, s25, s18, s50)
     - 298 (150, 78, 54, 0, 16)
     - 249 (26, 130, 56, 25, 12); cts-27: 289 (126, 103, 26, 28, 6)
   * - clock power, ``report_power`` at tt with default activity
     - 16.5 mW
     - 14.9 mW (cts-27: 16.1 mW)
   * - setup and hold after the stage's repair
     - +0.072 and +0.102 ns
     - +0.051 and +0.100 ns

Stops
-----

The stops now take off the largest differences that extraction has added,
0.182 ns of insertion and 0.197 ns of skew in signoff-12, rounded up to 0.19
and 0.20 ns. ``scripts/check_clock.tcl`` with those margins:

.. code-block:: none

   cts-17's tree database
   ss: 5310 clock pins, insertion 3.335 ns at u_combiner.u_bank1.read_data[16]_reg/CLK, earliest 3.004 ns
     at u_viterbi.g_acs[50].u_acs.metric[12]_reg/CLK, skew 0.332 ns
   FAIL insertion 3.335 ns over 3.310 ns
   cts-17's trunk database, before the balance
   ss: 5310 clock pins, insertion 3.255 ns at u_viterbi.g_acs[48].u_acs.metric[8]_reg/CLK, earliest
     1.269 ns at u_core_reset.stage2_reg_reg/CLK, skew 1.986 ns
   FAIL skew 1.986 ns over 0.400 ns

Global-route parasitics
-----------------------

We estimated cts-17's tree on the parasitics of a global route of its placed
cells (the routing stage's layer settings, 74 s, no overflow) and compared it
stage by stage with the placement estimate and with sign-off's extraction of
signoff-12. Arrivals at ss, derate in:

.. list-table::
   :header-rows: 1

   * - path, part
     - extraction less placement estimate
     - extraction less global-route estimate
   * - latest register (delayed), port to branch buffer
     - +0.008 ns
     - -0.276 ns
   * - latest register (delayed), below the branch buffer
     - +0.184 ns
     - +0.017 ns
   * - latest undelayed ACS register, port to branch buffer
     - +0.054 ns
     - -0.286 ns
   * - latest undelayed ACS register, below the branch buffer
     - +0.123 ns
     - -0.008 ns
   * - insertion of the whole tree
     - +0.182 ns (3.335 against 3.517)
     - -0.268 ns (3.785)
   * - skew of the whole tree
     - +0.198 ns
     - +0.008 ns

The global route narrows the lower tree but overstates the trunk: e's net came
out at 0.396 pF of wire against 0.259 pF extracted, and the slew at c's input
at 0.636 ns against 0.454 ns. The estimate seems to ignore the trunk's
double-width rule, which we did not confirm. Its skew figure matches only
because every extreme pin reads 0.21 to 0.31 ns high. So the balance stays on
placement parasitics, and the margins carry the difference. The lower tree's
difference is larger on the delayed path (0.184 against 0.123 ns), and that
difference sets the window's ceiling. The same run measured the delay cells as
placed (mean at ss): receiver 0.259 ns, clkbuf_2 0.191 ns, clkdlybuf4s25_1
0.514 ns and clkdlybuf4s50_1 0.847 ns, which are the balance's figures now.

Through routing
---------------

route-19 took cts-25's tree through the routing stage at 8 threads (the tree
databases at 4 and 8 threads were identical), and we extracted its routed
database at every corner with the flow's extraction (``make eco``'s, not
sign-off's run) and ran ``scripts/check_clock.tcl`` on it.

.. list-table::
   :header-rows: 1

   * - figure
     - route-17 (signoff-12)
     - route-19
   * - slew violators after repair rounds 1, 2 and 3 (global route, ss)
     - 67, 13, 16
     - 20, 11, 11
   * - nets with a detour, over their spanning tree
     - 45, 35
     - 35, 25
   * - clock nets over the antenna rule after the detailed route, twice
     - 6, 6
     - 19, 18
   * - diodes on clock nets, most on one net
     - 6, 1
     - 27, 3
   * - insertion and skew at ss, extracted
     - 3.517 and 0.529 ns
     - 3.269 and 0.462 ns
   * - insertion and skew at tt and ff, extracted
     - 1.973 and 0.292, 1.307 and 0.190 ns
     - 1.811 and 0.260, 1.201 and 0.174 ns
   * - clock pin slew at tt, extracted
     - 122.41 ps
     - 118.6 ps
   * - setup at ss and hold at ff, extracted
     - +0.044 and +0.073 ns (sign-off)
     - +0.012 and +0.048 ns
   * - slew pins at ss, extracted
     - 11 (signal)
     - 2 signal and 5 clock: ``clock_trunk_b``, ``c``, ``g``, ``j`` and ``i``
       at 0.52 to 0.54 ns

Extraction added 0.203 ns of insertion and 0.097 ns of skew to the tree
stage's figures. Two things failed. The branch nets of feeds within 300 um of
their buffer ended on delay cells, and 18 clock nets carried diodes, up to 3 on
``clock_branch_c_0_out`` (four clkbuf_2 at 153 to 268 um) and on
``clock_branch_d_4_out`` (five delay cells at 46 to 210 um). And the three
extra loads on e's line lifted its slew over the limit at every repeater on
it. So every chain starts with a receiver again (cts-26: insertion 3.077 ns,
skew 0.366 ns, 266 cells), and the far arms went back on b and c (cts-27).

.. code-block:: none

   cts-27, signoff-12's placement
   latest delayed register at ss: 3.195 ns at u_fc_decoder.operand_message[14]_reg/CLK below clock_tap_control_9
   latest undelayed register at ss: 3.254 ns at u_viterbi.g_acs[48].u_acs.metric[8]_reg/CLK below
     u_viterbi.u_acs_clock_gate.u_gate_clone7
   ss: 5310 clock pins, insertion 3.254 ns at u_viterbi.g_acs[48].u_acs.metric[8]_reg/CLK, earliest 2.897 ns
     at u_config.register_slot[6].staged_word[3]_reg/CLK, skew 0.357 ns
   tt: clock pin slew 0.1229 ns at u_viterbi.g_acs[48].u_acs.metric[8]_reg/CLK, 0 pins over 0.1430 ns

cts-27 places 289 delay cells (126 receivers, 103 clkbuf_2, 28 clkdlybuf4s18_1,
26 s25_1 and 6 s50_1), and the clock group of ``report_power`` reads 16.1 mW.
It is the tree of signoff-13.

Not checked
-----------

cts-26 and cts-27 were not routed on their own: signoff-13's whole run is the
first route of cts-27. Hold at ff was read only after the stage's repair, not
per window setting.
