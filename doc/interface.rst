Gannat-CPR interface
====================

This document gives what you see at the ports and in the registers of
``gannat_cpr``, fully enough to verify the block from. Input and output delays
are at the slow corner (ss, 1.60 V, 100 C). Every input is driven by a
``sky130_fd_sc_hd__buf_4`` and every port carries 15 fF.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Timing
   * - ``rxl_clkK`` (K = 0 to 3)
     - in
     - 1
     - own
     - west
     - 9.999 ns
   * - ``rst_rxlK_n``
     - in
     - 1
     - async
     - west
     - asserted asynchronously, released through a synchronizer
   * - ``rxl_dataK``
     - in
     - 24
     - ``rxl_clkK``
     - west
     - input 1.0 ns min, 4.0 ns max, against the clock at the pin
   * - ``rxl_validK``, ``rxl_markerK``
     - in
     - 1
     - ``rxl_clkK``
     - west
     - as ``rxl_dataK``
   * - ``clk_core``
     - in
     - 1
     -
     - south, between the southern deskew RAMs
     - 11.111 ns
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - as ``rst_rxlK_n``
   * - ``dec_data``
     - out
     - 128
     - ``clk_core``
     - east
     - output 5.0 ns
   * - ``dec_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - output 5.0 ns
   * - ``dec_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - input 5.0 ns
   * - ``cfg_in_data``
     - in
     - 32
     - ``clk_core``
     - south
     - input 6.1 ns
   * - ``cfg_in_first``, ``cfg_in_last``, ``cfg_in_valid``
     - in
     - 1
     - ``clk_core``
     - south
     - input 6.1 ns
   * - ``cfg_in_ready``
     - out
     - 1
     - ``clk_core``
     - south
     - output 5.5 ns
   * - ``cfg_out_data``
     - out
     - 32
     - ``clk_core``
     - south
     - output 5.5 ns
   * - ``cfg_out_first``, ``cfg_out_last``, ``cfg_out_valid``
     - out
     - 1
     - ``clk_core``
     - south
     - output 5.5 ns
   * - ``cfg_out_ready``
     - in
     - 1
     - ``clk_core``
     - south
     - input 6.1 ns
   * - ``clk_tx``
     - in
     - 1
     -
     - south, east end
     - 10.000 ns
   * - ``rst_tx_n``
     - in
     - 1
     - async
     - south, east end
     - as ``rst_rxlK_n``
   * - ``tx_in``
     - in
     - 144
     - ``clk_tx``
     - south, east end
     - input 5.5 ns
   * - ``tx_out``
     - out
     - 144
     - ``clk_tx``
     - north, east end
     - output 5.0 ns
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - 40.000 ns, mode ``shift`` only
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - north
     - low in mode ``func``, high in mode ``shift``
   * - ``scan_in``
     - in
     - 12
     - ``scan_clk``
     - north
     - input 10.0 ns in mode ``shift``
   * - ``scan_out``
     - out
     - 12
     - ``scan_clk``
     - north
     - output 10.0 ns in mode ``shift``

Where no earliest arrival is given, inputs are timed for hold from the clock
edge (minimum delay 0).

Lanes
-----

Lane K carries stream K. A lane word is sampled on every rising edge of
``rxl_clkK``. The samples carry the constellation at half the decision scale:
the 256-QAM points arrive at 64 (2k + 1) on each axis, up to 960, and the
QPSK points at 512. This leaves room in the 12-bit format for a corner point
at any carrier phase together with noise and crosstalk. Pilot symbols should be
points of the constellation in use or of a lower order, because the LMS takes
each pilot as a decision level (see the specification, Pilot reads). Words with ``rxl_validK`` low are idle words and are deleted.
``rxl_markerK`` is set on the first symbol of every frame, and frames are at
least 1,024 symbols long. The lanes cannot be stalled. The word rate of a lane
must not exceed the ``clk_core`` frequency, and the block is specified for up
to 80 MBd per lane.

The lanes may be skewed against each other by up to 500 symbols. The block
finds the markers, aligns the lanes and reports the skew in ``SKEW``.

Decoder stream
--------------

The decoder stream is a valid/ready interface on ``clk_core``. A word is
transferred on each rising edge at which ``dec_valid`` and ``dec_ready`` are
both high. ``dec_valid`` is low while the core is in reset, and a word, once
valid, is held until it is taken.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 24k+23 : 24k+12
     - I of stream k's equalized sample z (two's complement)
   * - 24k+11 : 24k
     - Q of stream k's equalized sample z
   * - 96+8k+7 : 96+8k+4
     - I level index of stream k's decision, right-aligned
   * - 96+8k+3 : 96+8k
     - Q level index of stream k's decision, right-aligned

