plrx design plan
================

plrx is the HomePlug 1.0 receive decoder of the powerline-to-Ethernet bridge,
moved from IHP SG13G2 to sky130_fd_sc_hd at an 80 MHz core clock. It holds an
input FIFO, a differential demapper, a ROBO copy combiner, a K=7 Viterbi
decoder with 64 add-compare-select (ACS) units, a frame-control decoder, a
configuration handler and an output stage, with seven 256x32 SRAMs. The IHP
build is kept as a synthesized reference from the same RTL. Only the memory
and clock-gate wrappers differ between the two builds. What the ports and
registers do is in *plrx interface specification*, and this plan covers how the
block is built.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - job
   * - ``u_bin_fifo``
     - ``plrx_bin_fifo``
     - both
     - 64 x 32-bit asynchronous FIFO with Gray pointers and the reset handshake
   * - ``u_demapper``
     - ``plrx_demapper``
     - ``clk``
     - bin acceptance, frame tracking, differential product, weights, soft values
   * - ``u_combiner``
     - ``plrx_combiner``
     - ``clk``
     - four copy banks, deinterleaving, ROBO sums, read credit
   * - ``u_viterbi``
     - ``plrx_viterbi``, ``plrx_acs``, ``plrx_traceback``
     - ``clk``
     - depuncturing, 64 ACS units, survivor ring, chunked traceback, payload bytes
   * - ``u_fc_decoder``
     - ``plrx_fc_decoder``
     - ``clk``
     - repetition sums and min-sum decoding of the frame-control word
   * - ``u_config``
     - ``plrx_config``
     - ``clk``
     - command packets, registers, counters, readback
   * - ``u_output``
     - ``plrx_output``
     - ``clk``
     - byte arbitration onto ``dec_``
   * - ``u_core_reset``
     - ``plrx_reset_sync``
     - ``clk``
     - release of ``rst_n``

The wrappers are ``plrx_sram_sp``, ``plrx_sram_2p``, ``plrx_clock_gate``,
``plrx_sync`` and ``plrx_reset_sync``. The sky130 versions are in rtl/sky130/
and the IHP versions in rtl/ihp/. Only ``plrx_sram_sp``, ``plrx_sram_2p`` and
``plrx_clock_gate`` differ between the kits, and ``plrx_sync`` and
``plrx_reset_sync`` are kept in rtl/ and shared.

Data flow
---------

A symbol's bins cross into ``clk`` through the FIFO. The demapper starts taking
a symbol once 40 bins are queued, or once bins are queued and the count has not
grown for 16 cycles. The front end delivers at most 0.625 bins per core cycle,
so 40 queued bins cover the 31.5 bins that the rate difference needs over 84
cycles plus the pointer synchronizer lag, and the demapper then runs one
carrier per cycle without a gap. The demapper addresses the bin memory from
its own carrier counter and reads the previous bin and weight of carrier ``k``
at the head of its pipeline and writes the new ones at its end, so a read and a
write of one address are a symbol apart. When a symbol restarts at carrier 0
after a partial one, the demapper waits until its pipeline is empty before the
first read, so that no read meets a pending write of the same carrier.

Frame-control values go to the frame-control decoder and payload values to the
combiner, which writes them into the copy banks with byte masks. Each bank has
two halves of 128 words, and half ``h`` of all four banks together is slot
``h``. A slot holds one DBPSK or DQPSK symbol (84 or 168 values spread over the
four banks) or one ROBO block (copy ``c`` in bank ``c``). The demapper fills one
slot while the combiner reads the other.

In DBPSK and DQPSK the combiner writes each value at its deinterleaved position
``p``. Position ``p`` (row ``r`` = p div 12, column ``c`` = p mod 12) goes to
bank (r + c) mod 4, at index ``q`` = p div 4 in that bank, word 128h + q div 4
and byte lane q mod 4. Every aligned group of four positions then lies in four
different banks at the same word and lane, so one read of all four banks gives
four values in order (value ``j`` of group ``g`` comes from bank
(g div 3 + j) mod 4). A DQPSK carrier's two values lie in one column at rows
``r`` and ``r`` + 1 (R = 14 is even, so a pair never straddles two columns),
which are different banks, so a carrier is always written in one cycle.
The reference model asserts this over both tables.

In ROBO the combiner writes copy ``c`` in bank ``c`` at index ``v`` (the slot
number), and reads the four banks in parallel at the four copies' slots for
each position, one combined value per cycle.

A bank does one access a cycle and a write wins, so a read waits. Once issued,
a read reaches the Viterbi input through a fixed pipeline of four cycles:
address register, SRAM read and data register at the macro, select or sum, and
saturation. The combiner issues a read only when the Viterbi input queue has
room for every group in flight, so the read pipeline never stalls.

The Viterbi decoder depunctures the stream and takes one trellis step a cycle
with 64 ACS units. Path metrics use modulo arithmetic, so no renormalization
enters the recursion. The compare uses the difference of the two path metrics
and the difference of the two branch metrics computed a stage earlier, so it
does not wait for the sums. Each step writes 64 decision bits at the step
number modulo 256, states 0 to 31 to ``u_survivor_low`` and 32 to 63 to
``u_survivor_high``. The traceback reads both banks on their read ports, one
step a cycle, and selects the decision of its current state. A chunk reads at
most 127 steps and releases up to 121 bits into a 128-bit reversal register,
from which payload bytes go to the output stage. The ACS array writes step
``g`` only while ``g`` is less than 256 steps ahead of the oldest step that the
traceback still needs, so a write never meets a read of the same address and
never overwrites a needed step.

In the DQPSK 3/4 workload a symbol gives 168 coded values and 126 steps. The
demapper time is about 92 cycles (84 carriers and an 8-stage pipeline). The
decoder time is about 135 cycles (126 steps, the read pipeline and the ACS
pipeline). With 32 ACS units a step would take two cycles and the decoder time
would be about 260, over the 200-cycle target, so ``N_ACS`` is 64.

Unit interfaces
---------------

