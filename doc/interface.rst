plrx interface specification
============================

plrx is the HomePlug 1.0 receive decoder of the powerline-to-Ethernet bridge.
It takes FFT bins from the analog front end on ``fe_clk``, demaps them
differentially, combines ROBO copies or deinterleaves, decodes the
convolutional code and the frame-control product code on ``clk``, and hands
decoded bytes, frame-control words, readback packets and frame status bytes to
the MAC on one tagged byte stream. This document gives everything that is seen
at the ports and in the registers, fully enough to build a reference model and
a testbench from it. The internal structure is in *plrx design plan*.

Ports
-----

Every port is registered at the boundary. There is no combinational path from
an input port to an output port, and every ``ready`` is a register output.
Each clock must stay within 0.5% of its rated frequency. The two clocks may
have any phase to each other and may drift against each other.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 80 MHz (12.5 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fe_clk``
     - in
     - 1
     -
     - front-end clock, 50 MHz (20 ns), asynchronous to ``clk``
   * - ``fe_rst_n``
     - in
     - 1
     - async
     - front-end reset, active low
   * - ``bin_valid``
     - in
     - 1
     - ``fe_clk``
     - a bin is offered
   * - ``bin_data``
     - in
     - 32
     - ``fe_clk``
     - the bin (format below)
   * - ``bin_ready``
     - out
     - 1
     - ``fe_clk``
     - the block can take a bin
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - a command word is offered
   * - ``cmd_data``
     - in
     - 16
     - ``clk``
     - the command word
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - the block can take a command word
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - a byte is offered to the MAC
   * - ``dec_data``
     - out
     - 8
     - ``clk``
     - the byte
   * - ``dec_tag``
     - out
     - 2
     - ``clk``
     - what the byte belongs to (table below)
   * - ``dec_last``
     - out
     - 1
     - ``clk``
     - last byte of a unit (a frame's payload, a word, a packet)
   * - ``dec_ready``
     - in
     - 1
     - ``clk``
     - the MAC can take a byte
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, 0 in operation
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - scan chain inputs, ignored in operation
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``fe_clk``
     - scan chain outputs, not for use in operation

All three streams use the usual valid/ready rule. A word moves in a cycle
whose rising clock edge sees both ``valid`` and ``ready`` high. A sender must
keep ``valid`` and its data stable until the word moves. The block keeps
``dec_valid``, ``dec_data``, ``dec_tag`` and ``dec_last`` stable until the MAC
takes the byte, and never lowers ``dec_valid`` before that. ``ready`` may rise
and fall at any cycle.

Bins, symbols and frames
------------------------

.. list-table:: ``bin_data``
   :header-rows: 1

   * - bits
     - field
   * - 31:20
     - I, two's complement
   * - 19:8
     - Q, two's complement
   * - 7
     - frame mark ``M``
   * - 6:0
     - carrier index ``k``, 0 to 83

A symbol is 84 bins, sent in carrier order 0 to 83. The front end sends at most
one bin per ``fe_clk`` cycle and one symbol per 8.56 us (685 core cycles) in
operation. The 685-cycle spacing applies to complete symbols. Bins of
incomplete symbols and dropped bins may come at one per ``fe_clk`` cycle, and
the block holds the front end back with ``bin_ready`` while it catches up.

The frame mark has a meaning on two carriers only. ``M`` on carrier 0 starts a
frame, and ``M`` on carrier 83 marks the last symbol of a frame. On other
carriers it is ignored.

A frame is a sequence of symbols numbered from 0:

.. list-table::
   :header-rows: 1

   * - symbol
     - role
     - modulation
   * - 0
     - phase reference, gives no soft values
     - none
   * - 1 to 4
     - frame control, 336 soft values
     - DBPSK on all 84 carriers
   * - 5 and on
     - payload
     - DBPSK, DQPSK or ROBO, as the frame's settings say

Symbol 0 carries ``M`` on carrier 0. The frame ends with the symbol that
carries ``M`` on carrier 83, which must be symbol 5 or later. ``M`` on carrier
83 of symbols 0 to 4 is ignored.

Bin acceptance
^^^^^^^^^^^^^^

The block keeps an expected carrier index ``e`` (0 at a symbol boundary) and
whether a frame is open. Each bin taken from the input queue is handled by the
first rule that applies:

1. ``k`` = 0 and ``M`` = 1: a new frame starts. An open frame is closed as
   aborted as soon as the bin reaches the head of the queue (a partial symbol
   of it is discarded), and the bin is taken later, once that close has been
   handed on. ``ABORTS`` counts the close when it happens, so a readback can
   show it before ``FRAMES`` counts the start. The new frame's settings are
   taken from the committed registers when the bin is taken.
2. ``k`` = 0 while ``e`` is not 0: the partial symbol is discarded, the open
   frame is closed as aborted, and no frame is open afterwards. The bin is then
   dropped.
3. No frame is open: the bin is dropped.
4. ``k`` = ``e``: the bin is accepted into the symbol. ``e`` advances, and wraps
   to 0 after carrier 83, which completes the symbol.
5. Otherwise (a repeated, skipped or out-of-range index): the bin is dropped
   and ``e`` is unchanged.

Every dropped bin adds one to ``DROPPED``. A bin dropped while a frame is open
also sets that frame's ``dropped`` status bit. Only accepted bins update the
stored bins and weights below. A bin is never dropped because of back-pressure:
the block stops taking bins from the front end instead.

A frame is also closed as aborted when the front end is reset while the frame
is open (see Resets). An aborted frame keeps what was complete before the
abort, so its frame-control word is sent if all four frame-control symbols were
complete, and the payload of its complete symbols (or complete ROBO blocks) is
decoded and sent.

Differential demapping
----------------------

For every carrier ``k`` the block stores the last accepted bin
(``Ip``, ``Qp``) and an 8-bit carrier weight ``w`` (0 to 255). For an accepted
bin (``I``, ``Q``) of carrier ``k``:

.. code-block:: none

   zr = I*Ip + Q*Qp
   zi = Q*Ip - I*Qp

using the stored values from before this bin. Soft values are 8-bit two's
complement, limited to -127 to +127, with positive meaning bit 0:

.. code-block:: none

   soft(z) = clamp((z * w) >>> s, -127, 127)

where ``>>>`` is an arithmetic shift right (rounding down) and ``s`` is the
frame's ``SHIFT`` setting. A DBPSK carrier gives one value, ``soft(zr)``. A
DQPSK carrier gives two, ``soft(zr)`` then ``soft(zi)``. The DQPSK phase
changes are pi/4, 3pi/4, 5pi/4 and 7pi/4 for the bit pairs 00, 10, 11 and 01
(first bit from the cosine, second from the sine). DBPSK uses 0 for bit 0 and
pi for bit 1.

In payload symbols a carrier whose tone-map bit is 0 gives soft values of 0
(erasures), in place of the values above. Frame-control symbols use every
carrier.

The reference symbol stores its bins and sets ``w`` = 128 on every carrier.
After each accepted bin of a frame-control or payload symbol the weight is
updated from that bin's ``zr`` and ``zi``:

.. code-block:: none

   DBPSK:  error = |zi|,             size = |zr|
   DQPSK:  error = ||zr| - |zi||,    size = |zr| + |zi|
   if 4*error > size:  w = w - (w >> 3)
   else:               w = w + ((255 - w) >> 3)

The stored bin of carrier ``k`` is then replaced by the new bin. Bins of a
symbol that is later discarded still update the store.

Coded values and the interleaver
--------------------------------

A payload symbol carries a fixed number of coded values ``N``: 84 in DBPSK and
ROBO, 168 in DQPSK. Slot ``v`` of a symbol is value ``v`` in carrier order (in
DQPSK, carrier ``k`` holds slots 2k and 2k+1). The tone map does not change the
layout, because masked carriers are erasures.

In DBPSK and DQPSK the coded stream of each symbol is interleaved by a table of
12 columns and ``R`` = ``N``/12 rows (7 or 14). Coded value ``p`` is written at
row ``p div 12``, column ``p mod 12``, and the table is sent column by column,
so

.. code-block:: none

   slot v  ->  coded position p = 12 * (v mod R) + (v div R)

In ROBO every coded value is sent four times, as copies 0 to 3 in four
consecutive payload symbols (a block). Payload symbol ``n`` of a frame (counting
from 0) carries copy ``n mod 4``. Copy ``c`` places coded position ``p`` at slot

.. code-block:: none

   v(p, c) = (7 * (p mod 12) + (p div 12) + 21 * c) mod 84

which is the DBPSK table's slot moved on by 21c carriers, and the block combines the four copies as
``clamp(copy0 + copy1 + copy2 + copy3, -127, 127)`` for each position. A ROBO
frame ends on the last copy of a block. Copies of an incomplete block at the
frame's end are discarded (see ``robo_partial`` in the status byte).

Convolutional code and depuncturing
-----------------------------------

The code has rate 1/2 and constraint length 7. The encoder state ``s`` holds the
last six input bits, bit 5 the most recent. For input ``u``:

.. code-block:: none

   r  = (u << 6) | s
   c0 = parity(r & 0o133)
   c1 = parity(r & 0o171)
   s' = (u << 5) | (s >> 1)

The encoder starts each frame in state 0, and the last six input bits of a
frame are 0 (the tail). At rate 1/2 each trellis step sends ``c0`` then ``c1``.
At rate 3/4 steps are taken in groups of three and four values are sent per
group: ``c0`` and ``c1`` of the first step, ``c0`` of the second and ``c1`` of
the third. The puncturing phase starts at the frame's first payload value and
runs on across symbol boundaries. ROBO always uses rate 1/2.

A frame with ``S`` payload symbols (``S``/4 ROBO blocks) has ``T`` trellis
steps: 42 per DBPSK symbol at rate 1/2, 63 at rate 3/4, 84 per DQPSK symbol at
1/2, 126 at 3/4, and 42 per ROBO block. The frame carries ``T`` - 6 payload bits.

Decoding
^^^^^^^^

The receiver's values reach the decoder in coded order (the deinterleaved or
combined positions, symbol after symbol). Each trellis step gets a pair
(``a``, ``b``): at rate 1/2 the next two values, at rate 3/4 (``v0``, ``v1``),
(``v2``, 0) and (0, ``v3``) for the three steps of a group. A missing value is
an erasure of 0. The branch metric for expected bits (``e0``, ``e1``) is

.. code-block:: none

   cost(e, x) = 127 - x  if e = 0,   127 + x  if e = 1
   bm         = cost(e0, a) + cost(e1, b)            (0 to 508)

Path metrics are 14-bit unsigned values with arithmetic modulo 2^14. At the
start of each frame metric 0 is 0 and every other metric is 1024. For new
state ``t`` the two predecessors are ``s0`` = ((t & 31) << 1) and ``s1`` =
``s0`` | 1, both with input ``u`` = t >> 5:

.. code-block:: none

   x0 = (pm[s0] + bm(s0, u)) mod 2^14
   x1 = (pm[s1] + bm(s1, u)) mod 2^14
   d  = 1 if (x0 - x1) mod 2^14, read as a signed 14-bit value, is above 0
   pm'[t] = x1 if d else x0

The decision bit ``d`` of every state is kept for every step. A traceback from
state ``S`` at step ``j`` gives the bit ``S >> 5`` for step ``j`` and goes on to
state ((S & 31) << 1) | d[j][S] at step ``j`` - 1.

Bits are released in chunks with a traceback length of 64 and a chunk of 64
bits. For ``k`` = 1, 2, and so on, once a frame has at least 64k + 64 steps, a
traceback from state 0 at step 64k + 63 down to step 64(k-1) releases the bits
of steps 64(k-1) to 64k - 1. When the frame ends after ``T`` steps with ``m``
such chunks done, a traceback from state 0 at step ``T`` - 1 down to step 64m
releases the bits of steps 64m to ``T`` - 7. The payload is the bits of steps 0
to ``T`` - 7 in order, packed into bytes with the first bit in bit 0. The last
byte is filled with zeros.

Frame control
-------------

The frame-control word has 16 bits ``f[15:0]``, arranged as a 4 by 4 array
``u[i][c]`` = ``f[4i + c]``, and sent as a 5 by 5 single-parity product code.
Code bit ``j`` (0 to 24) sits at row ``j div 5`` and column ``j mod 5``:

.. list-table::
   :header-rows: 1

   * - code bits
     - value
   * - 5i + c (i, c below 4)
     - ``u[i][c]``
   * - 5i + 4
     - XOR of row ``i``
   * - 20 + c
     - XOR of column ``c``
   * - 24
     - XOR of all 16 word bits

The 336 values of frame-control symbols 1 to 4 are numbered ``t`` = 84(n - 1)
+ ``k``. Value ``t`` below 325 carries code bit ``t mod 25``, so each code bit is
sent 13 times. Values 325 to 335 carry nothing and are ignored. The decoder
sums the 13 values of each code bit and limits the sum to -511 to +511, giving
``L[i][j]``. It then runs four iterations of min-sum decoding. The extrinsic
arrays ``Er`` and ``Ec`` start at 0, and ``limit`` clamps to -511 to +511:

.. code-block:: none

   for iteration in 1..4:
       for each row i:     a[j] = limit(L[i][j] + Ec[i][j])
                           Er[i][j] = sign(prod a[x], x != j) * min |a[x]|, x != j
       for each column j:  b[i] = limit(L[i][j] + Er[i][j])
                           Ec[i][j] = sign(prod b[x], x != i) * min |b[x]|, x != i
   bit[i][j] = 1 if L[i][j] + Er[i][j] + Ec[i][j] < 0

Here the sign of 0 counts as positive. The word is the decided bits at
positions 5i + c. It is sent as two bytes with tag 1, ``f[7:0]`` first.

The decisions of all 25 code bits are then checked against the code. Every
row (bits 5i to 5i + 4) and every column (bits j, j + 5, and so on to
j + 20) must have an XOR of 0. A word whose decisions break any of these ten
parities is sent as decided and is counted in ``FC_ERRORS``. For example, a
word decided with bits 0 and 2 set and every other bit clear breaks columns 0
and 2 but no row. A wrong word whose decisions form a valid code word is not
counted. The check leaves the frame's status byte unchanged, with bit 3
reserved and 0. That byte is assembled when the demapper closes the frame and
travels behind the payload, so the next frame's word can leave ahead of it,
and a flag added at the output would mark the wrong frame.

Output stream
-------------

.. list-table::
   :header-rows: 1

   * - ``dec_tag``
     - unit
     - bytes
     - ``dec_last``
   * - 0
     - a frame's payload
     - ``ceil((T - 6)/8)``, none when ``T`` is 0
     - on the last payload byte
   * - 1
     - a frame-control word
     - 2
     - on the second byte
   * - 2
     - a readback packet
     - 2 + 2n
     - on the last byte
   * - 3
     - a frame's status byte
     - 1
     - always

.. list-table:: Status byte
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``aborted``
     - the frame was closed by a start mark, a carrier 0 in mid-symbol or a
       front-end reset
   * - 1
     - ``dropped``
     - one or more bins were dropped while the frame was open
   * - 2
     - ``robo_partial``
     - complete copies of an incomplete ROBO block were discarded at the end
       (a partial symbol alone does not set it)
   * - 3
     - reserved
     - always 0
   * - 7:4
     - frame number
     - the count of frames started since the core reset, modulo 16 (the first
       frame is 0)

Every frame that is started gives a status byte. The order at ``dec_`` obeys
these rules, and is otherwise free:

* bytes of one tag leave in the order that they are made, and the units of one
  tag never interleave;
* a frame's frame-control word leaves before its first payload byte;
* a frame's status byte leaves after its frame-control word and its last
  payload byte;
* readback packets leave in the order of their commands.

Bytes of different tags may interleave at any byte. The block gives readback
bytes priority over frame-control bytes, and those priority over payload and
status bytes. Priority applies as bytes enter the output stage, which holds two
bytes, so up to two bytes of other tags can leave ahead of a waiting readback
byte.

Commands and registers
----------------------

Commands are packets of 16-bit words. The first word is a header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:12
     - opcode: 1 write, 2 read, any other value is a one-word packet that is
       ignored
   * - 11:8
     - first register ``a``
   * - 7:0
     - count ``n``

A write packet is followed by ``n`` data words for registers ``a`` to
``a`` + ``n`` - 1. Words for registers 8 and above are taken and discarded. The
written registers change together, in the cycle after the packet's last word
is taken, so a packet takes effect as a whole and one packet can set mode,
puncturing and tone map together. A packet with ``n`` = 0 changes nothing.

A read packet is the header alone. It is answered by a readback packet with
tag 2: the byte ``a``, the byte ``n``, then registers ``a`` to ``a`` + ``n`` - 1,
each low byte first. Registers 16 and above read as 0. The block takes no
further command word until every byte of the readback packet has been handed to
the output stage.

Each register of a readback packet is read in one cycle, which gives both of
its bytes, so a counter is never torn between its low and high byte. That cycle
is the one in which the byte ahead of the register's low byte (the byte ``n``,
or the high byte of the register before) is handed to the output stage, so the
registers of one packet are read in different cycles. While ``dec_ready`` stays
high from the cycle ``h`` that takes the read header on, byte ``j`` of the
packet (byte 0 is ``a``) leaves at ``dec_`` in cycle ``h`` + 4 + ``j``, and
register ``a`` + ``i`` is read in cycle ``h`` + 4 + 2i. A register read in a
cycle shows the updates of all earlier cycles, and an update in the same cycle
appears only in a later readback. Only registers 8 to 13 can change during a
packet, since no command word is taken until it has been handed on. ``FRAMES`` counts a start
bin, and ``DROPPED`` a dropped bin, in the cycle after the one in which the bin
is taken from the input queue. For example, a read header 0x2A03 taken in cycle
``h`` reads ``FRAMES`` in cycle ``h`` + 8. A start bin taken from the queue in
cycle ``h`` + 7 is counted in cycle ``h`` + 8 and is missing from the packet,
while one taken in cycle ``h`` + 6 is counted in cycle ``h`` + 7 and included.

