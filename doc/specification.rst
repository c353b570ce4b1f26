Gannat-CPR specification
========================

Gannat-CPR is the carrier phase recovery and crosstalk compensation block of a
2x2 dual-polarized line-of-sight MIMO backhaul modem. It sits between the
fronthaul PHY and the LDPC decoder. Four lanes arrive from the PHY, each on its
own recovered clock. The block moves them into the core clock, aligns them,
removes the carrier phase of each stream, cancels the residual crosstalk
between the streams, slices to square QAM up to 256-QAM and hands four
equalized samples and four decisions per symbol to the decoder. A 144-bit
transmit bus passes through the block on its own clock.

The block is one flat level, ``gannat_cpr``, in sky130hd. The phase loop
touches all four streams and is the tightest path in the design, so it stays
in one timing graph with no partition boundary across it.

The ports, the configuration packets and the registers are specified in the
interface document. This document describes how the block works and derives
its main sizes and margins.

Streams and formats
-------------------

Streams 0 and 1 are the H and V polarizations of spatial path A. Streams 2
and 3 are the H and V polarizations of spatial path B. Lane k carries stream
k.

.. list-table::
   :header-rows: 1

   * - Item
     - Format
   * - Lane sample
     - 24 bits, I in bits 23:12 and Q in bits 11:0, two's complement
   * - Lane word
     - sample, valid and marker. A word with valid low is an idle word.
   * - Phase
     - 16 bits unsigned, a full turn is 2^16
   * - Level index
     - the top m bits of the offset-binary axis value, (x + 2048) >> (12 - m),
       where m is 2, 4, 6 or 8 bits per symbol divided by two
   * - Decision
     - 8 bits, the I index right-aligned in bits 7:4, the Q index
       right-aligned in bits 3:0
   * - Decision level
     - lvl = ((2 idx + 1) << (4 - m)) - 16, an odd value in -15 to 15.
       The reconstructed axis value is 128 lvl.
   * - Pilot symbol
     - 8-bit I in bits 15:8 and 8-bit Q in bits 7:0, both two's complement.
       Its sample value is 16 times the pilot value.
   * - Decoder word
     - stream k's equalized sample z in bits 24k+23:24k (I above Q) and its
       decision in bits 96+8k+7:96+8k

The QAM order is set by ``qam_order`` (0 QPSK, 1 16-QAM, 2 64-QAM,
3 256-QAM), and m is ``qam_order`` + 1. The constellation points of 256-QAM
are therefore at 128, 384 and so on up to 1920 on each axis, and those of
QPSK at 1024. Because the index is taken from the top bits of the offset
value, a saturated sample always slices to a valid index and no clamp is
needed.

Frames
------

Each lane carries frames of F symbols. F must be at least 1,024. The marker
bit is set on the first symbol of every frame. Each frame starts with the
pilot preamble: symbol i of a frame carries entry i mod 256 of its stream's
pilot table for as long as i is below the acquisition length. The pilot index
of a symbol is the number of symbols since the most recent marker, modulo
256, so the marker symbol reads pilot word 0.

Data path
---------

Each lane FIFO writes only the valid words of its lane on the lane clock.
The deskew unit reads a lane FIFO whenever it holds a word and that lane's
delay line has room, so the FIFO's 16 entries add to the line's 512 when the
read side stops. It writes each lane's words into that lane's SRAM delay line.

The marker search runs as follows:

#. A lane whose marker has not been seen discards every word up to its
   marker word. The marker word becomes the first word of its line.
#. When all four markers have been seen, the block is locked. The skew is
   the count of the leading line at that moment, and can be read from the
   ``SKEW`` register.
#. While the block is searching, if the line of a lane that has seen its
   marker would hold more than 506 words, an alignment error is raised and
   the search restarts at once with all lines empty.
#. When locked, the four lines are read in lock step, one word from each in
   the same cycle, whenever all four hold a word and the pipeline can accept
   it. The four words read together must agree in their marker bits, or an
   alignment error restarts the search.