Signals are named from the receiving unit's point of view in the RTL. All are
synchronous to ``clk`` except the FIFO's write side. Every handshake is
valid/ready unless the table says otherwise.

.. list-table:: ``u_bin_fifo`` to ``u_demapper``
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``queue_valid``
     - 1
     - the head entry is valid (a registered output)
   * - ``queue_data``
     - 32
     - the head entry, in ``bin_data`` format
   * - ``queue_pop``
     - 1
     - from the demapper: take the head entry in this cycle
   * - ``queue_level``
     - 7
     - entries queued, as the read side sees them (0 to 64)
   * - ``frontend_reset``
     - 1
     - high while the read side sees the front end in reset or still leaving
       it; the queue is empty meanwhile

.. list-table:: ``u_config`` to ``u_demapper`` and the event lines back
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``setting_mode``
     - 2
     - committed ``MODE[1:0]``
   * - ``setting_rate``
     - 1
     - committed ``MODE[4]``
   * - ``setting_tonemap``
     - 84
     - committed tone map, bit ``k`` for carrier ``k``
   * - ``setting_shift``
     - 5
     - committed ``SHIFT[4:0]``
   * - ``event_dropped``
     - 1
     - pulse: one bin dropped
   * - ``event_frame_started``
     - 1
     - pulse: a frame started
   * - ``event_frame_aborted``
     - 1
     - pulse: a frame was closed as aborted
   * - ``demap_time_valid``, ``demap_time``
     - 1, 16
     - pulse with the demapper time of a completed symbol
   * - ``decode_time_valid``, ``decode_time``
     - 1, 16
     - from ``u_viterbi``: pulse with the decoder time of a completed slot

.. list-table:: ``u_demapper`` to ``u_fc_decoder``
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``fc_valid``
     - 1
     - a frame-control soft value, no ready (the decoder always takes it)
   * - ``fc_value``
     - 8
     - the value, in order ``t`` = 0 to 335
   * - ``fc_abort``
     - 1
     - pulse: the frame closed before value 335, discard the sums
   * - ``fc_idle``
     - 1
     - from the decoder: its sums are free and it holds no word, so a frame
       may start

The demapper holds a start bin in the queue until ``fc_idle`` is high. The
frame-control decoder is then never asked to take a second frame while it
still holds a word, so back-pressure from ``dec_ready`` reaches the bins
through it too.

.. list-table:: ``u_demapper`` to ``u_combiner``
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``soft_valid``
     - 1
     - soft values of one carrier, no ready once the symbol has started
   * - ``soft_pair``
     - 1
     - two values (DQPSK), else one
   * - ``soft_value0``, ``soft_value1``
     - 8, 8
     - the values, for slots ``soft_slot`` and ``soft_slot`` + 1
   * - ``soft_slot``
     - 8
     - slot number ``v`` of the first value
   * - ``symbol_start``
     - 1
     - with the first values of a payload symbol; the descriptor below is valid
   * - ``symbol_end``
     - 1
     - with the last values of a payload symbol
   * - ``symbol_mode``, ``symbol_rate``
     - 2, 1
     - the frame's modulation and rate
   * - ``symbol_copy``
     - 2
     - ROBO copy number (payload symbol number modulo 4)
   * - ``symbol_first``
     - 1
     - the frame's first payload symbol
   * - ``symbol_room``
     - 1
     - from the combiner: a payload symbol may start now
   * - ``close_valid``, ``close_status``
     - 1, 8
     - the frame ends, with its status byte (``robo_partial`` left 0)
   * - ``close_ready``
     - 1
     - from the combiner: a close can be queued now

The demapper checks ``symbol_room`` before it takes carrier 0 of a payload
symbol from the queue, and ``close_ready`` before it closes a frame. A close
of a frame whose frame-control values were all sent also waits for
``fc_idle``, so the frame-control word is with the output stage before the
status byte can follow it. A close
always follows the frame's last values. At a close the combiner discards the
complete copies of an incomplete ROBO block and sets ``robo_partial``.

.. list-table:: ``u_combiner`` to ``u_viterbi``
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``group_valid``
     - 1
     - a group of coded values or a close, no ready (credit below)
   * - ``group_count``
     - 3
     - values in the group, 1 to 4 (0 with a close)
   * - ``group_values``
     - 32
     - values in coded order, value 0 in bits 7:0
   * - ``group_first``
     - 1
     - the group starts a frame's payload (metrics and puncturing restart)
   * - ``group_slot_start``, ``group_slot_end``
     - 1, 1
     - first and last group of a slot (for the decoder time)
   * - ``group_rate``
     - 1
     - rate 3/4
   * - ``group_close``, ``group_status``
     - 1, 8
     - the frame ends here, with its status byte
   * - ``group_space``
     - 4
     - from the Viterbi: free group entries in its input queue (8 deep)

.. list-table:: byte sources to ``u_output``
   :header-rows: 1

   * - source
     - signals
     - tags
   * - ``u_config``
     - ``readback_valid``, ``readback_data``, ``readback_last``, ``readback_ready``
     - 2
   * - ``u_fc_decoder``
     - ``word_valid``, ``word_data``, ``word_last``, ``word_ready``
     - 1
   * - ``u_viterbi``
     - ``payload_valid``, ``payload_data``, ``payload_tag``, ``payload_last``,
       ``payload_ready``
     - 0 and 3

Every unit with a gated clock takes ``test_enable`` (``scan_en``) for its
``plrx_clock_gate`` instances.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - role
     - wrapper
     - IHP macro
     - sky130 ports used
   * - ``u_combiner/u_bank0`` to ``u_bank3``
     - copy banks, soft values four to a word
     - ``plrx_sram_sp``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - port 0 read or write, port 1 off
   * - ``u_viterbi/u_survivor_low``, ``u_survivor_high``
     - decisions of states 0 to 31 and 32 to 63
     - ``plrx_sram_2p``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - port 0 write, port 1 read
   * - ``u_demapper/u_bin_memory``
     - previous bin (I in 31:20, Q in 19:8) and weight (7:0) per carrier
     - ``plrx_sram_2p``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - port 0 write, port 1 read