``FC_ERRORS`` counts a frame-control word in the cycle after the one in which
the word's second byte moves at ``dec_``. A read header 0x2D01 taken in cycle
``h`` reads ``FC_ERRORS`` in cycle ``h`` + 4. The packet's first byte reaches
``dec_`` in that cycle, so a word's second byte can still move there in cycles
``h`` + 1 to ``h`` + 3. If it moves in cycle ``h`` + 1 or ``h`` + 2, it is
counted in cycle ``h`` + 2 or ``h`` + 3 and included in the packet. If it moves
in cycle ``h`` + 3, it is counted in cycle ``h`` + 4 and is missing from the
packet, and only the next readback shows it.

A frame takes ``MODE``, ``TONEMAP`` and ``SHIFT`` from the registers as they are
when its start bin is taken from the input queue. Writes that complete later
apply from the next frame on, so a frame never sees part of a packet.

.. list-table:: Registers
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - content
   * - 0
     - ``MODE``
     - read/write
     - 0x0000
     - bits 1:0 modulation (0 DBPSK, 1 DQPSK, 2 ROBO, 3 taken as DBPSK), bit 4
       rate (0 for 1/2, 1 for 3/4, ignored in ROBO), other bits read as written
   * - 1 to 6
     - ``TONEMAP0`` to ``TONEMAP5``
     - read/write
     - 0xFFFF
     - bit ``b`` of ``TONEMAPi`` enables carrier 16i + b (bits for carriers 84
       to 95 read as written and are not used)
   * - 7
     - ``SHIFT``
     - read/write
     - 0x0014
     - bits 4:0 give ``s``, other bits read as written
   * - 8
     - ``DEMAP_MAX``
     - read
     - 0
     - the largest demapper time of a symbol since reset, in cycles
   * - 9
     - ``DECODE_MAX``
     - read
     - 0
     - the largest decoder time of a payload symbol or ROBO block since reset,
       in cycles
   * - 10
     - ``DROPPED``
     - read
     - 0
     - bins dropped since reset, stops at 0xFFFF
   * - 11
     - ``ABORTS``
     - read
     - 0
     - frames closed as aborted since reset, stops at 0xFFFF
   * - 12
     - ``FRAMES``
     - read
     - 0
     - frames started since reset, wraps at 0x10000
   * - 13
     - ``FC_ERRORS``
     - read
     - 0
     - frame-control words sent since reset whose decisions break a parity
       (see Frame control), stops at 0xFFFF
   * - 14 and 15
     - reserved
     - read
     - 0
     - 0

