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
   alignment error restarts the search. The disagreement is seen two cycles
   after the read, so the words of that read and of the two reads after it
   still reach the decoder.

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
restart empties the lines at once. In the next cycle each lane FIFO drops the
word it has just read and every word that its read side sees, reading them
out one a cycle so that its read pointer stays a Gray code. A lane that
overran therefore starts the new search after the words it lost. A FIFO also
drops a word in the cycle of each later restart. While several lanes overrun
together, restarts come in nearly every cycle, and a FIFO that paused for them
would read less than its lane writes and overrun again. Every restart also
returns the phase loops to their waiting state (see Acquisition and
tracking).

Everything after the deskew read advances on one enable, ``advance``. The
decoder port has three entries: the output register and two behind it.
``advance`` is low in a cycle only when ``dec_ready`` was low in the cycle
before and that cycle ended with all three entries full. That stalled cycle
issues no lock-step read, since its word could not advance, but the cycle in
which the pipeline holds issues one if ``dec_ready`` is high again. Stage 6
is always empty in such a cycle, so the read fills it and no bubble enters
the pipeline. Every cycle with ``dec_ready`` low therefore costs at most one
lock-step read, as the stall bound of the interface document counts it,
however close together the stalls come. While a backlog drains, the decoder
takes a word in every cycle with ``dec_ready`` high. Cycles with no aligned
word are bubbles. They flow through the pipeline as invalid words and never
change loop state.

With the pipeline empty and ``dec_ready`` high, ``dec_valid`` rises 7 cycles
after the lock-step read, which is 11 or 12 ``clk_core`` cycles after the core
cycle of the ``rxl_clk`` edge that samples the last lane's word.

SRAM reads
~~~~~~~~~~

The kit's SRAM samples address and chip select at the rising edge, drives
read data after the falling edge and holds it only until the next rising
edge. Every read port is therefore followed by a register at the macro's
data pins, and that register loads on the registered read strobe, never on
``advance`` alone. A read is issued only in a cycle after which
``advance`` will be high (``advance_next``, formed from the decoder port's
state and ``dec_ready``), so no read is issued into a stage that will not
advance. A lock-step deskew read does not need ``advance`` in its own cycle,
because stage 6 is empty in a cycle in which the pipeline holds, and its
valid bit loads at every edge. A pilot read
is issued for the symbol that enters the stage-2 register at the next
advancing edge, so a symbol that waits in stage 1 during a stall gets its
read in the last stalled cycle (see Pilot reads in the Arithmetic section).

The path from ``dec_ready`` through ``advance_next`` to the read strobes of
six macros is the one combinational path from an input port to a macro. It
is kept to two gate levels in the decoder port.