A line holds 512 words, so a skew of 500 symbols leaves 12 words. The count
taken at the last marker can be off by up to three words because of
synchronizer phase and idle placement. The alignment error is therefore
raised only above 506 words, and every skew up to 500 locks. Markers that are
at least 1,024 symbols apart also guarantee that the search pairs markers of
one frame. With skew s the next marker of the earliest lane comes 1,024 - s
symbols after the latest lane's marker, which is at least 524, so the count
has passed 506 and the search has restarted before a marker of the wrong
frame can be taken.

The search restarts on any of these events: a lane reset, a core reset, an
overrun of a lane FIFO, an alignment error and the ``realign`` command. Every
restart returns the phase loops to their waiting state (see Acquisition and
tracking).

Everything after the deskew read advances on one enable, ``advance``. It is
low only when the decoder port's two-entry skid buffer is full. Cycles with
no aligned word are bubbles. They flow through the pipeline as invalid words
and never change loop state.

SRAM reads
~~~~~~~~~~

The kit's SRAM samples address and chip select at the rising edge, drives
read data after the falling edge and holds it only until the next rising
edge. Every read port is therefore followed by a register at the macro's
data pins, and that register loads on the registered read strobe, never on
``advance`` alone. A read is issued only in a cycle in which ``advance`` is
high and will still be high in the next cycle (``advance_next``, formed from
the skid state and ``dec_ready``), so no read is issued into a stage that
will not advance. This holds for the deskew reads and the pilot reads.

The path from ``dec_ready`` through ``advance_next`` to the read strobes of
six macros is the one combinational path from an input port to a macro. It
is kept to two gate levels in the decoder port.

Phase loop
----------

The phase loop removes the carrier phase of each stream. Streams that share
an oscillator feed one estimate, as the reference on joint carrier phase
estimation for few-mode fiber describes in Section II. The block keeps one
common-mode loop and one differential-mode loop, each of second order.

The detector of stream k computes Im(z conj(r)), where z is the equalized
sample and r is the reference: the pilot in acquisition, the final decision
in tracking. The detector assignment register selects which streams feed the
path estimates eA and eB: the first stream of the path, the second, or the
mean of both. One polarization per path can serve, as Section IV of the same
reference shows. The loops use the common-mode error (eA + eB)/2 and the
differential-mode error (eA - eB)/2.

Each loop filter keeps a frequency integrator f, updated by the integral
gain times the error. The per-stream NCOs apply the loops as follows:

* The phase of every stream advances by f_cm + f_dm (streams 0 and 1) or
  f_cm - f_dm (streams 2 and 3) for each valid sample that enters the NCO
  stage.
* It advances by the proportional terms kp_cm e_cm +/- kp_dm e_dm once for
  each valid decision error.
* A differential-mode phase accumulator beside the stream NCOs follows
  the same rules with f_dm and kp_dm e_dm. Twice its phase feeds the fifth
  lookup, which rotates the cross-path canceller taps.

Per-stream NCOs are used, rather than one common-mode NCO, one
differential-mode NCO and an adder, because they remove the recombination
adder from the loop. Each gain is a 4-bit mantissa and a 4-bit shift. The
fixed-point arithmetic is given in the Arithmetic section.

Stage table
~~~~~~~~~~~

The requirement counts the loop's latency in clk_core cycles, from the
register that holds a final decision to the register that holds the first
derotated sample whose rotation includes that decision's update. The
cycle numbers below count from the cycle in which the derotated sample y
sits in its register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - derotated sample y registered, with the rotated cross-path taps of the
       same symbol
   * - 1
     - tentative slice of y, products of the taps with the 5-bit decision
       levels, compression to carry-save form, pilot read issued
   * - 2
     - final add, subtraction from y, final slice, decision d and sample z
       registered
   * - 3
     - detector Im(z conj(r)), the pilot in the macro-pin register
   * - 4
     - path estimates eA and eB, common-mode and differential-mode errors,
       gain shifts
   * - 5
     - both loop filters, frequency integrators updated
   * - 6
     - per-stream NCOs and the differential-mode phase; the lock-step deskew
       read is issued for the next symbol
   * - 7
     - five sine and cosine lookups; the deskew macros drive their data
   * - 8
     - complex multiply partial products for the derotators and the
       cross-path tap rotations; the lane word is in the macro-pin register
   * - 9
     - final adds, giving y and the rotated taps of the next turn

