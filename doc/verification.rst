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
     - DQPSK at rate 1/2 with masked carriers, a change of ``SHIFT``, and long
       frames at rate 1/2 and 3/4 at low SNR
   * - ``fc_noise``
     - noisy frame-control symbols that the iterations must correct
   * - ``config``
     - every register written and read back, unknown opcodes, registers out of
       range, a packet split across a frame start, readback while payload flows
   * - ``backpressure``
     - ``dec_ready`` low for four symbol periods mid-frame in DQPSK 3/4 and in
       ROBO, short frames under a held ``dec_ready``, random ``dec_ready``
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
  ``rst_n`` is low;
* ``bin_ready`` rises within 16 ``fe_clk`` cycles and ``cmd_ready`` within 4
  ``clk`` cycles of the release, when nothing else holds them;
* a frame's frame-control word leaves before its payload, and its status byte
  after both;
* a watchdog ends the run with a failure when no port moves for 20,000 ``clk``
  cycles or the run's time limit passes.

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
