Layout of the late-path RTL, with a split trunk and a balanced clock
====================================================================

Run r16 takes the register-transfer changes of run r15 (commit a74ee71) through
the flow from synthesis, with three changes to the clock trees, through global
routing and the first round of detailed routing (commit 1858f11). The second
detailed-routing stage, with the antenna diodes, had not ended when this
record was written.

Changes
-------

* RTL (run r15): ``dec_ready`` selects between precomputed next values at the
  last gate of the deskew read, the NCOs and the skid buffer; the canceller's
  cycle 2 and its LMS gradient are carry-save rows with a prefix adder; each
  gain mantissa bit gates one row of its product; the detectors' reference
  select is registered whole. No port changes its latency, and the bench's
  ten runs pass.
* Trunk (commit deeb009). A column with more than five taps gets one trunk
  for its southern and one for its northern half. In run r14 the trunk of
  the farthest column (eight taps up to 1.9 mm from the mux) switched at
  1.562 ns at ss once routed, against 1.132 ns for the next column, and its
  registers were the latest of the core, up to 4.089 ns against a median of
  3.34 ns.
* Clock balance on a first global route (``flow/global_route_balance.tcl``,
  ``flow/clock_balance.tcl``). Each core branch ends at one delay cell, which
  moves one step along clkbuf_2, clkdlybuf4s15, s18, s25 and s50 per round,
  never back, while its sinks' mean arrival lies more than 0.12 ns from the
  median. The session writes its own database, because repair_design stopped
  with EST-0104 (inconsistent parasitics state) after swaps in the same
  session.
* Shift clock (commit 9dc8f7a). The core's own scan input is delayed too, so
  that every domain lines up with the latest one, which was the transmit
  tree in run r14 (hold -0.524 ns at ``tx_in[61]`` in shift).

Results
-------

Synthesis gives 78,029 cells and 493,403 um2 of standard cells (run r14:
79,938 and 497,287 um2). The starting utilization is 38.1% in the same
outline. The tree stage ends at -0.19 ns with placement wires (TNS -0.50 ns),
against -1.37 ns (TNS -129.3 ns) in run r13. The balance session moved 168 of
the 306 branch delay cells::

    clock balance: round 1, 6584 sinks below 306 delay cells from 3.074 to 4.142 ns, median 3.416 ns
    clock balance: round 1, 140 delay cells moved one step
    clock balance: round 2, 6584 sinks below 306 delay cells from 2.900 to 3.699 ns, median 3.297 ns
    clock balance: round 4, 6584 sinks below 306 delay cells from 2.900 to 3.585 ns, median 3.284 ns

The count exceeds the 4,299 core sinks, because registers are counted more
than once. A delay cell drives either a branch buffer or a clock gate, so a
cell's own mean is not affected, only the weight of its registers in the
median.

Global routing, mode func, at ss_100C_1v60 unless noted::

                                             r14                 r16
    setup before repair (ns)                 -1.63, TNS -289.6   -0.744, TNS -112.3 (541)
    setup at the end of the stage (ns)       -1.293, TNS -131.4  -0.384, TNS -5.49 (39)
    hold at the end, ss / ff (ns)            +0.224 / +0.056     +0.255 / -0.002 (1)
    setup at ff at the end (ns)              +2.782              +2.923
    overflow, each step                      0                   0
    antenna diodes, violations on guides     3,932, 399          4,507, 385
    wire at the end (um)                     4,909,136           4,634,985

The worst path at the end of the stage runs from the differential-mode
sine lookup (``u_dm_lookup.sine_s7_q[9]``) through the canceller's
derotation and error to ``error_q_s4_q[13]``, about 45 gates in one cycle.
It is a new class, which run r14's misses had hidden.

.. image:: r16-global-route.png

The end of global routing (``flow/image.tcl``).

.. image:: r16-congestion.png

The global router's usage per tile at the end of the stage (``make
congestion-image``). The middle of the band, where run r14's last markers
lay, is the most used.

Detailed routing, first round
-----------------------------

The first round (``flow/detail_route.tcl``, 14 threads) ran beside the
whole sign-off run of run r14 and two synthesis jobs, and ended after
iteration 20 in 7,573 s with 60 markers::

    iteration   0       1       2       3       4      5      6      7      8      9
    r16         82,007  63,281  61,128  22,400  9,227  5,570  3,742  2,707  2,098  1,549
    r14         93,997  73,608  68,937  30,288  13,998 8,529  5,607  4,186  3,197  2,270

    iteration   10   11   12   13   14   15   16   17   18   19   20
    r16         782  421  365  228  225  189  130  238  95   65   60
    r14         1,071 592 491  309  240  195  166  352  195  61   22

The 60 markers are 36 shorts, 23 spacing faults and one cut spacing fault,
51 of them on met1, 10 against a supply rail. 36 lie in the middle of the
band (x = 1,200 to 1,400 um, y = 800 to 1,000 um) and 16 near its west end.
In run r14 the 22 markers that the router left were no fault of the
sign-off's routing, DRC or LVS checks.

