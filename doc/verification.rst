plrx verification plan
======================

The block is verified against a Python reference model that follows *plrx
interface specification* bit for bit. The model writes, for every bench run, a
list of stimulus events and the expected byte stream of each output tag into
tests/cases/RUN/. The SystemVerilog testbench replays the events at the ports,
checks each tag's stream and a set of protocol rules, and prints the figures.
The bench sees only the ports.

Case files
----------

Each run has a folder tests/cases/RUN/ with five files, all read with
``$readmemh``.

``events.hex`` holds one 64-bit event a line, executed in order by the bench's
sequencer:

.. list-table::
   :header-rows: 1

   * - bits 63:60
     - event
     - bits 59:32
     - bits 31:0
   * - 0
     - end of the run
     -
     -
   * - 1
     - bin: wait the given number of ``fe_clk`` cycles, then offer the bin
       until it is taken
     - idle cycles
     - ``bin_data``
   * - 2
     - command word: offer it on ``cmd_`` until it is taken, and only then go on
     -
     - word in bits 15:0
   * - 3
     - reset: hold the resets low for the given time, starting the given
       offset after the next rising edge of ``fe_clk``, and go on at the
       release (so an access right after it comes in the first cycle)
     - bit 0 ``rst_n``, bit 1 ``fe_rst_n``
     - bits 15:0 length in ns, bits 31:16 offset in units of 0.5 ns
   * - 4
     - hold ``dec_ready`` low for the given number of ``clk`` cycles, from now,
       without waiting
     - cycles
     -
   * - 5
     - wait the given number of ``fe_clk`` cycles
     - cycles
     -
   * - 6
     - toggle ``dec_ready`` at random from now until the next event 6, with the
       given percentage of low cycles (0 ends it)
     - percent low
     - seed
   * - 7
     - wait until every expected byte has arrived, or fail after the given
       number of ``clk`` cycles
     - cycles
     -
   * - 8
     - offer a command word in the first ``clk`` cycle after the last reset's
       release and check that it is taken once ``cmd_ready`` rises (used right
       after an event 3)
     -
     - word in bits 15:0
   * - 9
     - offer the same bin the given number of times, each as soon as the last
       one is taken (a long run of one bin without a file line for each)
     - count
     - ``bin_data``
   * - 10
     - read one register with a read packet of the bench's own, keep the
       packet out of the tag-2 check and check that the value lies in the
       given range
     - register in bits 35:32
     - bits 31:16 least value, bits 15:0 greatest value
   * - 11
     - count the bins taken from now until one finds ``bin_ready`` low, and
       check that the count is the given number
     - bins
     -

``exp_tag0.hex`` to ``exp_tag3.hex`` hold the expected bytes of each tag, one a
line as a 12-bit value: bit 8 is ``dec_last`` and bits 7:0 the byte. The line
``E00`` marks a core reset, and ``FFF`` ends the file. Between two core resets
(an epoch) the bytes of each tag that arrive must be a prefix of the expected
ones, since a reset may cut the stream anywhere. In the last epoch they must be
equal. Bytes that arrive before a core reset's release belong to the epoch that
the reset ends.

The model keeps the results exact with two rules for the event lists it makes:

* a front-end reset comes either in the middle of a frame-control or payload
  symbol (before one of bins 1 to 83), or at least 100 ``fe_clk`` cycles after a
  symbol's last bin, never inside a reference symbol;