``dec_ready`` arrives 5.0 ns into the cycle, and the NCO clock gate takes its
clock about 1.3 ns before the registers. Every register and gate enable that
follows the lock-step read strobe (the deskew read addresses and counts, the
read-ready flag, the NCO phases and the NCO gate's enable), and the three word
enables of the decoder port, therefore take two next values formed from
registered state, one for each level of ``dec_ready``. A kit multiplexer
(``late_mux``) selects between them with ``dec_ready`` at the last gate, so
that synthesis, which times every input from zero, cannot fold the select
into the counters and adders in front of it.

Configuration port
~~~~~~~~~~~~~~~~~~

The configuration pins sit at the mouth of the south deskew gap, while the
port's logic, the register file and the pilot RAMs' port 0 are spread over
the band. Their budgets leave 5.0 ns after an input and 5.6 ns before an
output. In run r05 the worst setup path of the block (-4.20 ns, extracted,
ss_100C_1v60) ran from the port's count-zero flop through four buffers on
long wires, one of them 2.35 ns, into the 41-bit enables of the pilot write
slot. ``cfg_in_ready`` missed its output budget by 4.00 ns, and each
``cfg_in_data`` pin carried 668 fF against the 353 fF limit.

The port is therefore registered at its pins, and every path behind the pins
starts and ends in a flop of the port:

* Every input goes into a flop with no logic between pin and flop, and every
  output comes from a flop. ``cfg_out_ready`` is the one exception. It also
  reaches the ``cfg_out_valid`` flop through one gate, because a word taken at
  an edge must not be valid after it, and no registered copy of ready can
  tell that in time. The response register therefore loads a new word only
  once ``cfg_out_valid`` is low.
* ``cfg_in_ready`` is a flop. A two-entry buffer behind the pin registers takes
  the word that arrives at the edge after ready falls, and ready rises only
  when the buffer has room for two more words.
* The parser takes words from the buffer. It still registers the opcode,
  last-flag and zero-count tests of every word and judges a header in the
  cycle after it is taken.
* A pilot word goes to a request register, whose one valid flop alone
  follows the parser's decision, and moves from there to one of two write
  slots. The slots load from flops only, so the late detector read
  address gates only the valid and pointer flops and the macro's enable.
* Register writes cross to the register file as a registered bus and are
  decoded there, a cycle later.

Responses and register effects come two to three cycles later than before.
The interface document gives the figures.

Phase loop
----------

The phase loop removes the carrier phase of each stream. Streams that share
an oscillator feed one estimate, as the reference on joint carrier phase
estimation for few-mode fiber describes in Section II. The block keeps one
common-mode loop and one differential-mode loop, each of second order.

The detector of stream k computes Im(z conj(r)), where z is the equalized
sample and r is the reference. The reference is the pilot on the pilot
symbols of every frame's preamble and the final decision on the other
symbols (see Acquisition and tracking). The detector assignment register
selects which streams feed the path estimates eA and eB: the first stream of
the path, the second, or the mean of both. One polarization per path can serve, as Section IV of the same
reference shows. The loops use the common-mode error (eA + eB)/2 and the
differential-mode error (eA - eB)/2.

Each loop filter keeps a frequency integrator f, updated by the integral
gain times the error. The differential-mode integrator is updated in TRACK
only. The per-stream NCOs apply the loops as follows:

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
fixed-point arithmetic is given in the Arithmetic section below.

Stage table
~~~~~~~~~~~

The requirement counts the loop's latency in clk_core cycles, from the
register that holds a final decision to the register that holds the first
derotated sample whose rotation includes that decision's update. The
cycle numbers below count from the cycle at whose end y is registered, so
cycle 9 of one symbol is cycle 0 of the symbol nine slots later.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - derotated sample y registered, with the rotated cross-path taps of the
       same symbol
   * - 1
     - products of the taps with the tentative 5-bit decision levels,
       compression to carry-save form, pilot read issued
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
     - final adds, giving y and the rotated taps of the next turn, and the
       tentative slice of y beside them

A decision is registered at the end of cycle 2. The NCO update that it
causes is registered at the end of cycle 6 and first used by the sample whose
sine and cosine are looked up in cycle 7, so the first derotated sample that
includes it is registered at the end of cycle 9. The loop latency is
therefore 7 cycles (``loop_latency_cycles``), against a limit of 9. The round
trip from a derotated sample through its decision to the first derotated
sample that the decision corrects is 9 cycles (``loop_round_trip_cycles``).
Both counts are to the derotator's slot, so a bubble in that slot does not
lengthen them. They hold for back-to-back symbols.

Each stage must fit one clock period at the slow corner. Of the 11.111 ns,
0.334 ns is uncertainty and about 0.3 ns the scan flip-flop's setup, and the
5% late derate stretches what remains, so the clock-to-output of the
launching flip-flop (about 0.7 ns), the logic and the wires have about 9.2 ns
together, or 8.9 ns once the clock tree's own derate is counted. Because every
stage of the loop is close to that budget, the RTL moves long paths between
stages rather than adding one, and run record r03 lists the worst path of
every stage at placement.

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

The LMS update of each tap uses the error z - r of its victim and the
conjugate of its aggressor's reference, rotated back by the same phasor for
cross-path taps, and scaled by the step size (a shift). The reference is the
one that the detectors use, the pilot on pilot symbols and the final
decision d otherwise. The taps therefore adapt from the marker symbol that
starts an acquisition on, while LMS and the canceller are enabled. The
update is pipelined outside the loop.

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
     - the pilot in the first ``ACQ_LENGTH`` symbols of each frame, the final
       decision in the others
     - when the count of ACQUIRE symbols reaches or passes ``ACQ_LENGTH``

Returning to WAIT on every restart matters when the carrier has a frequency
offset. At 100 kHz and 80 MBd the carrier turns 0.00125 of a turn per symbol.
If 400 symbols are lost during a realignment, the stream phases miss half a
turn. Square QAM looks the same after a quarter turn, so a loop that resumed
in tracking could settle a quarter or half turn off and slice every symbol
wrongly without any flag. The pilots are not symmetric under those turns, so
the loop relocks at the right phase in ACQUIRE.

In TRACK each marker symbol starts a preamble. Its first ``ACQ_LENGTH``
symbols, counted from the marker as in ACQUIRE, take their pilots as the
reference of the detectors and of the LMS, and ``tracking`` stays set
through them. A path that has slipped a quarter or half turn during the data
of a frame is therefore pulled back to the right phase in the next preamble,
and the taps adapt on known references there. At 256-QAM the decisions are
often wrong before the canceller has converged, and decision-directed loops
alone can settle a quarter turn off and stay there.

The differential-mode integrator holds its value outside TRACK, so the
differential-mode loop is of first order in ACQUIRE. Its reset gains are
narrow, and its integrator settles with a time constant of about kp / ki, or
340 symbols. When the two paths start 2.4 rad apart, an integrator that ran
in ACQUIRE would gather that phase and leave the first preamble holding
several times the true drift. The decision-directed loop that follows cannot
hold such an error while the taps converge. In TRACK the integrator runs on
every symbol, pilot or decision.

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

Clock trees
~~~~~~~~~~~

The ``clk_core`` tree is built by ``flow/clock_tree.tcl`` from the placed
registers, and every place in it is taken from the database. The clock mux
sits beside the ``clk_core`` pin at the mouth of the south deskew gap, with a
row of ``clkbuf_16`` trunk buffers beside it, because the mux cell cannot
drive a millimetre of wire. The mux and the trunk buffers are held on the
free sites nearest to the pin, so that legalization moves the configuration
pin registers around them rather than a trunk buffer into the band. Each
trunk buffer drives the taps of one column
of the band over its own wire, which runs north through the gap and along the
band on met3 and met4 at the default width and spacing. A rule of double
width and double spacing on these wires could not be fitted by global
routing in the band of run r06 and doubled its overflow, so it was taken
off.

The columns hold equal numbers of registers and are about 250 um wide. Each
column is halved at its median height, and each half gets one tap, or two
when it holds more than ten branches. A tap stands at the centre of its
branches, but no nearer than 5 um to the band's edge. A branch is a copy of a clock gate, or
a clock buffer for registers without a gate, and a gate is copied until no
copy serves more than 80 registers or spans more than 200 um. Each branch
drives leaf buffers, and each leaf buffer drives at most 20 registers within
150 um. Every register is therefore five cells from the pin: the mux, a trunk
buffer, a tap, a branch and a leaf. Each SRAM clock pin has a leaf buffer of
its own at the band edge nearest to it, because the pins that face the die
edge lie up to 400 um into the channels.

The branches are balanced from the placed timing. Each branch that ends
early gets one clock delay cell at its input (``clkbuf_2``,
``clkdlybuf4s15_1``, ``clkdlybuf4s25_1`` or ``clkdlybuf4s50_1``), chosen so
that it ends as late as it can without passing the slowest branch.

In mode ``shift`` every register takes ``scan_clk`` through the mux of its
own domain. The lane and transmit muxes get ``scan_clk`` through delay cells
on their scan input, chosen so that their registers' mean arrival is within
0.3 ns of the core registers'. This keeps the port registers' skew and the
hold of the lane crossings in shift within their limits.

The lane clocks and ``clk_tx`` get stock trees from their muxes. Their sinks
lie close to their pins, so those trees stay near 1.6 ns of insertion, most
of which is the mux and the input pin.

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
       The search stays in restart until every lane's core side reads again,
       and no lock-step read is issued from the fourth core cycle after the
       one in which the pin falls. The configuration is not disturbed. The
       loops return to WAIT.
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

Floorplan
---------

The block is a rectangle of 1.5:1 with its long side east-west. The six
macros stand in two rows along the north and south edges. From west to east
each row holds two deskew RAMs and then one pilot RAM, and the logic fills the
band between the rows. Each macro faces its busier data edge to the band and
its other data edge to the die edge, where an edge channel between the macro
and the core edge reaches it. A deskew RAM's band edge is that of port 1, with
its read data and clock pins, so the north row's deskew RAMs are mirrored
(MX) and the south row's are not. A pilot RAM's kit view has 74 pins on the
edge of port 0 (write data, read data, mask and clock, and four port 1
address bits) and 34 on the edge of port 1 (read data, one address bit and
clock), so the pilot RAMs face port 0 to the band: the south pilot RAM is
mirrored and the north one is not. This departs from the architecture plan,
which faces port 1 of every macro to the band: with the pilot RAMs facing port
1 inward, their port 0 nets had to cross the macro rows at the east end
beside the transmit bus, and global routing overflowed there (runs r08 and
r09).

Utilization is the standard-cell area of the netlist that the floorplan
holds, with every flop counted at the area of the scan flop that replaces it
before placement, over the core area outside the macros. Taps, fill and the
cells that placement, the clock trees and repair add are not counted. The
synthesized netlist of run r05 has 0.531 mm2 of standard cells counted so (6,092
scan flops), and the macros cover 1.520 mm2. At the required 45% and 1.5:1
this gives a core of 2,012.5 um by 1,343.7 um and a die of 2,032.7 um by
1,365.4 um (2.78 mm2), whose band between the macro rows is 467 um high.
That band does not route. Its nets run mostly east-west, and only met1 and
met3 carry them, so the band's height sets how many can pass a given point:
about 1,150 nets cross the line x = 1,300 um, beside the canceller and the
pilot RAMs. In run r10 the first global route of the clock tree database left
706 overflow, repair raised it to 2,082, and a detailed route of the first
global route left 112,600 and 90,830 markers after its first two iterations,
as run r05's did in a larger outline.

The floorplan therefore sizes the core at 38%: a core of 2,092.1 um by
1,395.4 um and a die of 2,112.3 um by 1,417.1 um (2.99 mm2, against the goal
of 2.78 mm2), with a margin for the pins of 10.1 um on the west and east sides
and 10.9 um on the south and north sides. The band is 518.8 um high, its rows
hold 49.9% of their area after global placement (58.4% at 45%), and the first
global route of run r11 left no overflow with 45.2% of the tracks in use. The
floorplan script derives the outline from the netlist of run r05, so a later
change to the RTL moves the starting utilization and not the outline. The
floorplan check holds the starting utilization against 45% and reports the
miss as an open item.

The macro row holds 2 x 683.1 + 479.8 = 1,846.0 um of macros, which leaves
246 um of the core's width for its four channels. The channels are sized from the nets that
must pass them. A net to a macro's side pin passes the channel beside that
side, a net to a die-facing pin passes the nearer channel, and each port
group passes the channel at whose mouth it sits. A channel offers met2 and
met4 tracks, of which 85% are counted as usable beside the met4 straps, their
vias and the access to the macros' side pins. In run r05 the south deskew gap
and the west channel carried exactly their count at 70% with no overflow in
global routing, and the overflow that was left lay at the corners of the
pilot RAMs, not in the channels. Each channel gets the width at which the
nets of its busier row take at most 90% of its usable tracks, and at least
15 um. The width that the core leaves over goes to the transmit channel,
whose stage rows take tracks that the count does not see: in runs r08 and
r09 global routing overflowed only at the east end, while the west channel
and the deskew gap had tracks to spare.

.. list-table::
   :header-rows: 1

   * - Channel, west to east
     - Width (um)
     - Nets, north row
     - Nets, south row
     - Usable tracks
   * - west, core edge to the first deskew RAM
     - 15.64
     - 38
     - 38
     - 43
   * - deskew gap
     - 48.30
     - 73
     - 120
     - 133
   * - pilot gap
     - 15.18
     - 33
     - 33
     - 42
   * - transmit, east of the pilot RAM
     - 166.98
     - 166
     - 168
     - 462

The south deskew gap carries the configuration stream, ``clk_core`` and
``rst_core_n`` beside the side pins of its two macros. The transmit channel
keeps rows only within 150 um of the south and north core edges, for the two
transmit stages, and carries only wires between them. The figures are those
of the floorplan of run r11.

The edge channels are 21.8 um beside the deskew RAMs and 40.8 um beside the
pilot RAMs. Four whole rows beyond each pilot RAM (two up to run r18) hold
only the registers and drivers of that RAM's die-facing pins: the port 1
read data registers, their read multiplexers and the driver of its address
bit.

The band holds the lane FIFOs at its west end beside the lane pins, the
deskew control next to them, the phase loop bank, derotators and canceller
in the middle, and the decoder skid buffer at the east end. Each lane's FIFO
halves and synchronizers stay close to the lane's pins, so that both Gray
buses of the lane are short. The transmit bus runs north through the
transmit channel, with stage 1 beside the south pins and stage 2 beside the
north pins.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Placement
   * - lanes 0 to 3
     - west
     - from north to south, each lane in one group with its clock first
   * - decoder stream
     - east
     - across the band
   * - configuration, ``clk_core``, ``rst_core_n``
     - south
     - at the mouth of the deskew gap
   * - transmit bus in, ``clk_tx``, ``rst_tx_n``
     - south
     - across the transmit channel, bit k below bit k of the output
   * - transmit bus out
     - north
     - across the transmit channel
   * - test
     - north
     - at the mouth of the deskew gap

The grid uses met1 rails, met4 vertical straps and met5 horizontal straps,
with met5 straps over the macros and the block's supply pins on met5. Signals
route on met1 to met4.

Size
----

The requirement estimates the block at about 39,000 cells. The first
full-size synthesis (run record r01) gave 117,691 cells at three canceller
taps. The datapath was then made smaller: one LMS engine shared by the taps
of a victim, 9-bit taps and a coarser phasor for the tap rotation. The
synthesis of run r02 gives 79,501 cells, of them 3,514 buffers and 6,113
flip-flops and clock gates, with 0.491 mm2 of standard cells beside the
1.520 mm2 of the six macros. This count is the corrected planned size. The
synthesis maps for delay, mostly to two-input gates, so its count runs about
1.8 times that of an area-oriented mapping of the same logic.

``CANCEL_TAPS`` is 3 because it is the least setting that cancels all three
interfering streams of each victim.

Arithmetic
----------

This section gives the fixed-point arithmetic of ``cpr_datapath``: the phase
loops, the derotators, the crosstalk canceller with its LMS taps and the
slicers. The cycle model ``model/datapath.py`` computes exactly what is
written here, bit for bit and cycle for cycle, and is the reference when you
verify the RTL.

In the formulas, ``x >> n`` is an arithmetic shift to the right, which rounds
towards minus infinity. ``sat_n(x)`` clamps x to the range of an n-bit two's
complement number, and ``wrap_n(x)`` keeps its low n bits. Cycle numbers
follow the stage table above. A stage register loads only at
an edge where ``advance`` is high and the word that reaches it is valid, so
between valid words it holds the last valid one.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Scale
   * - lane sample x (I, Q)
     - 12 + 12, two's complement
     - half the decision scale: the derotator has a gain of 2
   * - derotated sample y
     - 13 + 13
     - decision scale, 256-QAM points at 128 (2k + 1)
   * - equalized sample z
     - 12 + 12
     - decision scale, as in the decoder word
   * - decision level
     - 5 + 5
     - units of 128
   * - pilot p
     - 8 + 8
     - units of 16
   * - stream phase, differential-mode phase
     - 28, unsigned
     - a turn is 2^28, the top 16 bits are the phase format
   * - frequency integrator f
     - 28, two's complement
     - 2^-32 turn a symbol
   * - canceller tap accumulator
     - 21 + 21
     - 2^-21; the tap used is its top 9 bits, 2^-9, range -0.5 to 0.5

The lane samples carry the constellation at half the decision scale: the
256-QAM points arrive at 64 (2k + 1), up to 960 on an axis. A corner point
of 256-QAM then stays below 1,358 in magnitude at any carrier phase, which
leaves room for noise and crosstalk of three streams at -20 dB in the 12-bit
lane format. At the decision scale a rotated corner (2,715) would not fit.
The derotated sample y has 13 bits for the same reason: it still carries the
crosstalk that the canceller removes.

Phase loop
~~~~~~~~~~

Stream NCOs, cycle 6
^^^^^^^^^^^^^^^^^^^^

Streams 0 and 1 belong to path A and take the sign s = +1, streams 2 and 3
belong to path B and take s = -1. Each path has a frequency step and a
proportional step:

::

    step_A = (f_cm >> 4) + (f_dm >> 4),   step_B = (f_cm >> 4) - (f_dm >> 4),   step_dm = f_dm >> 4
    prop_A = p_cm + p_dm,                 prop_B = p_cm - p_dm,                 prop_dm = p_dm

The frequency steps are registered at every edge from the integrators, so
they follow an integrator update one cycle later. The proportional steps are
registered in cycle 5 at every edge where ``advance`` is high, and are zero
when the error in cycle 4 is not valid. At every edge:

::

    phase_k  = wrap_28(phase_k + adv prop_path(k) + sv step_path(k))
    phase_dm = wrap_28(phase_dm + adv prop_dm + sv step_dm)

Here adv is ``advance``, which the NCOs take from a copy of the decoder
port's register kept beside them, and sv is ``sample_valid`` (a lock-step
read issued in this cycle), so the frequency step is added once for each valid sample
and the proportional step once for each valid error. A read in a cycle in
which the pipeline holds adds the frequency step alone, and the error that
waits in cycle 5 is added when it moves on. Because every term of phase_dm also enters
the stream phases with the sign s, phase_A - phase_B equals 2 phase_dm
exactly. ``sample_valid`` arrives late, as it follows ``dec_ready``, so the
RTL forms both sums and selects one with it. The streams of one path always
have equal phases.