The sky130 macro is sky130_sram_1kbyte_1rw1r_32x256_8 in every role, and the
macro inside each wrapper is ``u_macro``. Both wrappers give read data from a
register two cycles after the cycle in which the read is requested, in both
builds. The data register loads only in the cycle after a read and holds its
value until the next read. This matters because the sky130 model drives
unknown data after every rising edge while the IHP macro holds its output, so
a register that loaded every cycle would make the two builds differ after any
stall. The sky130 macro drives read data after the falling edge, so a read has
half a cycle, and the data register sits at the macro's pins with only its
load enable in front. A write and a read of one address in one cycle never
happen by design, and the sky130 wrapper asserts it in simulation.

The sky130 macro has a typical Liberty view only, so it gets a 10% derate, and
every timing figure that involves it is an estimate. Its 0.04 ns input-slew
limit is met by no cell and is listed as a macro-pin exception with that
reason. Its LEF has no antenna gate area, so the flow reads a run-time copy
that adds it.

Clocks, resets and test
-----------------------

``clk`` and ``fe_clk`` are asynchronous. The only crossing is the input FIFO:
Gray pointers through two-stage synchronizers, FIFO words qualified by the
synchronized pointer, and two status flags of the reset handshake through
two-stage synchronizers. The crossings carry ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, 12.5 ns on paths
launched by ``fe_clk`` and 10 ns on paths launched by ``clk``. The read pointer
changes at most every 12.5 ns, so a 10 ns bound keeps two of its changes from
being in flight at once. There are no generated clocks.

``rst_n`` is asserted asynchronously in the core and released through
``u_core_reset``, whose output ``core_reset_n`` resets every core register,
the FIFO's read side included. The FIFO's write side has no asynchronous
reset. ``fe_rst_n`` reaches it only through the two-stage synchronizer
``u_write_reset_sync``, assertion included, because the write pointer must
never change between ``fe_clk`` edges while the read side still reads it. The
handshake uses two flags:

.. list-table::
   :header-rows: 1

   * - flag
     - side
     - value
     - seen by the other side through
   * - ``write_busy``
     - write (``fe_clk``)
     - the synchronized front-end reset
     - ``u_write_busy_sync``
   * - ``read_busy``
     - read (``clk``)
     - 1 during a core reset, else the synchronized ``write_busy``
     - ``u_read_busy_sync``

The write side lowers ``bin_ready`` while its own reset or ``read_busy`` is
seen, and clears its pointer while ``read_busy`` is seen. The read side clears
its pointer and holds ``queue_valid`` low while ``write_busy`` is seen (and
asynchronously at a core reset), and drives ``frontend_reset`` from
``read_busy``. So each pointer returns to 0 only while the other side ignores
it, and neither side ever reads a pointer that jumps. ``bin_ready`` rises again
only when the write side sees ``read_busy`` fall, after both pointers are 0.
The round trip is two synchronizers each way, about 6 ``fe_clk`` and 6 ``clk``
cycles, well inside the 400 ns minimum reset length. After a core reset
falls, the write side takes bins up to and including the ``fe_clk`` edge at
which ``bin_ready`` falls, and those bins are discarded with the queue.

.. list-table:: ``u_bin_fifo`` registers on the crossing
   :header-rows: 1

   * - register
     - clock
     - synchronizer
     - bound
   * - ``write_gray[6:0]``
     - ``fe_clk``
     - ``u_write_gray_sync`` (``clk``)
     - 12.5 ns
   * - ``memory`` (64 x 32)
     - ``fe_clk``
     - qualified by ``u_write_gray_sync``, read into ``head_data``
     - 12.5 ns
   * - ``write_busy``
     - ``fe_clk``
     - ``u_write_busy_sync`` (``clk``)
     - 12.5 ns
   * - ``read_gray[6:0]``
     - ``clk``
     - ``u_read_gray_sync`` (``fe_clk``)
     - 10 ns
   * - ``read_busy``
     - ``clk``
     - ``u_read_busy_sync`` (``fe_clk``)
     - 10 ns

Each synchronizer is a ``plrx_sync`` instance whose two stages are
``stage1_reg`` and ``stage2_reg``.

Scan is full scan with eight chains of balanced length, stitched by placement,
none mixing the two clocks and none ending on a synchronizer's first stage.
After stitching, each chain's ``scan_in`` and ``scan_out`` move to the edge
point nearest the register that they reach, clear of the ``bin_``, ``cmd_``
and ``dec_`` pin groups and of any stretch of edge behind a macro, and every
scan port, ``scan_en`` included, gets a port buffer beside it.
``scan_mode`` is static and bypasses every reset synchronizer. ``scan_en``
drives the test enable of every clock gate. In mode ``shift`` both clocks run at
50 ns. Clock gates are explicit ``plrx_clock_gate`` instances on the ACS array,
the traceback, the frame-control decoder, the demapper, the combiner's
datapath and the configuration registers (32 gates in all). They map to sky130_fd_sc_hd__sdlclkp and to the IHP kit's
sg13g2_slgcp_1.

Timing budget
-------------

At ss, 1.60 V, 100 C the core period of 12.5 ns loses 0.4 ns of uncertainty,
up to 0.6 ns of skew, about 0.25 ns of 5% derate on the clock paths that two
registers do not share, 0.8 ns of clock-to-output of a scan flop and 0.5 ns of
setup with the scan mux. With 5% derate on the logic this leaves about 9.5 ns
of logic and wire a stage. A sky130 full adder or 4-input mux takes about
1.2 ns at this corner. The ACS recurrence (one 14-bit add, a compare on the
metric difference and a select) is the longest planned stage. At placement the
clocks are still ideal, so the flow adds 0.85 ns of setup uncertainty for the
tree's skew and clock-path derate. The target there is a worst setup slack no
worse than -0.625 ns (5% of the period).