.. image:: r16-round1-routed.png

The layout after the first round (``flow/image.tcl``).

The second stage put 2,342 diodes on the first round's wires for the 436
nets over their antenna ratio, and then stopped in its first iteration::

    detail_route: 2342 diodes for 436 nets over their antenna ratio, 75842 decap cells taken out and put back
    [ERROR DRT-1231] Pin u_cfg_port.slot_data_q\[52\]$_DFFE_PN0P_/RESET_B does not have access point

This is the reset-pin fault that run r14's ECO sessions met. The stage now
destroys the wires of each net that the router names and runs again (commit
f4c99c7). Because main holds the RTL of run r17 since aa09d6d, the second
stage runs again from r16's first-round database on the branch ``r16-flow``
(1858f11 with the flow commits 2ac380f and f4c99c7). Synthesis there gave
r16's netlist again, so the stage started from the same first-round
database. The retry destroyed the wires of ``net5766`` and then of
``net5796`` (another reset pin), after which the router left 23,234 and
14,753 markers after iterations 0 and 1. The session then stopped with the
machine.

In the next session the stage ran again from the same database and did not
converge. A third reset pin (``net5802``) needed a retry, and the router then
held near 13,400 markers from iteration 4 until it was stopped after
iteration 17::

    iteration   0       1       2       3       4       8       12      17
    markers     23,755  15,106  14,491  13,885  13,656  13,542  13,423  13,392

Of the 11,762 markers that its report lists after iteration 17, 9,923 touch
one of the 436 nets that took a diode. They lie all over the layout, and
most of them are shorts on met1 to met4. Two scratch sessions on the first
round's database separated the causes:

* The diode step moved no routed cell. Every cell but the new diodes and
  the decap kept its location.
* The same second round without the diodes needed the same two reset-pin
  retries and then left 191, 154 and 156 markers after iterations 0 to 2.

So the router, in a fresh session on this layout, does not find room again
for the 436 nets whose wires the diode step took away. Why it does not was
not found. The diode step ran without a global route in the session, so
those nets kept their old guides. Since commit
fceb562 the second stage routes the first round's wires to the end without
diodes, and the diodes go in at the ECO, whose router starts from an
incremental global route of the changed nets.

The stage without diodes (8 threads) needed the same two reset-pin retries
and ended after iteration 24 (commit fceb03b) in 3,684 s, with 98 markers
and 436 nets over their antenna ratio::

    iteration   0    1    2    3    8    11   12   15   18   19   20   21   22   23   24
    markers     191  154  156  148  147  142  128  127  114  111  107  106  106  106  98

    detail_route: 98 routing violations after routing
    detail_route: no antenna rounds, because 98 routing violations are left

The 98 are 57 shorts, 39 spacing faults and two cut spacing faults, 80 of
them on met1.

ECO
---

The ECO (``make eco``, 6 threads for the repair, 8 for its route) timed the
layout on its own extraction, balanced the core clock's branches again,
repaired it in mode func and put one round of diodes on the routed wires.
From ``eco.rpt``, at ss unless noted::

                                 setup (ns)           hold ss / ff (ns)   slew / capacitance violators
    before the change            -0.178 (4 failing)   +0.209 / +0.004     758 / 56
    after the clock balance      -0.361 (5)           +0.213 / -0.009     758 / 56
    after repair (estimated)     +0.072               +0.213 / +0.051     93 / 35

It added or resized 2,728 cells, among them 2,287 diodes for 435 nets, and
moved the 24 cells at the router's markers apart. Its route had 2,919 nets
to route. The router left 39,865 / 19,060 / 16,657 / 10,101 markers after
iterations 0 to 3, stopped with DRT-1231 at two more reset pins in
iteration 4, and after the retry started again from 49,958 / 28,114 /
25,527 / 19,839 / 16,304 / 14,984 / 13,977. That is about 7% an iteration,
too slow to end within the session, so it was stopped. Of the 13,944
markers in its last report 10,149 are on met1 and 2,163 touch a net that
took a diode. The retry throws the router's work away each time, which is
its cost: the reset pins that lose their access point are found only in the
iteration that reaches them.

A second ECO trial ran the same stage without the diodes (a scratch edit of
``flow/eco.tcl`` that skipped ``repair_antennas``, 6 threads, second-round
limit of 24 iterations). The repair's figures were the same as above. It
changed 441 cells, the 24 marker cells among them, and destroyed the wires
of 814 nets, so 938 nets were left to route. The router stopped once with
DRT-1231 before its first iteration (``acc_i_q[20]``'s reset pin in tap 1 of
victim 1) and then left::

    iteration   0       1      2      3      4      5      6      7      8      9
    markers     15,779  9,049  8,561  7,429  7,073  6,856  6,728  6,635  6,607  6,507