* a write packet's last word comes either before a frame's start bin or after
  at least 60 more bins of that frame, so that the start bin's place in the
  order is known.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - DQPSK 3/4 frames on all carriers at one symbol per 685 cycles. Prints the
       cycle figures and gives the activity for power.
   * - ``robo``
     - ROBO frames of whole blocks, a frame that ends inside a block, and a
       frame at low SNR
   * - ``dbpsk``
     - DBPSK at rate 1/2 and 3/4, with masked carriers, and long frames at low
       SNR
   * - ``dqpsk``
     - a frame of one DBPSK slot and a frame of one longer DQPSK slot, each
       followed by checks of the timing registers, then DQPSK at rate 1/2
       with masked carriers, a change of ``SHIFT``, and long frames at rate
       1/2 and 3/4 at low SNR
   * - ``fc_noise``
     - noisy frame-control symbols that the iterations must correct
   * - ``config``
     - every register written and read back, unknown opcodes, registers out of
       range, a packet split across a frame start, readback while payload
       flows, and ``FRAMES`` read in the cycle that counts a start bin and in
       the cycle after it
   * - ``backpressure``
     - ``dec_ready`` low for four symbol periods mid-frame in DQPSK 3/4 and in
       ROBO, short frames under a held ``dec_ready``, empty frames under a
       held ``dec_ready`` until ``bin_ready`` falls, random ``dec_ready``
   * - ``reset_core``
     - ``rst_n`` alone at the minimum length in mid-traffic, at eight offsets
       across the 100 ns common period, and a command in the first cycle after
       release
   * - ``reset_frontend``
     - ``fe_rst_n`` alone at the minimum length, in mid-symbol and between
       symbols, at eight offsets
   * - ``reset_both``
     - both resets together at the minimum length, at eight offsets
   * - ``errors``
     - repeated carrier indices at distances 1 to 10, out-of-order and
       out-of-range indices, a missing bin, carrier 0 in mid-symbol with and
       without a mark, bins outside a frame, and over 65,535 dropped bins in one
       run that take ``DROPPED`` to its limit
   * - ``burst``
     - symbols back to back at the full front-end rate, so that the queue fills
       and ``bin_ready`` falls

The registers ``DEMAP_MAX`` and ``DECODE_MAX`` depend on timing, and so do
the counters 10 to 12 while traffic is in flight, so the model reads them only
where they are known (after a core reset, or after the pipeline has drained).
Bins that closely follow such a read can already be counted in its readback,
so in mid-run the model lets the packet leave before it sends more bins.
At the end of the ``workload`` run the bench sends its own read of
``DEMAP_MAX`` and ``DECODE_MAX``, takes the readback packet itself and leaves it
out of the tag-2 check.

At its end the ``config`` run reads the counters twice on purpose while a bin
is in flight, to check which count a readback shows when it reads a counter in
the cycle that updates it. A lone start bin is followed 8 ``fe_clk`` cycles
later by a read of ``DROPPED``, ``ABORTS`` and ``FRAMES``. The core takes the
bin from the queue 7 cycles after the read header and counts it one cycle
later, in the cycle that reads ``FRAMES``, so the packet must show the count
from before the bin. A second lone start bin is followed 11 ``fe_clk`` cycles
later by a read of ``FRAMES`` alone, which comes one cycle after the count and
must show it. The model takes the first read ahead of its bin and the second
behind it. Together the two reads pin the alignment, because a shift of one
cycle either way fails one of them. The timing rests on the core's start
threshold and readback phases, so a change there calls for the alignment to be
confirmed again.

The alignment was confirmed in the ``config`` run on the RTL, with a copy of
the bench that also printed the cycle of each read header, of each start bin
leaving the input queue, of each counter update and of each register read.
With the first header taken at ``clk`` edge ``h``, the start bin left the queue
at ``h`` + 7, and ``FRAMES`` was both counted and read at ``h`` + 8, where it
read 3, the value before the count. With the second header at ``h'``, the count
came at ``h'`` + 3 and the read at ``h'`` + 4, which read 5, the value after
it. A gap of 7 ``fe_clk`` cycles in place of 8 moves the first read one cycle
ahead of the count, and 9 moves it two cycles behind.

Elsewhere the bench checks the timing registers against bounds (event 10).
A symbol spends at least 92 cycles in the demapper, because its 84 carriers
are taken one a cycle and then pass 8 register stages. While symbols arrive at
the full front-end rate, the demapper time stays under 100 cycles. A slot
needs at least one cycle for each of its trellis steps, and without
back-pressure it stays under 200 cycles. So ``DEMAP_MAX`` must read 92 to 99,
and ``DECODE_MAX`` must read from the step count of the longest slot so far up
to 199. The decoder times its slots on two timers in turn, so the ``dqpsk``
run opens with a frame of one DBPSK 1/2 slot (42 steps) and then a frame of
one DQPSK 1/2 slot (84 steps), each followed by a check. If either timer
stops early, ``DECODE_MAX`` stays below the step count of its slot.