Core clock insertion must stay at or under 3.5 ns and skew at or under 0.6 ns
at every corner. The tree stage builds and balances the tree on placement
parasitics, and then checks insertion and skew at every corner on them
(``make cts`` runs ``scripts/check_clock.tcl`` on ``cts.odb``) against the
limits less a margin. The margins are the largest differences that the
extraction of a routed layout has added to the tree stage's figures so far,
rounded up. In release 1.0 that was 0.045 ns of insertion and 0.100 ns of skew
at ss. In signoff-12 it was 0.182 ns and 0.197 ns, almost all of it below the
branch buffers (taps, their nets and the leaves), which every feed has. So the
margins are 0.19 ns and 0.20 ns, and the tree stage stops above 3.31 ns of
insertion or 0.40 ns of skew. The insertion stop fails on cts-17 (3.335 ns)
and the skew stop on its trunk before the balance (1.986 ns). Estimating the
tree on global-route parasitics did not narrow the difference: on cts-17 it
read 3.785 ns of insertion, 0.268 ns over the extraction, because the trunk's
wide nets came out with 0.396 pF against 0.259 pF extracted (record *Two-sided
latency balance*). In route-10 the extraction added 0.32 ns and 0.45 ns, nearly all of it
on one branch net through the crossing of the column gap and the channel,
which the trunk of section Clocks now avoids. The same check reads the slew at
every clock pin at tt and stops above 143 ps, which is the 150 ps limit less
the 6.5 ps by which the estimate fell short of the extraction at the ACS
registers in signoff-10.

Clocks
------

The clock enters at the south-west corner, and the farthest registers, in the
ACS array and on the survivor banks' read side, are about 3.5 mm away along
the rows. A clkbuf_16 stage costs 0.35 to 0.7 ns at ss, depending on its wire,
and a clock gate with its leaf about 0.9 ns, so the tree of ``clk`` is built
by script (``flow/plrx/trunk.tcl``) with the fewest levels that the distance
allows. The requirements fix the entry, so the room under the insertion cap is
won inside the tree.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - placed
   * - trunk
     - clkbuf_16 ``clock_trunk_w``, ``_m`` and ``_e`` at the pin. w drives
       d, m drives b, and e drives ch and ck. b drives f, ch drives h and ck
       drives k
     - pin, pin, pin, west edge below the bin memory (300, 1000), north end
       of the lower banks' column gap (1080, 400), north of the bank group
       (1000, 1200), side by side at copy bank 3's south-east corner (1615,
       15) and (1630, 15), ACS array (1950, 1050), beside the configuration
       handler and the traceback (2004, 650)
   * - branch
     - clkbuf_16 ``clock_branch_*``, at most eight feeds each within 350 um
     - 30 um from its repeater, towards its feeds
   * - feed
     - a clock gate (sdlclkp_4) or a tap (clkbuf_16)
     - at the centre of its cluster of at most 64 registers and 300 um
   * - leaf
     - clkbuf_8 ``clock_leaf_*``, at most 12 registers within 80 um
     - at the centre of its registers, or below a gate on the way to that
       centre, at most 50 um from the gate

The RTL has one ``plrx_clock_gate`` for each enable. A gate with more than 64
registers is cloned in layout, one copy (``<gate>_clone<n>``) for each cluster,
each copy on the same enable and test enable. Every SRAM has a tap of its own.
Each feed goes to the nearest repeater that takes feeds (all but m, e and
ch). Feeds
near the entry would arrive up to 1 ns early, so after the tree is placed they
get clock delay cells in front of them (``flow/plrx/cts.tcl``).
The tree builder builds only the tree of ``fe_clk``, whose registers lie
within 0.6 mm of its pin.

Latency balance
~~~~~~~~~~~~~~~

The balance is two-sided. Each round measures every feed in place at ss on
placement parasitics (the mean and the latest arrival of the registers and
SRAM pins below it) and every delay cell's delay as placed. A feed outside its
window gets a new chain, chosen from clkdlybuf4s50_1, s25_1 and s18_1, which
share one footprint, and clkbuf_2, at their delays as placed and scaled by how
the feed's present cells ran against their listed delays. Cells are swapped in
place where they can be, and added or removed otherwise. Eight rounds at most
are run, and the last one only takes delay off, since every legalization moves
cells a little and a cell added then would not be measured again. Every chain
starts with a clkbuf_16 receiver, placed in a round of its own, so that the
branch net ends on a large gate. The receiver takes about 0.26 ns, so it goes
in wherever it leaves the feed's latest register under the ceiling, even if
the feed's mean then lands above the window's centre. Held to the centre, it
left every feed between 0.19 and 0.32 ns under the latest feed's mean where it
was, and cts-28 stopped on 0.429 ns of skew with 42 feeds below the window. In route-19 the branch nets of feeds within
300 um of their buffer ended on delay cells, and 19 clock nets were over the
antenna rule after the detailed route, 18 of them with diodes (3 at most on
one). In signoff-12 the balance counted the receivers at 0.15 ns, though they
took 0.26 ns as placed, and it only ever added cells, so the latest register
was a delayed one at 3.326 ns against an aim of 3.217 ns.

The window is set from three figures of signoff-12:

* Its top. No delayed register may set the insertion, so the latest register
  of a delayed feed must stay under the latest register of all by the extra
  difference that extraction gives a delayed path. Below the branch buffers
  the latest delayed path gained 0.184 ns and the latest undelayed ACS path
  0.123 ns, so the ceiling is 0.06 ns under the latest register.
* Its depth. A feed moved down by ``D`` at ss moves about 0.37 ``D`` at ff
  (1.307 against 3.517 ns of insertion), and the worst hold slack at ff was
  0.073 ns, so ``D`` stays under 0.197 ns. The bottom is 0.19 ns under the
  latest feed's mean.
* The skew stop. With the latest register about 0.03 ns over the latest
  feed's mean and a feed's earliest register about 0.04 ns under its mean, a
  feed at the bottom gives 0.26 ns of skew on the estimate, inside the
  0.40 ns stop. The skew alone would allow a depth of about 0.33 ns.