and 6,394 after iteration 10, about 4 minutes an iteration, when it was
stopped. Of the 8,561 markers after iteration 2, 7,247 are shorts, nearly all
between two signal nets (met1 4,332, met2 2,416, met3 1,314, met4 492). In
the report after iteration 9 they gather in the middle of the band (x = 1,200 to 1,600 um, y = 400 to
1,000 um). So the diodes are not the only cause. The new routes of a few
hundred nets do not find room among the fixed wires of the crowded band, and
the router's search and repair, which works only in the regions around its
markers, does not make room for them fast enough.

Sign-off of the layout without the ECO
--------------------------------------

The ECO's clock balance and repair did not reach a routed database, so the
whole ``signoff run`` (``-j 6``, ``--record``) was made on the second
stage's layout, with the final stage's fill and extraction. It ran in a
tree of the branch ``r16-flow``, whose pending rows are still those of
run r14.

::

    SIGNOFF FAIL gannat_cpr (not signed off): 18 passed; failed: constrained, exceptions; open: routing, antenna, drc, lvs, slack, clocks, electrical, goals

``constrained`` and ``exceptions`` fail only because that tree still holds
their pending rows, which main removed after run r14. The figures, against
run r14's whole run::

    check                          r14 (22 markers)                 r16 (98 markers)
    setup, func, ss (ns)           -1.222, 280 endpoints            -0.212, 22 endpoints, 1.907 in all
    hold, func                     met at every corner              met at every corner
    hold, shift, ss / tt / ff (ns) -0.524 / -0.258 / -0.161         -0.282 / -0.187 / -0.188
    clock slew at tt               168.9 ps on 93 pins              168.9 ps on 56 pins
    slew over 1 ns / capacitance   1,683 / 51 pins                  1,210 / 55 pins
    antenna nets                   465                              436
    routing, DRC, LVS              clean                            4 shorts and 3 spacing faults, ct.2 and m1.2 at one place, 2 LVS shorts
    power, IR drop                 139 mW, 0.055% / 0.105%          137.9 mW, 0.122% (2.195 mV)
    bench, gatesim, equiv, rtl     pass                             pass (one mutant survives in this RTL)

The routing, DRC and LVS faults lie at the router's markers: three nets of
the band's middle at x = 1,332.6 um, y = 901.5 um, and two nets shorted to
VSS on met1. The worst setup path runs from the differential-mode sine
lookup (``sine_s7_q[8]``) into the tap rotation (``pair_i_s8_q[7]``),
a path that the RTL of run r17 shortens. The shift hold misses are at
``tx_in[81]`` at ss and at lane 1's read pointer synchronizer at tt and ff.
The figures were written to ``runs/signoff.csv`` with ``--record``.

The project's own checks on the same layout, with its nominal extraction::

    clock     corner         sinks  ins min  ins max   skew   limits        result
    clk_core  ss_100C_1v60    4299    3.113    4.073  0.961   3.50 / 0.60   insertion, skew
    clk_core  tt_025C_1v80    4299    1.699    2.311  0.612   3.50 / 0.60   skew
    clk_core  ff_n40C_1v95    4299    1.140    1.561  0.421   3.50 / 0.60   ok
    rxl_clk0..3, ss                    1.551    2.083  0.226   3.00 / 0.50   ok
    clk_tx    ss_100C_1v60     290    2.362    2.447  0.085   3.00          ok

    PASS gray report: all 8 buses within 4.00 ns and a spread of 1.00 ns (worst delay 1.093 ns, spread 0.379 ns)

``make handoff`` on the same layout built every view and held each timing
model to the flat block: 903 port paths agree in func and 915 in shift, at
each of the three corners. Run with ``make -j 3``, the check of func at ss
failed once without a message that names the cause, and passed when it ran
alone. The cause was not found.

.. image:: r16-routed.png

The layout of the second stage, with fill (``make route-image``).

What failed or went unchecked
-----------------------------

* The ECO's route was stopped, so no layout carries the ECO's clock balance,
  repair and diodes, and the sign-off figures above are those of the
  layout without them. Scan shift simulation and the four-state simulation
  were not run on this layout.
* Why the router does not find room again for the nets that took a diode
  was not found.
* One fast-corner hold endpoint misses by 2 ps at the end of global routing.
* The testbench's mutant run on this RTL left one survivor:
  ``prop_rows[30]`` of the differential-mode filter stuck at 0. The decision
  errors at 256-QAM are multiples of 16, so that row takes part only from a
  proportional shift of 7, and no run used one. Bench run ``loop_gains``
  (merged in 683cf8b) narrows the loops to that shift and catches it.
* The datapath unit bench (``tests/unit/datapath``) was brought to the
  current ports in 42d6a6b. It is not part of the sign-off or of continuous
  integration.
* The specification's datapath size and timing table was not regenerated
  for the new RTL.