Lookups, cycle 7
^^^^^^^^^^^^^^^^

Stream k looks up bits 27:18 of its phase. The fifth lookup takes bits 26:17
of phase_dm, which is twice the differential-mode phase. Of the 10-bit index,
bits 9:8 are the quadrant q and bits 7:0 the step i. The quarter-wave table
holds

::

    T[i] = floor(2047 sin(2 pi (i + 0.5) / 1024) + 0.5),   i = 0 to 255

sampled at the middle of each step, so that a truncated phase is not biased.
With a = T[i] and b = T[255 - i], the outputs (cos, sin) are (b, a), (-a, b),
(-b, -a) and (a, -b) for q = 0 to 3. ``rtl/sincos_rom.sv`` is generated from
the model's table by ``python3 -m model.datapath sincos_rom``.

Derotation and tap rotation, cycles 8 and 9
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Stream k is rotated by minus its phase and scaled by 2:

::

    y_i = sat_13((x_i cos + x_q sin + 512) >> 10)
    y_q = sat_13((x_q cos - x_i sin + 512) >> 10)

Cycle 8 forms the radix-4 Booth rows of both products of each output and
compresses them to a carry-save pair. Cycle 9 adds the pair, shifts and
saturates. The cross-path taps (taps 1 and 2) of a path-A victim are rotated
by minus twice the differential-mode phase, those of a path-B victim by plus
that angle, with the top 6 bits of C and S from the fifth lookup
(C6 = C >> 6, S6 = S >> 6):