The smallest changes are about 0.08 ns (s25_1 to s18_1) and 0.19 ns
(clkbuf_2), so a feed just under the bottom can stay there, and the stage
reports each feed outside its window (34 in cts-29, the earliest register
0.344 ns before the latest). It stops when the latest delayed
register at ss is later than the latest undelayed one (seen on cts-20 to
cts-23). In cts-27 the balance placed 289 delay cells (126 receivers), against
298 (150) in signoff-12. The latest delayed register read 3.195 ns and the
latest undelayed one 3.254 ns, with 3.254 ns of insertion and 0.357 ns of skew
at ss. The clock group of ``report_power`` at tt, with the tool's default
activity, fell from 16.5 to 16.1 mW. On the rebuilt trunk (cts-29) the balance
placed 244 delay cells, the latest delayed register reads 3.051 ns against
3.111 ns, and the clock group stays at 16.1 mW.

Trunk nets
~~~~~~~~~~

Each trunk net ends at one place, where one repeater or two side by side take
it, and its branch buffers sit within 100 um of either end. A net with two far
loads can be routed as two separate paths from its driver: in signoff-13 the
detailed route took repeater e's net to b and c that way, 3,885 um of wire on
a planned 1,960 um, with 0.75 ns of slew at ss. Two repeaters side by side at
a far end each drive one far arm, so ch and ck keep the reach that c driving
both h and k gave, without a repeater in series (one in series cost 0.395 ns
at ss in cts-13).

The trunk runs where the congestion maps show free routing space, up the
core's west edge and along the strip below the lower copy banks, which is
about 58 met3 tracks high and had no overflow in route-17. No repeater and no
planned path lies in the channel between the bank rows (its crossing with the
column gap is left free) or in the global-route grid row on a macro's top
edge, where every overflow of the routing stage so far has been. b sits at the
north end of the lower banks' column gap rather than at its south mouth,
because from the mouth several of the channel's clock gates would lie 600 to
780 um from their branch buffer, over the 590 um that a gate may hang there.
d moved east to (300, 1000), so that the demapper gate at the upper banks'
south-west corner hangs on d at 568 um rather than on b at 812 um.

Each net is planned for a slew at ss under 0.5 ns at 1.25 times its planned
length, the longest route that the routing stage accepts. The trunk stage
reads that slew on placement parasitics with the clock wire's resistance and
capacitance scaled by 1.25, which scales a wire's delay as its length would.
It stops on a trunk net with far loads at more than one place, on a planned
path through a keep-out, on a planned slew of 0.5 ns or more, and on h's or
k's input later than in cts-27 (1.355 ns at ss). ``make trunk-test`` runs the
stage on cts-27's trunk, where every one of these stops fails. From the trunk
stage's report (cts-28):

.. list-table::
   :header-rows: 1

   * - net
     - far end
     - loads near the driver
     - planned (um)
     - slew at ss, at 1.0 and 1.25 times (ns)
     - far end's input at ss (ns)
   * - w
     - d
     - 2
     - 1,279
     - 0.325, 0.393
     - 0.616
   * - m
     - b
     - 0
     - 1,442
     - 0.338, 0.416
     - 0.628
   * - e
     - ch and ck
     - 0
     - 1,599
     - 0.384, 0.470
     - 0.665
   * - b
     - f
     - 7
     - 955
     - 0.313, 0.363
     - 1.203
   * - ch
     - h
     - 0
     - 1,368
     - 0.323, 0.396
     - 1.272
   * - ck
     - k
     - 2
     - 1,052
     - 0.281, 0.334
     - 1.233

A net's planned length is the rectilinear spanning tree over its cells. The
routing stage compares every trunk net's routed length with it after the
detailed route and its antenna rounds, and stops above 1.25 times, naming the
net. On signoff-13's routed database it stops on e's net at 1.98 times.

Stage costs
~~~~~~~~~~~

The port's driver in the SDC is a buf_4. In the first trunk, 450 um of port
net from the pin to the first repeater cost 0.425 ns at ss, and 0.28 ns in
route-13, so the first repeaters sit at the pin. Three of them there cost
0.115 ns at w's input, against 0.081 ns for two. A clkbuf_16 stage into 1 to
1.6 mm of wire costs 0.50 to 0.61 ns at ss with its load. The arrivals at ss
on placement parasitics, from the tree stage's report (``trunk_latency.txt``),
with the clock entry at 0:

.. list-table::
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

In route-13 the demapper's gates below the bin memory hung on a repeater 780 to
1,090 um away, and their registers set the balance target at 3.276 ns. On d
they arrive 0.9 ns earlier. In cts-27, c drove both h and k and that stage
cost 0.68 ns. One driver per far arm on e's line (cts-25) gained only 0.05 ns
at h and 0.11 ns at k, because e's line then reached every repeater on it at
0.51 ns of slew, and the extra loads raised that slew to 0.52 to 0.54 ns at ss
on the extraction of route-19. Giving the far pair a line of its own from the
pin took h and k 0.083 and 0.120 ns earlier, and the latest feed from 2.262 to
2.123 ns.

Antenna lengths of clock nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's rule (``ANTENNADIFFSIDEAREARATIO``) limits the side area of a metal
layer against the gate area that it reaches. With no diffusion joined the
ratio is 400, and with a driver's output diffusion ``D`` joined through the
layers below it the ratio is 2,609 + 400 (``D`` - 0.0225). Clock nets route on
met3 and met4, both 0.8 um thick, so a wire of length ``L`` has 1.6 ``L`` um2
of side area. The length allowed into one load of gate area ``G`` is then
ratio x ``G`` / 1.6:

.. list-table::
   :header-rows: 1

   * - driver (ratio)
     - load (gate area)
     - driver joined (um)
     - no driver joined (um)
   * - clkbuf_16 (3,872)
     - clkbuf_16 (0.852 um2)
     - 2,062
     - 213
   * - clkbuf_16 (3,872)
     - sdlclkp_4 CLK (0.4065 um2)
     - 984
     - 102
   * - clkbuf_16 (3,872)
     - clock delay cell (0.213 um2)
     - 515
     - 53
   * - sdlclkp_4 (2,956)
     - clkbuf_8 (0.426 um2)
     - 787
     - 106
   * - clkbuf_8 (3,237)
     - flop CLK (0.159 um2)
     - 322
     - 40