Words leave in symbol order, one symbol of all four streams per word. With
``dec_ready`` high the block delivers one word for every aligned symbol, up to
one word per ``clk_core`` cycle while a backlog drains.

Stall bound
~~~~~~~~~~~

The lanes keep sending while ``dec_ready`` is low, so the decoder may hold it
low only for a bounded time. Let r be the lane symbol rate divided by the
``clk_core`` frequency (8/9 at 80 MBd) and s the skew in symbols. Count the
backlog B in words: B grows by r in every cycle in which ``dec_ready`` is low
and falls by 1 - r in every cycle in which it is high, down to its idle value.
No word is lost as long as B stays within the room of the leading lane:

.. math::

   B \le 512 + 16 - s - 8

which counts the 512 words of the delay line and the 16 entries of the lane
FIFO, less a margin of eight words. The margin covers the count jitter at the
markers, the latency of the FIFO's pointer synchronizers and the words in
flight between the FIFO and the line. A single stall that starts from an idle
backlog may therefore last

.. math::

   T = \lfloor (520 - s) / r \rfloor

cycles, which is 22 cycles at 500 symbols of skew and 80 MBd, and grows by 9/8
of a cycle for every symbol of skew less. The bench case ``stall_bound`` holds
stalls of 22 cycles at three phases at 500 symbols of skew without loss. A
stall of 23 cycles loses a word at some phases of the lane clocks and not at
others, so the bound has no margin left at that skew. Repeated stalls add up: 20 cycles low, 20 high and 20 low again raise B
by 17.8, lower it by 2.2 and raise it by 17.8, so they break the bound at 500
symbols of skew although each stall alone is within it. A stall past the bound
overruns the leading lane, sets its ``overrun`` bit in ``STATUS`` and restarts
the marker search. The restart drops the words that the lane FIFOs hold, so
the block locks again on later markers and never pairs words across the lost
ones. After a stall that overruns several lanes, the block locks again within
about one frame plus the skew after ``dec_ready`` rises. A train of one-cycle
stalls, one in every ten cycles, keeps B at or below r and loses nothing. The
bench case ``stall_bound`` runs 60 of them at 500 symbols of skew without
loss, and then 40 periods of 36 cycles with ``dec_ready`` low in cycles 0, 2,
4 and 6 of each, which keep B below 3.2 words. The bound holds for every
pattern of stalls, since each cycle with
``dec_ready`` low costs the lanes at most one word of reading, and while a
backlog drains the block offers a word in every cycle.

Configuration stream
--------------------

Configuration packets arrive on ``cfg_in`` and responses leave on
``cfg_out``. Both are valid/ready interfaces on ``clk_core`` with a 32-bit
word, a first flag and a last flag. A word is transferred on each rising edge
at which valid and ready are both high.

Every configuration input goes straight into a flip-flop at its pin, and
every configuration output comes straight from one. The one exception is
``cfg_out_ready``, which also reaches the ``cfg_out_valid`` flip-flop through
one gate, because a word taken at an edge must not stay valid after it. After
every transfer ``cfg_out_valid`` is low for at least one cycle, so a response
leaves at most one word every two cycles.

Packets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of the header
     - Field
   * - 31:28
     - opcode: 1 write, 2 read, 3 read response
   * - 27:24
     - zero
   * - 23:16
     - count, 1 to 255 words
   * - 15:12
     - zero
   * - 11:0
     - word address

A write packet is the header followed by count data words, written to the
address, the address plus one and so on. A read packet is the header alone,
with ``cfg_in_last`` set on it. The response to a read is a packet on
``cfg_out``: a header with opcode 3 and the count and address of the read,
then count data words, with ``cfg_out_first`` on the header and
``cfg_out_last`` on the final word.

``cfg_in_first`` marks a header. A word with ``cfg_in_first`` set is always
taken as a header, even in the middle of a packet. After a reset, and after a
malformed packet, the block discards words until the next first word.