::

    path A:  r_i = sat_9((t_i C6 + t_q S6 + 16) >> 5),  r_q = sat_9((t_q C6 - t_i S6 + 16) >> 5)
    path B:  r_i = sat_9((t_i C6 - t_q S6 + 16) >> 5),  r_q = sat_9((t_q C6 + t_i S6 + 16) >> 5)

A tap is small, so 6 bits of phasor are enough: for a tap of 0.1 the error
stays within a few sample steps at the largest level, well below what the
tentative decisions leave (the loop check shows no change in EVM against a
12-bit phasor).

Detector, cycle 3
^^^^^^^^^^^^^^^^^

The reference r of stream k is its pilot p on a pilot symbol (see the table
below) and 8 times its final decision level otherwise, both in units of 16.
The sample keeps its top 8 bits and a one below them, zc = 2 (z >> 4) + 1 on
each axis, which is the middle of the step that the dropped bits cover. The detector is

::

    det_k = zc_q r_i - zc_i r_q          (18 bits, Im(z conj(r)) / 128)

At placement in run r05 the worst stage-3 path ran from the loop state
through the reference select and its buffers, then through about 40
two-input gates of a ripple carry, and it was the worst path of the design at
global routing. The detector is therefore built as follows:

* One product pair is formed on the selected reference. Because zc is odd,
  -zc_i is the bitwise inverse of z_i's top 8 bits with the one kept, and
  the negative of any odd multiplicand is formed the same way, so a negative
  Booth row needs no +1. The eight radix-4 Booth rows keep 10 bits each with
  the top bit inverted, and one constant row stands for their sign
  extension. The nine rows are reduced to one carry-save pair and added by a
  Sklansky parallel prefix adder.
