Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second review of the
plan followed with the same rules. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
A row whose cover does not exist yet says open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The forward path (tentative slice, taps, final slice) added three
       stages to an 8-cycle loop, so a phase step seen at a derotated sample
       was corrected 11 cycles later.
     - high
     - Cross-path taps are rotated beside the derotation, so the forward path
       has two stages. Decision to rotation is 7 cycles, the round trip 9.
     - bench run ``workload``: ``FIGURE loop_latency_cycles`` 7 and
       ``FIGURE loop_round_trip_cycles`` 9, measured at the ports on
       back-to-back symbols
   * - R2
     - At the slow corner with scan setup, uncertainty and OCV a stage has
       about 8.9 ns. A 31-row partial-product stage and an integrator with a
       variable shift did not fit.
     - high
     - Taps multiply 5-bit decision levels. Gain shifts move to the combine
       stage, so the integrator is a mantissa product and one add.
     - run records r02, r03 and r04: the worst path of every loop stage at
       placement, all within 0.38 ns of the period (r04: within 0.18 ns);
       the extracted timing of run r05 misses by 4.20 ns at the slow
       corner, with the detector's compare of stage 3 among the worst paths
       at global routing (see that record)
   * - R3
     - A deskew read issued in the last advancing cycle before a two-cycle
       stall was not captured, because the macro drives unknown data after
       its next edge. Pilot reads had the same gap.
     - high
     - No SRAM read is issued into a stage that will not advance in the next
       cycle. The macro-pin register loads on the registered read strobe.
     - bench run ``stalls`` on RTL, on the synthesized netlist and on the
       final netlist of run r05 (gate-level runs of the sign-off, 20 of 20
       passed)
   * - R4
     - A lane reset alone zeroed only the write pointer, so the core read 22
       words, 19 of them stale. A core reset alone let a lane fill 16
       entries and replay them.
     - high
     - Both halves of a lane FIFO are reset when either domain's reset is
       asserted. Words are dropped during either reset, and a lane reset
       restarts the marker search.
     - bench run ``resets``, and the lane FIFO unit harness
   * - R5
     - At 500 symbols of skew a count jitter of three words fired the
       "more than 500" check at random, and a long stall lost 512 symbols
       with no error.
     - high
     - The alignment error fires above 506 words. An overrun is dropped,
       flagged and restarts the search. The stall bound is a formula in the
       interface document.
     - bench runs ``skew`` and ``stall_bound``
   * - R6
     - A latency counted to the next valid sample read 10 after two idle
       words. One valid flag on the NCO mixed sample and decision slots and
       slipped 15.7 mrad a time at 200 kHz of offset.
     - medium
     - Latency is counted to the derotator's slot. The NCO adds its
       frequency step on each valid sample and its error terms on each valid
       decision.
     - bench run ``bubbles``, compared word for word with the model
   * - R7
     - The re-rotation by twice the differential-mode phase had no phasor
       once the loops moved to per-stream NCOs.
     - medium
     - A differential-mode phase accumulator feeds a fifth lookup.
     - bench run ``crosstalk``, which prints the canceller's residual
       error
   * - R8
     - At 1,800 cells per 12-bit complex product, 3 taps came to about
       61,700 cells.
     - medium
     - Estimates corrected to about 51,600 cells at 3 taps. The synthesized
       count is recorded as the corrected planned size.
     - run record r01
   * - R9
     - About 85 configuration nets needed 37 um in a 25 um gap that also
       holds the neighbouring macros' side pins.
     - high
     - Channel widths follow the macros' side pins (west 20, deskew gap 45,
       pilot gap 30, transmit 80 um). The outline is computed from the
       synthesized area.
     - the floorplan script's channel check and the floorplan check in CI
       (every channel's nets within its tracks, run record r02), global
       routing in run record r04, which overflowed in the transmit channel
       until it was widened to 122.8 um, and the floorplan check of the
       routed layout of run r05 (every channel within its tracks; the
       router's markers lie in the band, not in the channels)
   * - R10
     - A core reset cut a pilot write after word 3, and the parser took word
       4 as a header.
     - medium
     - Packets carry first and last flags. After a reset the parser
       discards words up to the next first word.
     - bench run ``config``
   * - R11
     - A pilot write to the word that the detector reads in the same cycle
       gave undefined read data.
     - medium
     - The write is held for one cycle. The interface document states which
       pass first uses a new word.
     - bench run ``pilot_rewrite`` (45 held writes). A mutant that lets
       the write go ahead survives, because the kit's model returns the
       old word on a collision.
   * - R12
     - ``clk_core`` sinks lie up to 2.4 mm from the pin, and a stock tree was
       estimated at 3.5 ns of insertion.
     - medium
     - The pin sits at the southern deskew gap and the tree is a designed
       trunk with an H-shaped spine.
     - the clock report of run record r04 at every corner: 4.00 ns of
       insertion and 0.78 ns of skew at ss_100C_1v60, which miss, and 2.32
       and 0.48 ns at tt_025C_1v80; on the routed layout of run r05 with
       extracted wires 5.08 and 1.27 ns at ss_100C_1v60 and 3.00 and
       0.85 ns at tt_025C_1v80, which miss the skew limit at every corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a realignment during tracking with 100 kHz of carrier offset,
       400 lost symbols left the NCOs half a turn off, the loops resumed
       decision-directed and settled a quarter or half turn off with no flag.
     - high
     - Every marker-search restart returns the loops to WAIT and then
       ACQUIRE on the pilots. Pilot word 0 belongs to the marker symbol.
     - bench run ``realign`` at 100 kHz of offset, with the decision
       check of noise-free symbols
   * - S2
     - The rule "nearest 39,000 cells" chose 2 canceller taps, which leaves
       one interfering stream uncancelled.
     - high
     - ``CANCEL_TAPS`` stays at 3, the least setting that meets the
       function. The synthesized count is the corrected planned size.
     - run record r01
   * - S3
     - With markers 900 symbols apart and 500 of skew, the search paired
       markers of different frames. With 1,024 the block never locked.
     - high
     - Frames are at least 1,024 symbols long, and the alignment error
       restarts the search as soon as a line would pass 506 words, so the
       next markers start a clean search.
     - bench run ``realign`` with frames of 1,024 and 900 symbols, and
       the front unit harness
   * - S4
     - A lane reset cleared core-domain FIFO registers asynchronously while
       the deskew logic was running.
     - high
     - Only a domain's own reset clears it asynchronously. The other domain's
       reset reaches each FIFO half through a synchronizer.
     - bench run ``resets``, and the four-state reset check of the front
       unit harness
   * - S5
     - Two stalls of 20 cycles, each within the single-stall bound, lost a
       word when 20 ready cycles separated them.
     - medium
     - The stall bound is stated as an accumulated backlog.
     - bench run ``stall_bound``: 20, 20 and 20 cycles overrun at 500
       symbols of skew
   * - S6
     - After a reset with an idle source, dropping words up to the next last
       word discarded the first good packet.
     - medium
     - A first flag marks every header, and the parser resynchronizes on it.
     - bench run ``config``, with a read after a reset in which the
       source was idle

Reading of the first routed pass
--------------------------------

Run r05 was the first to reach the GDS and a full sign-off run. Its reports
were read against the plan with the same rules, and each fault below is shown
by a figure of that run. Rows whose cover is a later run say which run it is
and whether that run has measured it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The band held every standard cell at about 56% while the placed
       figure of 48.6% counted the channels too. Global routing derated
       met1 and met2 by 0.15 and saw no overflow where detailed routing
       left 35,598 markers after four iterations, and the die (2.96 mm2)
       was above the outline that 45% gives.
     - high
     - The outline is fixed at RTL freeze from the scan netlist at 45%
       (2.776 mm2), and the channels are sized from their nets at 85% of
       their tracks (231 um down to 165 um). Global routing derates met1
       to met4 by 0.3, 0.1, 0.05 and 0.05, and the placement density
       follows the rows' own utilization. The routability mode was tried
       twice and dropped. Tie nets to the macros' far edges are gone, the
       rows beyond the pilot RAMs hold only their pin cells, and the
       transmit stages are held in their regions. The pilot RAMs face
       port 0, whose data, mask and address nets both RAMs share, to the
       band, and the row's spare width goes to the transmit channel. The
       band of the 45% outline (467 um high) cannot carry its east-west
       nets on met1 and met3, so the core is sized at 38% (2.99 mm2, over
       the goal, open) and the band is 518.8 um high.
     - run r06: 73,215 overflow at global routing; run r08: 10,489, two
       thirds of it over the pilot and deskew RAMs, because 243 nets cross
       each macro row in the 99.8 um of channel at the east end; run r10:
       706 at the first route with 50 iterations and 90,830 router
       markers after two iterations; run r11: no overflow at the first
       route and after repair, 3,139 router markers after iteration 10;
       run r12: no overflow at any point; run r17: no overflow at any
       point, 0 router markers after the orientation stage, routing, DRC
       and LVS pass in the sign-off run (die area open)
   * - T2
     - Setup read -0.15 ns after the clock tree with placement wires,
       -5.23 ns at global routing and -4.20 ns extracted, so repair at
       placement did not see what the route gave.
     - high
     - Placement estimates signal wires from the layer mix that r05
       routed, times its detour factor of 1.11.
     - ``scripts/correlation.tcl`` on r05's databases (20 worst paths);
       run r13's table of the 20 worst endpoints at placement, after
       global routing and extracted: the data delays agree within 0.5 ns,
       and the difference is in the core clock tree (see T3) (open)
   * - T3
     - ``clk_core`` took 3.81 to 5.08 ns with 1.27 ns of skew at ss,
       extracted, with 2.5 ns before the gates; clock slew at tt was 793 ps
       and the shift port register skew 1.80 ns.
     - high
     - A trunk of clock buffers held on free sites beside the mux, at the
       default rule (a wide rule could not be fitted in run r06),
       per-column taps kept in the band, branches and leaves five cells
       from the pin, per-branch delay cells, and ``scan_clk`` delayed into
       the lane and transmit muxes.
     - clock report on r05's placement (3.09 to 3.48 ns); run r06 with
       placement wires: 3.48 to 5.28 ns, skew 1.80 ns; run r09 with
       placement wires: 3.04 to 3.51 ns, skew 0.47 ns; run r13 extracted
       after the first round of detailed routing: 3.18 to 5.02 ns, skew
       1.84 ns, because global routing put the trunks on met1 and met2;
       resistance-aware global routing (run r14) keeps them on met3 and
       met4 (scratch route: skew 1.19 ns); run r14 extracted: 2.961 to
       4.089 ns, skew 1.128 ns, latest below trunk 6, whose eight taps lie
       up to 1.9 mm from the mux; since run r16 a column with more than five
       taps has two trunks, and the branch delay cells are balanced on a
       first global route; run r16 extracted: 3.113 to 4.073 ns, skew
       0.961 ns at ss, 0.612 ns at tt, clock slew 168.9 ps at tt on 56
       pins (open)
   * - T4
     - The configuration port's logic sat far from its pins: the worst
       path (-4.20 ns) and ``cfg_in_ready`` (-4.00 ns) ran over long wires,
       and ``cfg_in_data`` carried 668 fF against 353 fF.
     - high
     - Every configuration input and output is registered at its pin, with
       a two-entry buffer behind ``cfg_in_ready`` and the write decode a
       cycle later. The interface document gives the new latencies.
     - bench runs ``config`` and ``pilot_rewrite``; run r06 timing (open)
   * - T5
     - The detector's compare in loop stage 3 ran from the loop state
       through the reference select into a chain of 40 two-input gates,
       the worst path at global routing.
     - medium
     - The select is registered a cycle early, one per detector, and one
       Booth product pair with a carry-save sum and a prefix add forms the
       result. The loop latency stays 7 cycles.
     - datapath synthesis (stage 3 from 0.81 to 1.39 ns at 8.9 ns),
       bit-exact vector run, bench ``workload``
   * - T6
     - SRAM read data pins drove up to 107 fF against 27.6 fF, because
       their capture registers were placed far from them.
     - medium
     - ``flow/macro_pins.tcl`` finds each pin's register or driver by
       query and places it beside the pin before global placement. Four
       whole rows beyond each pilot RAM (two up to run r18) take the
       registers of its die-facing pins (port 1 read data since run r10).
     - ``macro_pins.rpt`` of run r06; sign-off electrical check (open)
   * - T7
     - Hold in shift missed by 2.51 ns at the lane FIFOs' core-side
       synchronizers and by 0.54 ns at ``scan_out[8]``, and ``scan_in`` and
       ``scan_out`` had no budget in func.
     - high
     - The lane, transmit and core trees take ``scan_clk`` through delay
       cells that line them up with the latest of them (the core too since
       run r16, because the transmit tree was the latest in run r14), and
       the scan ports are timed against their chains' clocks in func. The
       ECO repairs in mode func only, because the sign-off's SDC helper
       gives reference pins to one mode per session; since commit dcea3a8
       global routing repairs hold in mode shift in a session of its own.
     - sign-off slack in shift on run r14's routed layout: -0.524 ns at ss
       at ``tx_in[61]``, whose capture registers took ``scan_clk`` 1.12 ns
       after the core's reference register; run r16's routed layout:
       -0.282 ns at ss (``tx_in[81]``), -0.187 and -0.188 ns at tt and ff at
       lane 1's read pointer synchronizer; run r17's global routing in
       mode shift: -0.137 ns at ss (7 endpoints) and -0.243 ns at ff (31)
       before its repair, -0.043 and -0.104 ns (one endpoint each) after
       it (open)
   * - T8
     - Two wires touched the inner met2 of ``u_pilot_ram1``.
     - medium
     - The wire was the router's own unrepaired short. The run-time SRAM
       abstracts now obstruct everything the macro draws outside its pin
       windows, checked against the kit's layout.
     - ``scripts/macro_lef.py`` check; run r14's whole sign-off run: LVS
       with 0 shorts and 0 opens, DRC deck clean; run r16's two LVS shorts
       lie at router markers in the band, none at a macro; run r17's whole
       sign-off run: routing, DRC (density not checked) and LVS pass
   * - T9
     - Slew over 1 ns at 7,077 pins at ss, and 520 nets over the antenna
       ratio.
     - high
     - The ECO stage repairs slew and capacitance with extracted wires,
       and the antenna rounds run on a clean route. Global routing places
       one round of diodes: five rounds placed 10,171 in run r11 and piled
       them where detailed routing then stuck.
     - sign-off electrical and antenna checks on a routed run (open); run
       r12: 3,956 diodes, 425 violations left on the guides; run r14: 465
       nets over their ratio after detailed routing, whose antenna rounds
       did not run; diodes on run r16's first routing round's wires
       stalled its second round near 13,400 markers and were dropped there;
       run r16's whole sign-off run: 436 antenna nets, slew over 1 ns at
       1,210 pins, capacitance at 55 (open)
   * - T10
     - The last violations had no scripted stage to fix them.
     - medium
     - ``flow/eco.tcl`` and ``flow/eco_route.tcl`` run by make between
       detailed routing and the final stage.
     - exercised on r05's route without its detailed route; run r14: the
       first routing session stopped on wires that the extractor had
       reordered (DRT-1010), and the second, with the extraction in a
       session of its own, was stopped after iteration 9 with 5,525
       markers on 6,379 rerouted nets; run r16: repair to +0.072 ns
       (estimated), route of 2,919 nets stopped at 13,977 markers after a
       DRT-1231 retry; the stage runs only with ``ECO=on`` since commit
       a42d9ad, and with it off ``flow/route_orient.tcl`` turns cells left
       in another row's orientation and reroutes their nets (run r17: 52
       cells, 104 nets, no marker after iteration 12) (open)