.. list-table::
   :header-rows: 1

   * - Malformed case
     - Outcome
   * - ``cfg_in_last`` on a data word before count words
     - the word that carries ``cfg_in_last`` is written and ends the packet
   * - ``cfg_in_last`` on a write header
     - nothing is written, the packet ends
   * - count words without ``cfg_in_last`` on the last
     - the words after it are discarded up to the next first word
   * - a first word in the middle of a packet
     - the old packet ends there, the first word starts a new one
   * - unknown opcode, count 0, or a read header without ``cfg_in_last``
     - the packet is discarded up to the next first word
   * - a word without ``cfg_in_first`` while no packet is open
     - discarded, and not counted as an error

Each malformed packet sets ``cfg_error`` in ``STATUS``.

Data word i of a write goes to the address plus i, modulo 4096. Bits 27:24
and 15:12 of a header are ignored.

A word without ``cfg_in_first`` that arrives while no packet is open is
discarded without an error. Every malformed packet pulses ``cfg_error`` once,
in the cycle after the parser takes its offending word (see Timing). A first
word inside an open write packet counts once, even when the new packet is
malformed too.

Flow control
~~~~~~~~~~~~

Because ``cfg_in_ready`` is a register output, a word can arrive at every edge
at which it is high before the block can react. Accepted words wait in a
two-entry input buffer in front of the packet parser. ``cfg_in_ready`` is low
during reset and in the first cycle after release. After that it is high in
cycle t+1 when, at the end of cycle t, the buffer is empty, or holds one word
and ``cfg_in_ready`` was low in cycle t. No accepted word is lost or taken
twice.

The parser takes one word per cycle, the oldest buffered word or else the
word accepted at the last edge. It takes no word:

* from the cycle after it takes a read header until the second cycle after
  the edge at which the last response word is taken, because one read is
  served at a time,
* while a pilot word waits for a write slot because both slots hold writes
  (see Where requests meet below).

While the parser waits, the buffer fills and ``cfg_in_ready`` falls.

Timing
~~~~~~

The figures below hold for a word accepted in cycle c (transferred at the
edge that ends cycle c) while the input buffer is empty. A word that waits in
the buffer moves every figure by the cycles it waits.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - the parser takes the word
     - c+1
   * - a register write takes effect
     - at the end of c+2
   * - a pilot word is written through SRAM port 0
     - c+3, later if it is held
   * - ``cfg_error`` pulses for a malformed word
     - c+2, and ``STATUS`` shows the sticky bit from c+3
   * - the response header of a read is valid, with ``cfg_out_ready`` high
     - c+3
   * - register word k of the response (k = 1 to count)
     - c+3+2k
   * - the read of register word k is issued to the register file
     - c+2 for word 1, and for each later word the first cycle in which the
       word before it is valid
   * - pilot word k of the response
     - c+2+3k
   * - the read of pilot word k is issued
     - c-1+3k, and not before the cycle after the last earlier pilot write is
       issued