An empty frame is a start bin alone, aborted by the next start bin. It has no
frame-control word that could hold the demapper early, so under a held
``dec_ready`` a stream of empty frames fills every buffer between the
demapper and ``dec_`` before the input queue. Those buffers hold 21 closes:

.. list-table::
   :header-rows: 1

   * - where
     - closes
   * - output and skid registers of the output stage
     - 2
   * - traceback, its output register and a job in its status phase
     - 2
   * - traceback job queue
     - 4
   * - Viterbi input queue
     - 8
   * - combiner descriptor queue
     - 4
   * - demapper, the close waiting for ``close_ready``
     - 1

The demapper has then started 21 frames, and the next start bin waits at the
head of the queue. The queue takes 64 bins, so ``bin_ready`` falls when
exactly 85 start bins have been taken. The ``backpressure`` run sends its
start bins 40 ``fe_clk`` cycles apart, which lets the core take each bin
before the next one arrives, and checks the count with event 11. A buffer
that is one entry short or long moves the count.

Frames at low SNR have small bins (amplitude 60 to 120) with their own gain
and phase on each carrier, and ``SHIFT`` is set between 14 and 18. Their soft
values then depend on the low bits of the demapper products. The noise sigma
ranges from 0.28 of the amplitude in DQPSK 3/4 to 0.8 in ROBO, where the four
copies add 6 dB. The decoder has to correct many errors and sometimes fails,
so the payload of these frames is checked against the model and not against
the bits that were sent.

Figures
-------

Every run prints ``FIGURE transfer_signature`` with a CRC-32 over the ``clk``
cycle number, tag, ``dec_last`` and byte of each ``dec_`` transfer. The
``workload`` run also prints ``FIGURE demap_cycles`` and ``FIGURE
decode_cycles``, read back from ``DEMAP_MAX`` and ``DECODE_MAX`` at its end,
and ``FIGURE latency_cycles``, the largest frame latency as *plrx interface
specification* defines it. RTL and both netlists must print equal
``latency_cycles`` and ``transfer_signature`` in every run.

Checks in the bench
-------------------

Besides the byte streams, the bench checks at the ports:

* ``dec_valid``, ``dec_data``, ``dec_tag`` and ``dec_last`` hold until the byte
  is taken;
* no ``bin_`` transfer after the third ``fe_clk`` edge after either reset falls
  until the handshake after its release, and no ``cmd_`` transfer while
  ``rst_n`` is low. The specification also allows the fourth edge when the fall
  comes too close before the first edge to be sampled there. The bench holds
  the design to the third edge. It moves a reset edge that falls exactly on a
  rising ``fe_clk`` edge 0.25 ns later, so that the first edge samples the
  fall in the RTL and in the netlists as simulated here. A simulation with
  delays on the reset paths would need the check to accept either edge;
* ``bin_ready`` rises within 16 ``fe_clk`` cycles and ``cmd_ready`` within 4
  ``clk`` cycles of the release, when nothing else holds them;
* ``cmd_ready`` is high by the cycle in which the last byte of a readback
  packet is offered at ``dec_``, unless a later read header has been taken.
  It may stay low only while the packet cannot be handed on, and the byte
  reaches ``dec_`` no earlier than it enters the output stage;
* a frame's frame-control word leaves before its payload, and its status byte
  after both;
* a watchdog ends the run with a failure when no port moves for 20,000 ``clk``
  cycles or the run's time limit passes.

Each of the readback, timing-register and bin-count checks was seen to fail
on a mutant of the RTL from the sign-off mutation run: ``cmd_ready`` rising
one cycle late after a readback, bit 3 of the demapper's drain timer stuck at
0 (``DEMAP_MAX`` reads 84), a decoder timer that stops one cycle after its
slot starts (``DECODE_MAX`` reads 3), and a combiner descriptor queue that
counts one entry too many (``bin_ready`` falls after 84 bins).