``FC_ERRORS`` counts from the first engineering change, plrx_eco1. In earlier
releases register 13 is reserved and reads 0.

The demapper time of a frame-control or payload symbol counts the cycles from
the one in which the symbol's carrier-0 bin is taken from the input queue to
the one in which its last soft value leaves the demapper, both included. The
decoder time counts the cycles from the one in which the first soft value of a
payload symbol (or ROBO block) enters the Viterbi decoder to the one in which
the decisions of its last trellis step are written, both included. Symbols
that are discarded are not counted.

Both times start and end at internal events, so their values cannot be
predicted from the ports. ``DEMAP_MAX`` and ``DECODE_MAX`` read 0 until the
first counted symbol and never decrease. In the workload under Performance
they stay under its limits. Otherwise their values depend on internal timing.

Performance
-----------

The block decodes DQPSK at rate 3/4 on all carriers without end, with each
symbol's 84 bins back to back, one per ``fe_clk`` cycle, and symbols starting
685 core cycles apart. In that workload the demapper time stays under 100 cycles
and the decoder time under 200. The demapper time runs from carrier 0 to the
symbol's last value, so bins spread over the symbol period give a longer time.
The bench also measures the latency of each frame, the number of rising
``clk`` edges from the ``fe_clk`` edge that takes the frame's last bin to the
``clk`` edge that moves its last payload byte.