* The Booth digits of the pilot and of the level are formed apart, and each
  row selects between them. The select is registered a cycle early in the
  pilot reader, with eight copies for each detector, one for each row. A
  copy loads the mode that the symbol will have once it sits in the stage-2
  register, from the next loop state and preamble flag, from the valid and
  marker bits that stage 2 holds after the edge, and from the value that the
  zero flag of ``ACQ_LENGTH`` takes at the same edge, because a register
  write can change the flag at any edge. One more copy selects the reference
  of the LMS.
* The low half of each row takes the level from a copy of the final level
  register and the high half from the register itself, so that the two
  halves select their digits apart and no digit drives more than five row
  bits.

The copies carry a keep attribute, since Yosys merges flops with equal
inputs.

A symbol's mode is taken from the loop state in the cycle in which it sits in
the stage-2 register:

.. list-table::
   :header-rows: 1

   * - State
     - Symbol
     - Reference
     - Error applied
     - Next state at the symbol's advance
   * - WAIT
     - marker, ACQ_LENGTH > 0
     - pilot
     - yes
     - ACQUIRE with count 1, or TRACK if ACQ_LENGTH is 1
   * - WAIT
     - marker, ACQ_LENGTH = 0
     - decision
     - yes
     - TRACK
   * - WAIT
     - other
     - none
     - no
     - WAIT
   * - ACQUIRE
     - any
     - pilot
     - yes
     - count + 1; TRACK when the count reaches or passes ACQ_LENGTH
   * - TRACK
     - marker, ACQ_LENGTH > 0
     - pilot
     - yes
     - count 1, preamble set if ACQ_LENGTH is above 1
   * - TRACK
     - marker, ACQ_LENGTH = 0
     - decision
     - yes
     - count 1, preamble clear
   * - TRACK
     - other, preamble set
     - pilot
     - yes
     - count + 1; preamble clear when the count reaches or passes
       ACQ_LENGTH
   * - TRACK
     - other, preamble clear
     - decision
     - yes
     - TRACK