A decision is registered at the end of cycle 2. The NCO update that it
causes is registered at the end of cycle 6 and first used by the sample whose
sine and cosine are looked up in cycle 7, so the first derotated sample that
includes it is registered at the end of cycle 9. The loop latency is
therefore 7 cycles (``loop_latency_cycles``), against a limit of 9. The round
trip from a derotated sample through its decision to the first derotated
sample that the decision corrects is 9 cycles (``loop_round_trip_cycles``).
Both counts are to the derotator's slot, so a bubble in that slot does not
lengthen them. They hold for back-to-back symbols.

Crosstalk canceller
-------------------

Each stream subtracts the other three streams' decisions times adaptive
complex LMS taps. The number of taps per victim stream is the parameter
``CANCEL_TAPS``:

.. list-table::
   :header-rows: 1

   * - Tap
     - Aggressor of victim k
   * - 0
     - the other polarization of the same path
   * - 1
     - the same polarization of the other path
   * - 2
     - the other polarization of the other path
   * - 3
     - the same-path partner one symbol earlier

``CANCEL_TAPS`` is 3. A value of 2 would leave one of the three interfering
streams uncancelled, which the requirement does not allow. The value 4 adds
the same-path partner's previous symbol.

The crosstalk that a stream of the other path leaves in a derotated stream
turns with twice the differential-mode phase. Each cross-path tap is
therefore rotated by that phasor in cycles 8 and 9, beside the derotation of
the same symbol. The product of the rotated tap with the small decision level
equals the product of the tap with the re-rotated decision, and the forward
path stays at two stages. The canceller first slices y tentatively, forms the
tap products with the tentative 5-bit levels, subtracts their sum from y to
give z, and slices z to give the final decision d.

The LMS update of each tap uses the error z - d of its victim and the
conjugate of its aggressor's decision, rotated back by the same phasor for
cross-path taps, and scaled by the step size (a shift). It runs only in
tracking, only while LMS is enabled, and is pipelined outside the loop.

Acquisition and tracking
------------------------

The phase loops have three states:

.. list-table::
   :header-rows: 1

   * - State
     - Reference
     - Entered
   * - WAIT
     - none: detector errors are not applied, frequency steps still are
     - after reset, after every marker-search restart and after the
       ``reacquire`` command
   * - ACQUIRE
     - the pilot of each symbol
     - when a marker symbol reaches the detector stage in WAIT
   * - TRACK
     - the final decision
     - after ``ACQ_LENGTH`` symbols of ACQUIRE

Returning to WAIT on every restart matters when the carrier has a frequency
offset. At 100 kHz and 80 MBd the carrier turns 0.00125 of a turn per symbol.
If 400 symbols are lost during a realignment, the stream phases miss half a
turn. Square QAM looks the same after a quarter turn, so a loop that resumed
in tracking could settle a quarter or half turn off and slice every symbol
wrongly without any flag. The pilots are not symmetric under those turns, so
the loop relocks at the right phase in ACQUIRE.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk_core``
     - port, modem PLL
     - 11.111 ns
     - everything but the lanes' write sides and the pass-through
   * - ``rxl_clk0`` to ``rxl_clk3``
     - ports, recovered by the PHY
     - 9.999 ns (100 MHz +100 ppm)
     - write side of lane k
   * - ``clk_tx``
     - port, transmit PHY
     - 10.000 ns
     - transmit pass-through
   * - ``scan_clk``
     - port
     - 40.000 ns
     - every register in shift mode

All clocks are asynchronous to each other. Each functional clock reaches its
tree through a ``clock_mux`` that selects ``scan_clk`` when ``test_mode`` is
high.