Back-pressure
-------------

``dec_ready`` may stay low for any time. Nothing is lost or reordered: the block
stops decoding, stops taking bins from the input queue once its buffers are
full, and then lowers ``bin_ready`` when the 64-entry queue is full.
``cmd_ready`` also stays low while a readback packet cannot be handed on. Once
``dec_ready`` is high again every stream carries on where it stopped.

Resets
------

Each reset is asserted asynchronously and must be held low for at least 400 ns
(32 ``clk`` cycles and 20 ``fe_clk`` cycles) with both clocks running. At power
up both resets are asserted together. A reset reaches the other clock's logic
only through a synchronizer, so neither side ever sees the other change state
between its clock edges.

.. list-table::
   :header-rows: 1

   * - event
     - ``bin_`` port
     - core
   * - ``rst_n`` low
     - ``bin_ready`` falls at the third ``fe_clk`` edge after ``rst_n`` falls
       (or the fourth, see below). Bins taken up to and including that edge
       are discarded.
     - Every core register returns to its reset value, and the input queue is
       emptied. ``cmd_ready`` and ``dec_valid`` are low from the fall of
       ``rst_n`` until the core leaves reset.
   * - ``fe_rst_n`` low
     - ``bin_ready`` falls at the third ``fe_clk`` edge after ``fe_rst_n``
       falls (or the fourth, see below), and the bin taken on that edge is
       discarded. Bins taken on the edges before it are handled as usual if
       the core takes them from the queue before the reset reaches it, and are
       discarded with the queue otherwise.
     - The input queue is emptied, a partial symbol is discarded and an open
       frame is closed as aborted. Everything else carries on, registers,
       pending output and frames already closed included. The next frame
       starts at a start mark.
   * - release of ``rst_n``
     - ``bin_ready`` rises again within 16 ``fe_clk`` cycles of the later
       release, if the queue has room.
     - ``cmd_ready`` rises within 4 ``clk`` cycles.
   * - release of ``fe_rst_n``
     - as above
     - no change

