Transmit stages held in place, and the derating of global routing
=================================================================

This run places r06's netlist (commit 19c96a3's RTL, in the same outline and
floorplan) with the flow of commit 8aa7c66, which holds the transmit stages
in their regions by placement groups, keeps the pilot read rows free during
global placement, drops the clock trunk's wide rule and mends the clock tree
stage's legalization with a second setup round. It ran at 6 threads from
r06's scan database (``make build/.../cts.odb``), and its global routing was
judged in scratch sessions on the clock tree database before the stage itself
ran. A second trial (trial b) placed the same database without keeping the
buffers of timing-driven placement.

Transmit stages
---------------

r06's global placement had taken no notice of the two transmit stage regions:
its flops were added to each region, but the placer reads regions only
through placement groups. Both stages spread over the whole transmit
channel, and the 144 input nets ran up to 886 um north from their pins. From
the two clock tree databases (flop heights in um)::

    r06  u_tx_pipe.stage1 144 y 456..1321
    r06  u_tx_pipe.stage2 144 y 459..1330
    r07  u_tx_pipe.stage1 144 y 10..155
    r07  u_tx_pipe.stage2 144 y 1204..1351

A group that holds only fixed cells stops the placer::

    [WARNING GPL-0306] GPL component has no placed instances.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength
      being -nan.

so the pilot read rows, whose pin cells are held, are kept free by a
placement blockage for the time of global placement instead. Detailed
placement with the regions still in the database stopped on a range check
after its repair_design (``vector::_M_range_check: __n (which is 481) >=
this->size() (which is 281)``), so it drops them: the placer has already put
the stages where they belong, and legalization moves them little.

Placement and clock tree
------------------------

With the transmit nets short, the repair inside timing-driven placement
added less than half of r06's buffers::

    r06 [INFO GPL-0107] Timing-driven: repair_design delta area: 80820.086 um^2 (+13.44%)
    r07 [INFO GPL-0107] Timing-driven: repair_design delta area: 34959.477 um^2 (+5.89%)

Worst path into each loop stage after detailed placement (ideal clocks,
ss_100C_1v60, ``make stage-report``)::

    stages: 0   -0.657  u_datapath.g_derotator[0].u_derotator.out_q_s0_q[6]/D
    stages: 1   -0.720  u_datapath.u_canceller.g_victim[0].pair_q_s1_q[8]/D
    stages: 2   -0.940  u_datapath.u_canceller.g_victim[2].decision_s2_q[4]/D
    stages: 3   -0.799  u_datapath.g_detector[3].u_detector.detect_s3_q[15]/D
    stages: 4   -0.944  u_datapath.u_canceller.error_q_s4_q[14]/D
    stages: 5   -2.305  u_datapath.u_canceller.gradient_q_s5_q[17]/D
    stages: 6   -0.972  u_datapath.u_dm_nco.phase_s6_q[21]/D
    stages: 7   +0.222  u_datapath.g_lookup[0].u_lookup.cosine_s7_q[5]/D
    stages: 8   +0.060  u_datapath...g_cross.u_rotation.pair_q_s8_q[7]/D

The clock tree stage went from -2.97 ns before repair to -1.74 ns after it.
Legalization then cost 0.11 ns (r06: 3.3 ns, from one cell moved 470 um),
and the second setup round brought the stage to -1.63 ns (TNS -177.8 ns),
with hold at +0.04 ns. The clock report on the stage's database with
placement wires (``make clock-report``)::

    clock     corner         sinks  ins min  ins max   skew  result
    clk_core  ss_100C_1v60    4189    3.052    3.535  0.483  insertion
    clk_core  tt_025C_1v80    4189    1.700    2.021  0.320  ok
    clk_core  ff_n40C_1v95    4189    1.147    1.377  0.230  ok
    rxl_clk*  ss_100C_1v60     453   1.60 to 1.82     0.097  ok
    clk_tx    ss_100C_1v60     290    2.493    2.840  0.347  ok

so the core clock now misses only its insertion limit at ss, by 35 ps.

Trial b
-------

Trial b placed the same database with ``-keep_resize_below_overflow 0``, so
that timing-driven placement weights its nets from the virtual repair but
keeps none of its buffers. Repair after placement then added nearly as much
area (design area 2,140,028 against 2,143,241 um2), the placement ended at
2.74 m of half-perimeter wire against 2.34 m, and global routing of its clock
tree database left 156,578 overflow with 7.32 m of wire. The buffers that
timing-driven placement places along the long nets are therefore kept.

Global routing and its derating
-------------------------------

The clock tree database of this run, routed in a scratch session with r06's
derating of 0.45, 0.2, 0.1 and 0.1 on met1 to met4 and no clock rules::

    met1            198594        151054           76.06%   11 /  2 / 11575
    met2            260967        216569           82.99%    2 / 15 / 22077
    met3            218862        142944           65.31%    9 /  2 /  4401
    met4            137847         76275           55.33%    1 /  7 /  6436
    Total           816270        586842           71.89%   23 / 26 / 44489
    Total wirelength: 5767986 um

The transmit corners lost half their overflow (south-east 12,009 to 6,298),
but the band's middle and the macros beside it gained, and the total is no
better than r06's scratch route without clock rules (36,432). The cells
stand at 65 to 80% of every part of the band, and the overflow lies where
the datapath is densest in nets, in the middle, and over the deskew RAMs
beside it: long datapath nets routed round over the macros, for example a
505 um net of a ``buf_16`` wire buffer with 123 global cells over them.
met3 and met4 stayed at 65% and 55% while met1 and met2 overflowed.

With 0.3, 0.1, 0.05 and 0.05, the same database left a fifth of it::

    met1            256609        159907           62.32%   10 /  1 /  2079
    met2            286320        193411           67.55%    1 / 10 /  5354
    met3            221216        121420           54.89%   11 /  1 /  1252
    met4            138043         52577           38.09%    1 /  8 /  1665
    Total           902188        527315           58.45%   23 / 20 / 10350
    Total wirelength: 5170763 um

Of the rest, 4,328 is vertical over the two pilot RAMs: their port 0 nets
(``din0`` of both RAMs shares one net per bit, from the south RAM's outer
edge to the north RAM's) crossed the RAMs where the pilot gap and the
transmit corner were full. The flow takes this derating (commit of this
record), and the floorplan of the next run counts the pilot RAMs' outer pins
for the pilot gap.

What failed or went unchecked
-----------------------------

* The figures at global routing are from scratch sessions on the clock tree
  database before its repair; the stage itself is in the next run's record.
* Detailed routing, the ECO stage and ``signoff run`` did not run on this
  placement.