A one-word register read therefore gives the header in c+3 and the data in
c+5, and the parser takes words again from c+7. With a pilot write accepted
in c-1, pilot word 1 comes in c+6. ``STATUS``, ``SKEW``, ``CM_FREQ`` and
``DM_FREQ`` return the value present in the cycle in which the read of that
word is issued.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x47435052
     - block identifier
   * - 0x001
     - ``CONTROL``
     - 1:0
     - RW
     - 3
     - ``qam_order``: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
   * -
     -
     - 4
     - RW
     - 1
     - ``lms_enable``
   * -
     -
     - 5
     - RW
     - 1
     - ``cancel_enable``
   * -
     -
     - 8
     - W1P
     - 0
     - ``realign``: restart the marker search. For a write accepted in cycle
       c the pulse is high in c+3. The lock-step read of c+3 still goes, the
       lines are empty after c+3, each lane FIFO drops the words its read
       side sees at the end of c+3, and the loops are in WAIT at the end of
       c+4.
   * -
     -
     - 9
     - W1P
     - 0
     - ``reacquire``: return the loops to WAIT, at the end of c+3 for a write
       accepted in cycle c
   * - 0x002
     - ``LOOP_CM``
     - 15:0
     - RW
     - see Arithmetic
     - common-mode loop: kp mantissa 3:0, kp shift 7:4, ki mantissa 11:8,
       ki shift 15:12
   * - 0x003
     - ``LOOP_DM``
     - 15:0
     - RW
     - see Arithmetic
     - differential-mode loop, as ``LOOP_CM``
   * - 0x004
     - ``DETECT``
     - 1:0, 5:4
     - RW
     - 2, 2
     - path A source (bits 1:0) and path B source (bits 5:4): 0 the first
       stream of the path, 1 the second, 2 the mean of both
   * - 0x005
     - ``LMS``
     - 3:0
     - RW
     - see Arithmetic
     - LMS step size as a shift
   * - 0x006
     - ``ACQ_LENGTH``
     - 15:0
     - RW
     - see Arithmetic
     - pilot symbols from each marker: ACQUIRE after a restart, and the
       preamble of every frame in TRACK
   * - 0x008
     - ``STATUS``
     - 0
     - RO
     - 0
     - ``locked``
   * -
     -
     - 1
     - RO
     - 0
     - ``tracking``
   * -
     -
     - 4
     - W1C
     - 0
     - ``align_error``, sticky
   * -
     -
     - 11:8
     - W1C
     - 0
     - ``overrun`` of lanes 3 to 0, sticky
   * -
     -
     - 12
     - W1C
     - 0
     - ``cfg_error``, sticky
   * - 0x009
     - ``SKEW``
     - 9:0
     - RO
     - 0
     - count of the leading line when the last marker was seen
   * - 0x00A
     - ``CM_FREQ``
     - 15:0
     - RO
     - 0
     - common-mode frequency integrator, top 16 bits, two's complement.
       Bits 31:16 read as zero.
   * - 0x00B
     - ``DM_FREQ``
     - 15:0
     - RO
     - 0
     - differential-mode frequency integrator, as ``CM_FREQ``
   * - 0x100 to 0x1FF
     - ``PILOT0``
     - 31:0
     - RW
     - none
     - pilot table of streams 0 (bits 15:0) and 1 (bits 31:16)
   * - 0x200 to 0x2FF
     - ``PILOT1``
     - 31:0
     - RW
     - none
     - pilot table of streams 2 (bits 15:0) and 3 (bits 31:16)

Unmapped addresses read as zero and ignore writes. W1P bits act when written
with one and read as zero. A sticky bit that is set by its event in the same
cycle as a write of one clears it stays set.

The pilot tables are SRAM and hold no value after power-up. Write both
tables before the first acquisition.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a pilot write and a detector read of the same word in the same cycle
     - the write is held for that cycle and tried again in the next. The
       detector reads the old word. The next pilot word waits in the second
       write slot and the one after it in the request register. The parser
       stops while both slots and the request register are full, so nothing
       is lost.
   * - a pilot write and a detector read of different words
     - both proceed in the same cycle
   * - a pilot table rewrite during ACQUIRE or during a preamble in TRACK
     - a pilot write issued in cycle w is seen by every detector read issued
       in cycle w+1 or later. The first symbol with pilot index i that uses
       the new word i is the first whose read (issued in its stage 1) comes in
       w+1 or later. A rewrite therefore takes effect word by word, and one
       pass through the table can mix old and new words. Words that do not
       match the pilots on the link pull the loops off in every preamble
       until the table matches.
   * - a write to ``LOOP_CM``, ``LOOP_DM``, ``DETECT``, ``LMS``, ``CONTROL``
       and a loop or LMS update in the same cycle
     - the update in that cycle uses the old value, every later one the new
       value
   * - a read of ``CM_FREQ``, ``DM_FREQ`` or ``STATUS`` while the loops run
     - returns the value present in the cycle in which the read is issued to
       the register file
   * - a sticky status event and a write of one to its bit in the same cycle
     - the bit stays set
   * - ``realign`` or ``reacquire`` written while a restart is already in
       progress
     - the search restarts once more; the outcome is the same
   * - a core reset in the middle of a packet
     - the packet is lost. After release the parser discards words until the
       next first word, so the remainder of the cut packet cannot be taken as
       a header. A read presented in the first cycle after release is served.
   * - a core reset while a response is being sent
     - the response is cut without ``cfg_out_last``. The receiver must treat
       the next word with ``cfg_out_first`` as the start of a new packet.
       Words accepted behind the read and still in the input buffer are lost
       too, so a read header accepted there gets no response and must be
       sent again after the reset.

Transmit pass-through
---------------------

``tx_out`` is ``tx_in`` delayed by exactly two ``clk_tx`` cycles. Both stages
are cleared by ``rst_tx_n``.

Test
----

In mode ``shift`` (``test_mode`` and ``scan_en`` high) every register is on
one of 12 scan chains clocked by ``scan_clk``, from ``scan_in[i]`` to
``scan_out[i]``. In mode ``func`` both are low and ``scan_out`` carries no
function.