The third edge holds when the fall is sampled at the first ``fe_clk`` edge
after it. When the fall comes too close before that edge to be sampled there,
each row above applies one edge later, so ``bin_ready`` falls at the fourth
edge and the bin taken on it is discarded. No data is lost or corrupted either
way.

Bins that the core still takes after a front-end reset falls give the outcome
of a reset that fell up to two ``fe_clk`` edges later. For example, a start bin
taken on the second edge after the fall can open a frame that the same reset
then closes as aborted. That frame sends a status byte and is counted in
``FRAMES`` and ``ABORTS``, and every later frame number is one higher.

A bin, command or byte offered in the first cycle after a reset ends waits for
``ready`` and is then taken normally. No port takes a transfer while the logic
behind it is in reset.

Test mode
---------

``scan_mode`` and ``scan_en`` are 0 in operation. With ``scan_mode`` at 1 the
reset synchronizers are bypassed. ``rst_n`` resets the core at once and reaches
``bin_ready`` as in operation, at the third ``fe_clk`` edge. The front-end side
of the input queue has no asynchronous reset, so ``fe_rst_n`` acts there at the
next ``fe_clk`` edge. ``bin_ready`` falls at that edge, and the bin taken on it
is discarded. With ``fe_clk`` stopped, ``bin_ready`` keeps its value.
``scan_en`` shifts the scan chains and enables every clock gate. The chains
are inserted in layout. Before insertion ``scan_out`` is 0, and after
it each bit shows the last register of its chain, in operation too, so its
value there carries no meaning and may be unknown after a reset.