The RTL itself asserts the internal rules of the back-pressure chain: no
survivor write reaches a step that the traceback still needs, no bank write
reaches a slot that has not been read, the Viterbi input queue never
overflows, and no SRAM sees a read and a write of one address in one cycle.

Checks beside the bench
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
   * - SRAM wrapper comparison (tests/wrapper)
     - both kits' wrappers give the same ``read_data`` in every cycle under the
       same traffic, with gaps, held cycles and masked writes
   * - four-state reset check (tests/reset_x)
     - in Icarus, no control output of the synthesized netlist is unknown once
       both resets have been held for the minimum length
   * - scan shift simulation (tests/scan)
     - a pseudo-random stream shifted into each ``scan_in`` comes out of its
       ``scan_out`` delayed by exactly the chain's recorded length
   * - figure comparison (scripts/compare_figures.py)
     - ``latency_cycles`` and ``transfer_signature`` of every run are equal on
       the RTL and on every netlist's bench logs
   * - build comparison (scripts/check_builds.py)
     - the two builds' RTL file lists differ only in the wrapper folders
   * - floorplan and scan targets (scripts/check_floorplan.tcl)
     - utilization, macro places, orientations and keep-outs, pin sides and
       layers, supply connections, routing layers, and complete chains of
       balanced length that never mix clocks or end on a synchronizer's first
       stage

Each of these was seen to fail on a bad input: a wrapper whose data register
loads every cycle, a run without the resets, a chain record with one flop left
out, one signature changed by one, a file list with one shared file renamed,
and a database with a macro turned by 90 degrees.

Mutants that survive
--------------------

The sign-off mutation run changes one spot of the RTL at a time and runs the
bench on each change. The mutants below survive because no sequence at the
ports can tell them from the design. Each register that they touch is loaded
in every ``clk`` cycle, or written before it is read, so its state after a
reset or between frames never reaches an output.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the ports cannot see it
   * - 2
     - ``u_demapper.previous_level`` is never reset
     - The register loads ``queue_level`` in every cycle. The FIFO's read
       side holds ``queue_level`` at 0 through the core reset, which lasts at
       least 32 ``clk`` cycles with the clock running, and for some cycles
       after it. So the register is 0 at the release either way.
   * - 31
     - ``u_fc_decoder.magnitude_valid`` stuck at 1
     - The lines of the decision pass then also write their row messages
       back. Each write lands after the last read of that row in the frame,
       and the next frame's first row pass rewrites every row message before
       its column pass reads one, so the word never changes.
   * - 99
     - ``u_config.command_data`` is never reset
     - The register loads ``command_taken && !header_expected`` in every
       cycle. ``cmd_ready`` is 0 during a core reset, so no command word is
       taken and the register is 0 long before the release.

The sign-off rules sometimes set mutant 2 aside and draw another in its
place, so it is listed for the draws that keep it.

First engineering change
------------------------

From plrx_eco1 on, register 13 is ``FC_ERRORS``, the count of frame-control
words whose decisions break a parity (*plrx interface specification*,
sections Frame control and Commands and registers). The design is frozen, so
the RTL and the bench of the change are patches in eco/. ``make eco-rtl`` and
``make eco-bench`` apply them to copies under build/eco1, and rtl/ and tb/
must match the release's hashes before and after. eco/plrx_eco1.json names
both copies, and ``make eco-bench`` builds the patched bench on the patched
RTL and runs every run that the file lists.