Each domain has its own active-low reset port. It is asserted
asynchronously and released through a ``reset_sync`` in that domain. In test
mode every reset synchronizer output is held inactive. Only a domain's own
reset clears its registers asynchronously.

A lane FIFO spans two domains, so its halves exchange two flags through
two-flop synchronizers: the lane side's ready flag, which the lane reset
clears and which is set once the write pointer is zero, and the core side's
stop flag, which the core reset sets, which is set whenever the core side sees
the lane not ready, and which is cleared when reading starts. The write
pointer and the overrun toggle have no asynchronous reset. They are cleared
synchronously whenever the lane side sees the core stopped, so a lane reset
never moves a pointer that the core side still samples.

When a lane reset is asserted, the lane side stops writing at once and drops
its ready flag. The core side sees this within three core cycles, stops
reading, clears its read pointer and sets its stop flag, which restarts the
marker search. After release the lane side sees the stop flag, clears its
pointer and raises its ready flag. The core side starts reading when it sees
the ready flag with the synchronized write pointer at zero, and the lane side
writes once it sees the stop flag drop. When the core reset is asserted, the
core side clears at once with its stop flag set. The lane side sees it within
three lane cycles, stops writing and clears its pointer. Words that arrive
while either side is stopped are dropped and are not counted as overruns.

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - Effect
   * - ``rst_core_n``
     - Every core register is cleared: the read halves of the lane FIFOs, the
       deskew, the loops, the taps, the configuration registers and parser,
       and the decoder port. ``cfg_in_ready`` and ``dec_valid`` are low. The
       write half of each lane FIFO sees the core in reset, drops its lane's
       words and clears its write pointer. After release the lanes refill and
       the marker search starts afresh.
   * - ``rst_rxlK_n``
     - The write half of lane K's FIFO stops writing at once and drops the
       lane's words. The core side sees the lane inactive, stops reading it,
       restarts the marker search for all lanes and clears its read pointer.
       The other lanes and the configuration are not disturbed. The loops
       return to WAIT.
   * - ``rst_tx_n``
     - Both pass-through stages are cleared, so ``tx_out`` is zero until two
       ``clk_tx`` cycles after release. Nothing else is affected.

Every reset must be held for at least 8 cycles of every clock, and every lane
clock must run while its reset and the core reset are asserted.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Port 0
     - Port 1
   * - ``u_deskew_ram0`` to ``u_deskew_ram3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - lane delay line, 25 bits used
     - write from the lane FIFO
     - lock-step read
   * - ``u_pilot_ram0``, ``u_pilot_ram1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - pilot tables, streams 0 and 1 in RAM 0, streams 2 and 3 in RAM 1
     - configuration write and read
     - detector read

The macros have a typical-corner Liberty view only. Their timing carries a
10% derate, and every figure that rests on it is an estimate. Their address
and mask pins carry a 0.04 ns transition limit that no kit cell meets. The
flow reads a run-time copy of the view without that limit, and the sign-off
configuration lists those pins with the reason. Each macro is budgeted at
5 mW for power and IR drop.

Test
----

The block has full scan and clock gating. Every flip-flop becomes a scan
flip-flop. There are 12 chains, each within one clock domain so that no
lockup latch is needed: seven in ``clk_core``, one in each lane domain and one
in ``clk_tx``. The clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind
``clock_gate``, enabled by ``advance`` and the stage valid, with ``scan_en``
on the test enable. In mode ``shift`` every clock is taken from ``scan_clk``
at 25 MHz.

Size
----

The requirement estimates the block at about 39,000 cells. The first
full-size synthesis (run record r01) gave 117,691 cells at three canceller
taps, of them 4,766 buffers and 6,614 flip-flops and clock gates, with
0.69 mm2 of standard cells beside the 1.52 mm2 of the six macros. This count
is the corrected planned size. Two taps gave 97,822 cells and four 124,753.
The synthesis maps for delay, mostly to two-input gates, so its count runs
about 1.8 times that of an area-oriented mapping of the same logic.

``CANCEL_TAPS`` is 3 because it is the least setting that cancels all three
interfering streams of each victim.