A symbol is a marker symbol only when all four lane words carry the marker
bit. A restart or a ``reacquire`` pulse returns the state to WAIT and clears
the preamble flag at the next edge, whether or not the pipeline advances.
Errors and LMS updates of symbols past the detector still apply. The symbol
at the detector applies neither when the pipeline advances in the pulse
cycle, and a symbol held there by a stall is judged in WAIT when it
advances. The pilot
index of a symbol is counted at cycle 8: 0 for a marker symbol, else the
previous valid symbol's index plus one, modulo 256.

The register file keeps a zero flag beside ``ACQ_LENGTH``, loaded at the same
edge as the register, so the reference select in cycle 3 does not wait for a
compare of the length.

Path estimates and gain shifts, cycle 4
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The detector assignment selects the weights (w0, w1) of a path's two streams
in twice the path estimate: source 0 gives (2, 0), source 1 gives (0, 2) and
sources 2 and 3 give (1, 1).

::

    A = wA0 det_0 + wA1 det_1,   B = wB0 det_2 + wB1 det_3
    e_cm = A + B,   e_dm = A - B                          (19 bits, four times the errors)
    ep = (e << 4) >> kp_shift,   ei = (e << 4) >> ki_shift   (23 bits, for each loop)

Note that the low bits of e are zero in most cases. With a decision as the
reference, zc and both levels are odd, so det is a multiple of 16 at 256-QAM
(32, 64 and 128 at the lower orders), and so are A, B and both errors. A pilot
on a constellation point gives the same, and only pilots off the 256-QAM grid
give lower bits. The low bits of ep therefore take part in the products only
at a kp shift of 7 or more at 256-QAM, and a test of the loop filters must use
such a shift.

Loop filters, cycle 5
^^^^^^^^^^^^^^^^^^^^^

For each loop, with its own register:

::

    p = kp_mantissa ep
    f = sat_28(f + ki_mantissa ei)

The integrator saturates instead of wrapping, so a large transient cannot
turn a high frequency into a low one. The differential-mode integrator takes
the update only for the error of a symbol that was in TRACK. A flag follows
that error through cycles 3 and 4 and enables the integrator's clock gate.
``CM_FREQ`` and ``DM_FREQ`` read bits 27:12 of the integrators: one unit is
2^-20 turn a symbol, 76.3 Hz at 80 MBd, so a carrier offset of 200 kHz reads
2,621.

Gains
^^^^^

At the decision scale the detector gives about 2 E|r|^2 per radian of phase
error, 21,760 for 256-QAM decisions (E|r|^2 = 10,880) and 16,384 for pilots
at the QPSK level. The combined errors are four times that, about 2^19.06 a
turn, so the normalized gains are

::

    kp = kp_mantissa 2^(-4.94 - kp_shift)     phase per phase error, each error
    ki = ki_mantissa 2^(-8.94 - ki_shift)     frequency per phase error, each error

.. list-table::
   :header-rows: 1

   * - Loop
     - Reset value
     - kp
     - ki
   * - common mode (``LOOP_CM``)
     - 0x583D: kp 13, shift 3, ki 8, shift 5
     - 0.053
     - 5.1e-4
   * - differential mode (``LOOP_DM``)
     - 0x783B: kp 11, shift 3, ki 8, shift 7
     - 0.045
     - 1.3e-4

With the round trip of 9 cycles the common-mode loop has a damping factor of
1.2 and about 50 degrees of phase margin, the differential-mode loop a
damping factor of 2 and about 60 degrees. The differential-mode loop is kept
narrower, because it only follows the drift between the two paths' oscillators
and a wide differential loop slips a quarter turn more easily while the
canceller converges. With these gains the loops pull in a carrier offset of
200 kHz at 80 MBd in about 400 pilot symbols, so ``ACQ_LENGTH`` resets to
512. The frame preamble must be at least ``ACQ_LENGTH`` symbols long.

Crosstalk canceller
~~~~~~~~~~~~~~~~~~~

Tentative slice and tap products, cycles 9 and 1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each stream's y is saturated to 12 bits and sliced in cycle 9, beside the
final add, so that cycle 1 starts from registered levels. The 5-bit levels
are the tentative levels l, or zero while ``cancel_enable`` is low. In cycle 1
victim v sums its taps c (9 bits each axis) times the aggressors' tentative
levels:

::

    S_i = sum over taps (c_i l_i - c_q l_q),   S_q = sum over taps (c_i l_q + c_q l_i)

.. list-table::
   :header-rows: 1

   * - Tap
     - Aggressor of victim v
     - Coefficient
   * - 0
     - v xor 1, this symbol
     - the tap itself
   * - 1
     - v xor 2, this symbol
     - the tap rotated in cycles 8 and 9
   * - 2
     - v xor 3, this symbol
     - the tap rotated in cycles 8 and 9
   * - 3
     - v xor 1, the previous valid symbol
     - the tap itself

The products take radix-4 Booth rows of the levels and leave cycle 1 as a
carry-save pair of 17 bits, in units of a quarter sample step.

Subtraction and final slice, cycle 2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