Several loads on one piece add their gate areas. On met4 every piece is
joined to its driver, since nothing routes above it, so the vertical lines
(the west line to d, the line from ch up to h) take the full length. A met3
piece that reaches a gate before it reaches its driver has the ratio of 400,
which is why the far ends must be large gates. The antenna repair works at
70% of the rule, and a routed net runs longer than its span, so the tree
script holds every feed within 60% of the joined length of its branch buffer
(590 um for a gate, 1,237 um for a tap or a delay chain's clkbuf_16), and
every trunk net's horizontal and vertical spans within 60% of the sum over its
loads. The stage stops on any net over. In route-13, two branches of 743 and
774 um that ended on delay cells got 26 and 28 diodes, and
``clock_branch_f_0_out`` ran 1,888 um from f to eight demapper gates with 12
diodes. Every delay chain now starts with a clkbuf_16, and the demapper's
gates hang on d.

The routing stage's repairs on global routes work at 70% of the rule on
estimated wires, and in route-13 16 of the 33 clock nets with diodes were
within the rule on their routed wires without them. So the stage removes the
diodes that those repairs put on clock nets. After the detailed route, clock
nets over the rule are routed again, globally and in detail, up to twice,
before the repair on the routed wires may put diodes on them. A clock net may
then carry one diode where rerouting still leaves a piece over the rule,
since a diode_2 adds only about 1 fF, half a register's clock pin. Two or more on one net point to a fault of the tree itself, as on
``clock_branch_f_0_out`` with its 12 diodes in release 1.1. The routing stage
counts the diodes on clock nets in ``route.figures`` (``clock_net_diodes``,
and ``clock_net_diodes_most`` for the most on one net). ``make signoff`` lists
every diode on a clock net in the final database and fails its own check
``clock-diodes`` (``scripts/check_clock_diodes.tcl``) when any clock net
carries two or more. Every such diode is also listed, with the piece that
needs it, in *plrx memory and clock map*. On route-13's database the check
fails, with 22 of its 33 clock nets carrying two or more diodes (28 on
``clock_branch_a_2_out``), and on route-17's it passes with 6 diodes on 6 nets.
In signoff-14 it fails on ``clock_branch_k_9_out``, which drives five clock
gates spread over 260 by 240 um and carries two diodes, one for each of two
met3 pieces that reach a gate before the driver. A branch with several far
gates can need more than one diode even with every feed within its reach, and
such branches still have to be split.

Floorplan
---------

The block is flat. Seven macros of 479.78 x 397.5 um take 1.335 mm2. The core
was sized from the synthesis of the RTL freeze for a starting utilization of
46% with cells, taps and macros counted, as a 3:2 rectangle. That synthesis
gave 0.385 mm2 of cells, and a trial tap insertion 0.041 mm2 of taps, so the
core is 2397.06 x 1599.36 um (45.95%) and the die, with its margins for the
pins, 2417.30 x 1621.12 um (3,918,733 um2). The outline is fixed at that size
from then on (``CORE_SIZE`` and ``DIE_SIZE`` in ``flow/plrx/setup.tcl``), so a
later synthesis moves neither the die edge, the pins nor the power feed
points. The floorplan stage stops when a synthesis would start more than one
point off 46% in it, and the floorplan check fails when the die, the core or
the starting utilization differ from these figures. The cells then cover about
a fifth of the free area, so placement density is set to keep logic beside the
macros it serves.

.. list-table::
   :header-rows: 1

   * - region (core coordinates, origin south-west)
     - contents
   * - west, x 0 to 540
     - input FIFO at the ``bin_`` pins, demapper, bin memory in the north-west
       (R0)
   * - centre-south, x 560 to 1600, y 40 to 1035
     - the copy banks as a 2 x 2 group, bank 0 (MY) and bank 1 (R0) on top,
       bank 2 (R180) and bank 3 (MX) below, so that the port-0 corners meet at
       the group's centre. A 200 um channel between the rows holds the
       combiner. The group sits 40 um above the south edge because the lower
       banks' unused port-1 pins face south and still need tie-offs
   * - east of the channel
     - ACS array and traceback
   * - north-east
     - the survivor banks side by side in R0, write edges facing the ACS
       array, with a channel of at least 40 um on their read side for their
       read data registers only
   * - north, between the bin memory and the survivors
     - frame-control decoder
   * - east edge, southern half
     - configuration handler and output stage beside the ``cmd_`` and ``dec_``
       pins

Macros are never rotated by 90 degrees. Every macro is flush with a core edge
or at least 40 um from it and from other macros, so no row beside a macro is
shorter than the tap distance. Channels between macros get soft placement
blockages, and so does the crossing of the bank column gap and the channel
(80 by 203 um). The crossing is the only way between the west and east logic
south of the bank group's top, and with the combiner's cells in it the global
route overflowed there in 8 to 14 cells (route-10, place-10). With the
blockage it had none (place-13).

The macros as placed by ``flow/plrx/floorplan.tcl`` (lower-left corners in
the core frame of the fixed outline):

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - position (um)
     - pins facing
   * - ``u_combiner/u_bank0``
     - MY
     - 560.3, 642.4
     - port 0 to the group's centre, data down into the channel
   * - ``u_combiner/u_bank1``
     - R0
     - 1120.1, 642.4
     - as bank 0, mirrored
   * - ``u_combiner/u_bank2``
     - R180
     - 560.3, 42.1
     - port 0 up into the channel, port 1 south into the 40 um strip
   * - ``u_combiner/u_bank3``
     - MX
     - 1120.1, 42.1
     - as bank 2, mirrored
   * - ``u_demapper/u_bin_memory``
     - R0
     - 40.0, 1159.9
     - port 0 south and west, port 1 north
   * - ``u_viterbi/u_survivor_low``
     - R0
     - 1337.2, 1159.9
     - write port south towards the ACS array, read data north
   * - ``u_viterbi/u_survivor_high``
     - R0
     - 1877.3, 1159.9
     - as the low bank

In the kit's LEF, port 0's clock, select and upper address pins sit on the
macro's west edge near its south-west corner, and its data pins on the south
edge. Port 1's read data and clock are on the north edge, so the survivor
banks' read data registers sit in the 43 um strip above them. The bin memory
and the east survivor bank keep 40 um from the core edges because they have
pins on the facing edges. The gap between the bank columns is 80 um and the
channel between the bank rows 202.8 um.

Every SRAM's top edge sits 2.0 um above a line of the global-route grid
(6.9 um from the die's corner), so the bottom edge lies 4.7 um above one. The
macros' signal pins are met4 stubs 1.06 um deep at the edge. With the top edge
0.8 um above a line, as before, the stubs on it reached into the grid row
inside the macro, which has no vertical capacity, and the global route
overflowed in 24 to 34 cells along each top edge that carries pins (the lower
banks' data edge, the bin memory's and survivor banks' read edge). Those
overflows were resolved by detours: with the yardstick of
*Routing capacity at the bank crossing*, 17 nets of the placed design went
round (place-10). At 2.0 um the first five rip-up iterations left 21
overflowed cells instead of 81, and 3 nets went round (place-14).

Read data comes out of the sky130 macro after the falling edge, so every
``dout`` net has half a cycle and its pin a limit of 27.6 fF. The placement
stage moves each read data load (the load-enable mux) 8 um straight out from
its pin, and the register behind it 16 um out, right after global placement.
Legalization then only shifts them to the nearest free sites, and the scan
chains are stitched afterwards in the new order. At 8 um the muxes sit in the
second row of global-route cells off the macro edge, since the first has
little vertical room over the pins.

Routing
-------

Signals route on met1 to met4, and clock nets on met3 and met4 only, as the
tree was built for. Each repair of slew and capacitance cuts nets longer than
385 um with buffers and works with a margin of 30%. The length is the shorter
of two limits, one from slew and one from the antenna rule.

For slew, the length comes from the slowest case that the repair must cover,
and it is 450 um. A buf_4 at ss drives a met2 and met3
wire (half of each) of 480 um within 0.4 ns of slew when the wire's resistance
and capacitance are 1.35 times the global-route estimate, the largest ratio
measured between extraction and estimate on the nets that failed. The figures
come from ``scripts/wire_length_slew.tcl``:

.. list-table::
   :header-rows: 1

   * - wire (um)
     - buf_4 slew at ss (ns), estimate x 1.35
     - buf_4 slew at ss (ns), estimate
     - buf_8 slew at ss (ns), estimate x 1.35
   * - 300
     - 0.263
     - 0.204
     - 0.159
   * - 400
     - 0.340
     - 0.260
     - 0.203
   * - 500
     - 0.418
     - 0.317
     - 0.249
   * - 600
     - 0.497
     - 0.376
     - 0.294

For antennas, the kit's rule limits the side area of each metal layer
against the gate area that it reaches (``ANTENNADIFFSIDEAREARATIO`` in the
technology LEF). With no diffusion joined the ratio is 400, and with a
driver's diffusion joined through the layers below it rises along the rule's
table, from 2,609 at 0.0225 um2 to 11,600 at 22.5 um2 (400 per um2 between).
A wire of length ``L`` on a layer of thickness ``t`` has a side area of about
2Lt. The long wires that a repair leaves run from one of its buffers to the
next. The layout stages use no buffer smaller than clkbuf_4 and buf_4, and no
clock delay cell as a repeater (``REPAIR_DONT_USE``), so the weakest case is a
clkbuf_4 driving a clkbuf_4:
an output diffusion of 0.7952 um2 gives a ratio of 2,918, and the input has
0.213 um2 of gate.

.. list-table::
   :header-rows: 1

   * - layer
     - thickness (um)
     - clkbuf_4 into clkbuf_4 (ratio 2,918)
     - buf_4 into buf_4 (ratio 2,956)
     - buf_1 into a 0.126 um2 input (ratio 2,736)
   * - met2
     - 0.35
     - 2,918 x 0.213 / 0.70 = 888 um
     - 1,045 um
     - 492 um
   * - met3
     - 0.8
     - 2,918 x 0.213 / 1.60 = 388 um
     - 457 um
     - 215 um

met3 gives the shorter length, 388 um, so nets are cut at 385 um, and the
450 um of slew does not bind. The hold repair's delay cells (dlygate4sd and
dlymetal6s, 0.126 um2 of gate) stay allowed, since they go on short nets. The last column is why the small buffers are
left out: with buf_1 and buf_2 allowed the length would be 215 um. A
placement with nets cut that short (place-16, with the corrected wire RC of
*Parasitic estimate against extraction*) read -2.36 ns of setup, on a
demapper path of 30 buffers and 8 logic cells. The wire from the last buffer to a logic input of
0.126 um2 (the data input of dfxtp_1 or mux2_1) may still need a diode beyond
215 um of met3, and a piece of wire that reaches a gate only through a higher
layer has the ratio of 400. Those are what the antenna repair's jumpers and
diodes are for, and the routing stage repairs slew once more after every
antenna repair (see below).

The margin of 30% covers the 20 to 25% by which the global-route estimate of
wire capacitance fell short of extraction on the failing nets (record *Repair
after detailed routing*). Long nets are first cut in the placement stage, so
that the routing stage's repair, whose every new buffer reroutes its nets in
the incremental global route, has few left to cut. The routing stage then
repairs on a first global route, routes every net again from scratch so that
the nets it changed are not left with what the others did not take, and
repairs antennas. A second session repairs slew, capacitance and timing once
more with the diodes in place. Up to three repair rounds follow, each a
session of its own: it routes every net again, repairs the antennas of those
routes and counts the violators at ss with the diodes in place, and a round
with violators left repairs them and hands on to the next. A clean round or
the third goes on to the detailed route. The repairs lift the case analysis on
``scan_en`` while they run, whose pins were 55 of 65 violators when it was
held. Every whole global route of the stage must end without overflow.

The grid row that holds an SRAM's top edge has little vertical capacity,
because the macro's obstructions fill its lower 2 um and its data pins leave
two or three tracks a cell. route-18 and signoff-13's third round overflowed
there, by 4 and 6 in one cell on SRAM data and input nets. In signoff-13 a
second global route with those rows at full capacity (a region adjustment of
0 on met2 to met4) ended clean, but the router's capacities had wrapped: 964
GRT-0114 underflow warnings, and 31,976,562 met2 tracks after derating against
456,872 without the adjustment. The same happens with an adjustment of 0.1
and with a region over the free part of the row alone, so the router gives no
way to set those rows' capacity, and the second route is dropped. Moving the
macros so that their top edges fall on a grid line would put the data pins'
stubs in the fully blocked row below it, which is what the floorplan study of
release 1.1 cured by the 2 um offset, so the floorplan stays. The stage stops
on any overflow, and a whole run that stops there needs a floorplan change.

A repair stage after detailed routing (``flow/plrx/eco.tcl``, ``make eco``)
reads the extracted parasitics of every corner and removes the fill. It
repairs slew, capacitance, setup and hold with the global router in
incremental mode. Legalization moves only new and resized cells, since every
other cell is locked while it runs, and a changed cell that it leaves on a
clock wire's li1 or met1 shape is moved to the nearest free sites clear of it.
The wires of every net on a changed cell are removed and only those nets are
routed again. When the router stops on a pin without an access point
(DRT-1231), the nets at the cell that it names lose their wires too, and the
route runs again.

The repair never removes or reroutes a clock wire. The router reworks routed
nets beside the ones it routes, whatever their wire type or dont_touch, and in
eco-6 it left 18 clock nets open. So the stage records every clock net's
wires, holds the clock nets as special nets through its detailed routes and
antenna rounds with their dont_touch kept, and fails when any clock net's
wires differ from the record afterwards. ``make eco-test`` shows that
comparison failing on a routed database with one segment of ``clk`` removed.
The stage also stops on any wire segment that is neither horizontal nor
vertical, because the router cannot read such a wire.

``make final`` then chooses the final database (``flow/plrx/final.sh``). The
repair's database is final only when sign-off's routing, DRC and LVS pass on
it and none of its figures is worse than the routing stage's against its
target, at every corner on each database's own extraction: the slew and
capacitance violator counts may not rise, a setup or hold slack, an insertion
or a skew that meets its target must still meet it, one that misses it may not
move away from it, and the diodes on clock nets may not grow in number or in
the most on one net. A figure that meets its target may move by a few
picoseconds, because the repair resizes and buffers on every path it touches
(eco-8 on route-17 took the setup slack at ss from +0.044 to +0.035 ns while
taking the slew pins from 11 to 0). Otherwise the routing stage's database
stays final, and ``logs/final.log`` gives the reasons.

Power grid
----------

The grid uses met1 rails, met4 vertical straps
and met5 horizontal straps, with met5 straps over the macros joined to their
met4 supply pins. It is fed at the met5 strap ends on the west and east edges,
where the chip's grid joins the block. Static drop must stay at or under 2%
(36 mV at 1.80 V) on each rail, counting 5 mW for each SRAM. About 35 mW in
the SRAMs and 20 mW in logic and clock give about 31 mA a rail, and the straps
are sized for half the budget.

Verification
------------

The Python reference model in model/ follows *plrx interface specification*
bit for bit. It writes the stimulus and the expected output of every bench run
to tests/cases/. The SystemVerilog testbench in tb/ reads them, drives the
ports and checks every tag's stream bit-exact, with a watchdog. It has at most
twelve runs, under 40 s together on RTL. Every run prints ``FIGURE
transfer_signature``, a CRC of the cycle number, tag and data of every ``dec_``
transfer, so that RTL and both netlists can be compared transfer by transfer.
The sustained workload also prints ``FIGURE demap_cycles``, ``FIGURE
decode_cycles`` (read from ``DEMAP_MAX`` and ``DECODE_MAX``) and ``FIGURE
latency_cycles``.

Engineering change after release
--------------------------------

The first change to the routed block is functional, and it is made as an ECO
on the routed database, so that rtl/ and flow/ stay as they are and ``make``
still builds the base. Register 13 becomes ``FC_ERRORS`` (*plrx interface
specification*, sections Frame control and Commands and registers). The
configuration is called plrx_eco1 and has its own sign-off file with the same
limits.

The base is the final database that ``make`` builds at commit a28f37c, where
the clock work of the sixth round ends (record *Whole run of the sixth
round*). The block was not released from it, so the ECO's documents name that
commit rather than a release. The change itself is a set of diffs in eco/ to
the frame-control decoder (the parity flag, held beside the word at its
output), the output stage (the word's second byte), the configuration handler
(the counter and the readback select) and the top level, which joins them.
``make eco-rtl`` applies the diffs to a copy under build/eco1/rtl and checks
rtl/ against the hashes of the freeze, and ``make eco-synth`` synthesizes the
copy with the same script for both kits. The testbench change is a diff in
eco/ as well, applied to a copy of tb/.

The status byte stays as it is. It is put together at the demapper's close
and carried through the combiner, the Viterbi decoder and the traceback, and a
bit taken from the decoder's flag at the output could land on another frame's
status byte.

The ECO stage takes the fan-in cones of the new and changed registers from the
patched netlist into the base database and places the new cells in free rows
beside the three units, with every other cell locked. The counter's flops get
a clkbuf_8 leaf of their own on the ungated feed, since a leaf of 12 registers
has no slew to spare at tt. The new flops are spread over the nearby ``clk``
scan chains, so that the chains still differ by at most two. Only the changed
nets are routed, every clock wire is held and compared as in the repair after
routing, and the ``[frozen]`` table of plrx_eco1 lists the new cells, the leaf
and the chain links as its exceptions.
