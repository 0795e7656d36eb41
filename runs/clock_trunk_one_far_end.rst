Clock trunk with one far end per net
====================================

In signoff-13 the tree stage read 3.254 ns of insertion and 0.357 ns of skew
at ss, and the final layout 3.792 and 0.841 ns. Repeater e's net drove two far
loads, b at (950, 480) and c at (1500, 500), both in the channel between the
copy bank rows. The detailed route served them as two separate paths from the
pin, 3,885 um of wire on a planned 1,960 um, and b and c saw 0.72 and 0.75 ns
of slew. c's net had two far loads as well (h and k). This round rebuilt the
trunk so that no net has two far ends and none runs in the channel, and added
stops for both cases in the trunk and routing stages.

Trunk
-----

Three clkbuf_16 repeaters sit at the pin. w runs up the west edge to d, now at
(300, 1000) so that the demapper gate that sat on b's far branch, 812 um from b's
new place, is 568 um from d. m runs along the strip below the lower copy banks
and up their column gap to b at (1080, 400), the gap's north end, with f
behind it through the crossing and the upper gap. From the gap's south mouth,
where the plan's example put b, some of the channel's clock gates would have
been 600 to 700 um from their branch buffer, over the 590 um that the
antenna rule allows a gate. e runs along the same strip to the south-east corner of
copy bank 3, where ch and ck sit side by side, ch driving h and ck driving k
and nine feeds of its own. From the trunk stage's report (cts-28, trial tr1,
placement of signoff-13, 4 threads):

.. code-block:: none

   trunk net              driver  far end      near loads  planned (um)  slew at ss (ns) x1.00  x1.25  far end input (ns)
   clock_trunk_w_out      w       d                     2          1279                  0.325  0.393               0.616
   clock_trunk_m_out      m       b                     0          1442                  0.338  0.416               0.628
   clock_trunk_e_out      e       ck,ch                 0          1599                  0.384  0.470               0.665
   clock_trunk_b_out      b       f                     7           955                  0.313  0.363               1.203
   clock_trunk_ch_out     ch      h                     0          1368                  0.323  0.396               1.272
   clock_trunk_ck_out     ck      k                     2          1052                  0.281  0.334               1.233

.. list-table:: Repeater inputs and latest feeds at ss, placement parasitics
   :header-rows: 1

   * - repeater
     - input, cts-27 (ns)
     - latest feed, cts-27 (ns)
     - input, cts-28 (ns)
     - latest feed, cts-28 (ns)
   * - w
     - 0.081
     - 0.964
     - 0.115
     - 1.036
   * - b
     - 0.670
     - 1.714
     - 0.628
     - 1.694
   * - c (cts-27), ck (cts-28)
     - 0.675
     - 1.831
     - 0.665
     - 1.675
   * - d
     - 0.549
     - 1.359
     - 0.616
     - 1.420
   * - f
     - 1.263
     - 1.945
     - 1.203
     - 1.903
   * - h
     - 1.355
     - 2.223
     - 1.272
     - 2.115
   * - k
     - 1.353
     - 2.262
     - 1.233
     - 2.123

The pin's three loads took w's input from 0.081 to 0.115 ns. h and k, which
set the latest feed, came 0.083 and 0.120 ns earlier.

The trunk stage now stops on a trunk net with far loads at more than one
place, on a planned path through the channel or a macro's top-edge grid row,
on a planned slew at ss of 0.5 ns or more with the clock wire's resistance and
capacitance at 1.25 times, and on h or k later than 1.355 ns. ``make
trunk-test`` runs the stage on cts-27's trunk, where every one of them fails:

.. code-block:: none

   FLOW FAIL: clock trunk stops:
   clock_trunk_b: its planned path crosses the channel above COPY2
   clock_trunk_b: its planned path crosses the top edge of COPY2
   clock_trunk_c: its planned path crosses the channel above COPY3
   ...
   clock_trunk_e_out: far loads clock_trunk_c, clock_trunk_b at more than one place
   clock_trunk_c_out: far loads clock_trunk_k, clock_trunk_h at more than one place
   clock_trunk_e_out: slew at ss 0.572 ns at 1.25 times its planned 1960 um, limit 0.5 ns
   clock_trunk_h: input at 1.3555 ns at ss, later than 1.355 ns

h's input in cts-27 is 1.3555 ns, so that stop trips by half a picosecond. On
this trunk it is the only one that a small change would have left passing.

Balance
-------

With the latest feeds earlier, cts-28's balance left 42 feeds below its
window and read 0.429 ns of skew at ss, over the tree stage's 0.40 ns stop.
The earliest register, ``u_fc_decoder.merge_single[3]_reg``, sat below
``clock_tap_control_8`` at a mean of 2.756 ns. A receiver goes in only if its
0.26 ns leaves the feed's latest register under the ceiling (3.051 ns here),
and it was held back further, to feeds at least 0.195 ns below the window's
centre. That second condition kept every feed between 2.753 and 2.883 ns where
it was. With the receiver placed wherever it stays under the ceiling (cts-29,
trial tr2):

.. list-table::
   :header-rows: 1

   * - run
     - below the window
     - delay cells
     - insertion / skew at ss (ns)
     - tt (ns)
     - ff (ns)
   * - cts-27
     -
     - 289
     - 3.254 / 0.357
     - 1.779 / 0.204
     - 1.190 / 0.152
   * - cts-28
     - 42
     - 236
     - 3.111 / 0.429 (stop)
     - 1.713 / 0.241
     - 1.147 / 0.173
   * - cts-29
     - 34
     - 244
     - 3.111 / 0.344
     - 1.713 / 0.214
     - 1.147 / 0.155

cts-29's latest delayed register reads 3.051 ns against 3.111 ns undelayed,
the clock pins 122.9 ps at tt, and the clock group of ``report_power`` at tt
16.1 mW as in cts-27.

Routing
-------

The routing stage compares each trunk net's routed length with its planned
length, the rectilinear spanning tree over its cells, and stops above 1.25
times, naming the net. On signoff-13's routed database it stops:

.. code-block:: none

   trunk net                planned (um)  routed (um)  ratio
   clock_trunk_w_out                1193         1182   0.99
   clock_trunk_b_out                 869          948   1.09
   clock_trunk_e_out                1960         3885   1.98
   clock_trunk_c_out                1226         1172   0.96
   FLOW FAIL: trunk nets routed over 1.25 times their planned length:
   clock_trunk_e_out: 3885 um routed on 1960 um planned (1.98 times)

In route-23 and in signoff-14's route-24 every trunk net came out within 1.01
times its plan (record *Whole run of the sixth round*), so the stop did not
trip, and the trunk nets were not routed in a session of their own or held as
special wires.

The second global route on congestion is gone. Its region adjustment of 0 at
the SRAM top-edge rows wrapped the router's capacities (964 GRT-0114 underflow
warnings, and 31,976,562 met2 tracks after derating against 456,872 without
it), and an adjustment of 0.1, or a region over the free part of the row
alone, gave the same. signoff-13's clean third route rested on those wrapped
capacities. Whether they also sent ``clock_trunk_e_out`` round in its detailed
route was not traced. route-23 and route-24 ended every whole global route
without overflow and without the adjustment.