::

    z = sat_12((4 y - S + 2) >> 2)

z is sliced to the final decision byte and levels, and z and the byte go to
the decoder word.

LMS taps
^^^^^^^^

The taps adapt on every symbol whose error the loops apply, while both
``lms_enable`` and ``cancel_enable`` are set, since taps that are not
subtracted would integrate the full crosstalk without end. These are the
pilot symbols (the marker symbol in WAIT when ``ACQ_LENGTH`` is above 0,
every symbol of ACQUIRE and the preamble symbols in TRACK) and the
decision-directed symbols (the other symbols of TRACK, and the marker symbol
that moves WAIT to TRACK when ``ACQ_LENGTH`` is 0). The reference level of a
stream is its pilot as a level, (p_i >> 3, p_q >> 3), on a pilot symbol and
its final level otherwise. Each LMS symbol updates one tap of one
victim. The victim steps 0, 1, 2, 3, and after victim 3 the tap steps to the
next of 0 to ``CANCEL_TAPS`` - 1, so each tap is updated on every
4 ``CANCEL_TAPS``-th LMS symbol. One error path, one gradient and one
accumulator adder serve all taps.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 3
     - e = z - 128 r_v, r_v the victim's reference level, clipped to -B to
       B - 1 (11 bits), held as the terms of cycle 4; the aggressor's
       reference level r_a is picked, the previous valid symbol's for tap 3
   * - 4
     - same-path tap: e' = 8 e. Cross-path tap: e rotated back by the coarse
       phasor (C >> 8, S >> 8) of the fifth lookup, e' = e (C + jS) for a
       path-A victim and e (C - jS) for a path-B victim (16 bits)
   * - 5
     - g = e' conj(r_a) (20 bits); the tap is read
   * - 6
     - a = sat_21(a + ((g + 2^(step-1)) >> step)), the half omitted for a step of 0

The tap is read in cycle 5, a cycle ahead of its update. The update of the
previous LMS symbol lands at the same edge, but on another victim's tap.

Cycle 3 registers three terms for each axis of e'. The cosine term is the
axis's own error, and the sine term is the other axis's error, negated for
the Q axis of a path-B victim and the I axis of a path-A victim. Both are
zero for a same-path tap. The third term holds the own error for a same-path
tap, where it enters at 8 times its value, and zero otherwise. In cycle 4
each bit of C >> 8 and S >> 8 gates one shifted row of its term. The sign
bit's row takes the inverted term, and its +1 fills free low bits of the
other rows. The nine rows of each axis are reduced to a carry-save pair and
added by a prefix adder, so the cycle-4 register takes no select.

The coarse phasor is the one in the cycle-7 register when the LMS symbol
reaches cycle 4. The LMS takes it from two copies of the fifth lookup, one
for each error axis, whose index registers copy the differential-mode phase
and load with it, so they always hold the same value as the fifth lookup.
This keeps the LMS off the phasor register that drives every cross-path tap
rotation. The cross-path flag of the LMS symbol is registered in four copies
at cycle 3 for the same reason.

Only the phasor's direction matters: any rotation error under 90 degrees
leaves the converged taps unbiased. One update of a tap moves it by about
2^(-3.6 - step) of the way to its converged value at the decision scale of
256-QAM, so the time constant is about 4 ``CANCEL_TAPS`` 2^(3.6 + step)
symbols once the decisions are right. The reset step of 1 gives about 300
symbols at three taps. Because the taps start on pilot references, they
have mostly converged when the loops first turn decision-directed, and a
victim that lags converges in the next preamble. With the reset
configuration at 256-QAM and crosstalk of three streams at -20 dB, the taps
settle within the first two preambles, whatever the start phases of the two
paths. After that you can raise the step for less tap noise.

The bound B of the error is half the level spacing of the QAM order in use,
128 at 256-QAM, 256 at 64-QAM, 512 at 16-QAM and 1,024 at QPSK. An error
against a decision always lies in that range. Against a pilot the error can
reach the size of the constellation, while the phase is still being pulled
in or while the pilot table is rewritten and the pilots on the link do not
match it. The clip keeps such a symbol from moving a tap further than a
decision can.

Pilot reads
~~~~~~~~~~~

A pilot read addresses the pilot index of the symbol that enters the
stage-2 register at the next edge that advances. When ``advance`` is high
that is the symbol in the stage-0 register, otherwise the symbol held in the
stage-1 register:

::

    pilot_rd_en   = advance_next and (advance ? valid_s0 : valid_s1)
    pilot_rd_addr = advance ? index_s0 : index_s1

In back-to-back operation this is the read in cycle 1 of the symbol. During a
stall a symbol that has left cycle 1 without a read, because ``advance_next``
was low, gets its read in the last stalled cycle. The word is then in the pin
register while the symbol is at the detector and until the next symbol
arrives there.

A pilot is read for every symbol, and TRACK uses the pilots in the preamble
of every frame as it does in ACQUIRE. The LMS takes a pilot as the level
p >> 3 on each axis, which is exact when the axis is a multiple of 8. Every
point of square QAM up to 256-QAM lies on that grid (p = 8 (2k + 1) for
256-QAM, p = 64 or -64 for QPSK), so the pilots can be points of the
constellation in use or of a lower order. A pilot off that grid still serves
the detectors, but the taps then adapt toward a truncated reference in every
preamble.

A rewrite of a pilot table while the loops track takes effect word by word
in the following preambles, as one during ACQUIRE does. Until the table
matches the pilots on the link, the mismatched words pull the loops off
during each preamble, and the clip of the LMS error (see LMS taps) limits
what they do to the taps.