The base bench keeps to twelve runs, the most that the sign-off's design
check allows. plrx_eco1's bench has 17, the twelve above and five for the
counter. The new cases stay apart from the old ones because the model builds
the twelve with the counter off. They then regenerate byte for byte, read
register 13 only where it is 0 in both releases, and must give the same
transfer signatures on the patched RTL as on the base. Equal signatures show
that every byte still moves at ``dec_`` in the same cycle, and reads of the
counter added to the base runs would lose that comparison.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
     - ``FC_ERRORS`` reads
   * - ``fc_errors_uncorrected``
     - three words that the four iterations leave with broken parities, a
       word whose decisions meet every row parity and break two columns, and
       a wrong word whose decisions form a valid code word, which is not
       counted
     - 1, 2, 3, 4, 4
   * - ``fc_errors_corrected``
     - four noisy words with at least 2, 3, 4 and 5 code bits of the wrong
       sign, which the iterations correct, then one failing word
     - 0, 0, 0, 0, 1
   * - ``fc_errors_readback``
     - a failing word held in the output stage by ``dec_ready`` while a read
       of ``FC_ERRORS`` is taken. At the release its second byte moves one
       cycle before the register is read, so the packet misses it and the
       next read shows it
     - 1, 1, 2, 2
   * - ``fc_errors_reset``
     - a core reset in the second payload symbol of a frame whose failing
       word has been counted, a read as the first command after the release,
       and a failing word after it
     - 1, 2, 0, 1
   * - ``fc_errors_saturation``
     - the counter at 0xFFFE, two failing words that take it to 0xFFFF and
       leave it there, and a core reset that clears it
     - 0xFFFE, 0xFFFF, 0xFFFF, 0, 1

Column ties survive the iterations only where a decision total comes out at
exactly 0, so the word that breaks columns alone is sent with ``SHIFT`` at 26,
where its soft values are a few LSB. The noise of these runs is on the
frame-control symbols alone, at a sigma where about one word in eight still
breaks a parity after the iterations.

Reaching 0xFFFF by traffic would take 65,535 failing words, so
``fc_errors_saturation`` is given ``+fc_errors_preset=fffe``. The bench then
writes 0xFFFE into ``u_config.fc_error_count`` once, after the release of
the run's first reset, at the first falling ``clk`` edge that sees
``cmd_ready`` high and before the run's first command is offered. The counter
is held at 0 until the core leaves reset, and at that point the core holds no
word that could be counted. The run's first read shows whether the deposit
was made.

On the RTL the bench also reads ``u_config.fc_error_count`` at every falling
``clk`` edge. The counter must be 0 while ``rst_n`` is low, and it may step
only by one, only below 0xFFFF, and only at the edge after the one that moved
a frame-control word's second byte. The readbacks fix the count at a few
points, and this check fixes the cycle of every count between them. It
failed on three copies of the patched RTL: one that counts a cycle late,
whose byte streams and signatures equal the good design's in all five new
runs, one whose counter wraps at 0xFFFF, and one whose counter has no reset.

The deposit and the step check need the RTL's names. A netlist has none of
them, so ``fc_errors_saturation`` is an RTL run only, and on a netlist the
plusarg is not given. The bench is built for a netlist with ``PLRX_NETLIST``
defined, which leaves out both parts, and a run given the plusarg on such a
build fails. The other 16 runs must give equal ``latency_cycles`` and
``transfer_signature`` on the RTL and on both netlists. eco/plrx_eco1.json
gives the bench that reaches into the RTL, so ``make eco-gatesim`` simulates
the synthesized netlists on copies of the two design files whose bench
defines ``PLRX_NETLIST`` and leaves out ``fc_errors_saturation``, and then
compares the figures with those of ``make eco-bench``.

The sign-off's design check allows neither the 17 runs nor a bench that
reaches inside ``dut``, so both items stand as open rows for plrx_eco1. Its
mutant build flattens the RTL, and only a module that is simulated as written
keeps its names. signoff/plrx_eco1.toml keeps plrx_config that way, so the
draw places no mutant in the counter or the readback select. Those are
covered by the step check and the readbacks, which failed on copies of the
RTL with the counter stepping by two and with register 13 reading 0
(*FC_ERRORS bench of the first engineering change*). The draw catches 28 of
30 and 19 of 20 mutants. Mutants 2 and 29 make the same changes as mutants
2 and 31 of the table above. Mutant 109 inverts the select of
``u_combiner.fill_copy_next``, which reaches the ports only through
``symbol_room``. ``input_copy`` changes only with ``input_start``, so the
mutant changes the flag for one cycle after each symbol start, shortly after
the first soft value of the symbol leaves the demapper's eight stages. The
demapper reads the flag only while it waits at carrier 0 of a payload symbol,
which it reaches again only after the symbol's 84 bins, so the change never
reaches a port.