Verification
~~~~~~~~~~~~

``tests/unit/datapath/run_datapath.py`` runs the RTL in Verilator, with the
kit's SRAM model for the pilot RAMs and the kit's ``sdlclkp`` cell model for
the clock gates (``primitives.v`` and ``sky130_fd_sc_hd.v`` with
``FUNCTIONAL`` and ``UNIT_DELAY=#0`` defined), against ``model/datapath.py``
and compares every output in every cycle. Its cases cover random lane words
and configurations, restarts and reacquire commands, ``ACQ_LENGTH`` writes
that meet marker symbols on their way into stage 2, stalls of 1 to 3 cycles
at every phase, bubbles, every QAM order and ``CANCEL_TAPS`` of 2, 3 and 4.
The long preamble case writes ``ACQ_LENGTH`` from 256 to 16,500 while the
loops track and then sends a frame of 17,000 symbols whose preamble has the
new length, so that the preamble count in TRACK passes 16,384 and 300 data
symbols follow the preamble. With ``--rtl`` and its own ``--build`` folder
the harness builds a modified copy of the RTL instead, for example one with
a bit of that count stuck at 0, on which the case must fail.
The testbench sets ``dec_ready`` at random and drives the read strobe form
that ``dec_ready`` does not select inverted, so a datapath that used it would
fail. You run it with ``python3 tests/unit/datapath/run_datapath.py``, and on
a shared machine with ``--threads 1 --jobs 1``. It takes about 3 minutes on
one thread, most of it the three Verilator builds. ``--only taps3 --cycles
8000`` builds one setting and runs in about 40 seconds.
Before them, a four-state run in Icarus (``tb_xcheck.sv``) checks that no
control output (``out_valid``, ``tracking``, ``cm_freq``, ``dm_freq``,
``pilot_rd_en``, ``pilot_rd_addr``) is unknown after reset while symbols,
stalls and bubbles flow. With ``--mutate`` the harness runs a model whose
sine table is off by one step in one entry and the four-state run with
``advance`` unknown for one cycle, and everything must fail.
``tests/unit/datapath/loop_check.py`` runs the model on channel cases
(carrier offset of 200 kHz, phase noise, differential drift, crosstalk at
-20 dB) and checks that the loops track and the symbol error rate is within
each case's limit.

Size and timing
~~~~~~~~~~~~~~~

``tests/unit/datapath/synth_report.py`` synthesizes ``cpr_datapath`` alone
with the block flow's mapping (Yosys, ABC for delay against 8.9 ns at
ss_100C_1v60, no enable flip-flops) and times the netlist in OpenSTA with
the specification's clock, uncertainty and 5% derate. Inputs from other
units' registers are taken at 1.0 ns, ``advance_next`` at 5.8 ns and
``sample_valid`` at 6.3 ns. The figures are estimates before placement:
there are no wires, ABC buffers large fanouts with chains rather than trees,
and the flip-flops are not yet scan flip-flops.

.. list-table::
   :header-rows: 1

   * - ``CANCEL_TAPS``
     - Cells
     - Area (um2)
     - Flip-flops
     - Clock gates
   * - 2
     - 53,976
     - 307,920
     - 2,641
     - 22
   * - 3
     - 64,827
     - 369,516
     - 3,089
     - 26
   * - 4
     - 75,776
     - 417,373
     - 3,290
     - 30

The worst slack into each stage's registers at three taps:

.. list-table::
   :header-rows: 1

   * - Stage
     - From registers (ns)
     - From inputs (ns)
   * - 6, NCOs
     - 3.17
     - 6.93 (``advance``)
   * - 7, lookups
     - 3.88
     -
   * - 8, partial products
     - 2.38
     - 3.86
   * - 9, final adds and tentative slice
     - 4.99
     - 7.12
   * - 1, tap products
     - 2.81
     -
   * - 2, final slice
     - 3.82
     - 6.87
   * - 3, detectors and loop state
     - 3.08
     - 2.69 (``pilot_rd_data1``)
   * - 4, loop errors
     - 4.41
     - 3.41
   * - 5, loop filters
     - 2.76
     - 2.13 (``loop_dm_mantissas``)
   * - LMS 3, error terms
     - 6.33
     - 7.95 (``pilot_rd_data1``)
   * - LMS 5, gradient
     - 3.56
     -
   * - LMS 6, taps
     - 4.08
     - 2.33 (``lms_step``)

The figures come from ``tests/unit/datapath/synth_report.py`` on the RTL of
commit c65f859, all three settings synthesized again. The pilots in every
preamble, the LMS on pilot symbols and the held differential-mode integrator
added 454 cells, four flip-flops and one clock gate at three taps against the
RTL of run r17 (64,373 cells, 368,098 um2). ABC's results move by a few
tenths of a nanosecond between runs in stages that did not change.

The select now starts at a flop beside each detector, and the zero flag of
``ACQ_LENGTH`` enters it a cycle earlier, so stage 3 starts at flops only.

In the synthesis of run r16 the longest paths in stages 8 and 1 spent 4 to
6 ns in ABC's buffer chains on the phasor and level fanouts, which the
placement flow's buffering replaces with trees; the buffer share was not
measured again. At three taps the least slack is 2.13 ns, into the loop filters from
``loop_dm_mantissas``, and at four taps 2.27 ns, from ``lms_step`` into the
taps.
