Fixed outline, registered configuration port and the new clock tree
===================================================================

This run takes the design into the outline that the specification's 45%
gives from the netlist at RTL freeze (2.776 mm2), with the configuration
port registered at its pins, the detector's early select, the rebuilt
``clk_core`` tree and the realistic wire estimate at placement. It ran from
commit 19c96a3 (``make build/flow/global_route.odb``, 12 threads) from
synthesis to global routing, and was stopped before the repair at global
routing. Two trials on the netlist of the
previous RTL came first, each from the work tree of its day (trial a before
commit e4bf525 with r05's netlist, trial b before commit 29127de with the
registered configuration port and its first detector), and each changed
what this run does. Detailed
routing was not started, because global routing left overflow (see below).

.. image:: r06-placed.png

Outline and channels
--------------------

The floorplan counts every flop at the area of its scan twin and derives the
core from the frozen netlist's 531,612 um2 at 45% and 1.5:1: 2,012.5 x
1,343.7 um, with a die of 2,032.7 x 1,365.4 um. The channels now count 85% of
their met2 and met4 tracks, since r05's south deskew gap and west channel
carried their 70% count with no overflow, and share the spare width of the
row by their nets. From the floorplan log::

    floorplan: standard cells 536607 um2, macros 1519579 um2
    floorplan: west channel 16.84 um
    floorplan: deskew_gap channel 49.68 um
    floorplan: pilot_gap channel 24.84 um
    floorplan: transmit channel 73.14 um
    floorplan: core 2012.50 x 1343.68 um, utilization 45.3%

The RTL of this run has 4,995 um2 more cells than the frozen netlist (the
registered configuration port), so the starting utilization is 45.3%, which
the floorplan check passes (45 +- 1).

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - die
     - 2,097.6 x 1,409.0 um, 2.955 mm2
     - 2,032.7 x 1,365.4 um, 2.776 mm2
   * - channels west, deskew gap, pilot gap, transmit
     - 21.2, 57.0, 30.4, 122.8 um
     - 16.8, 49.7, 24.8, 73.1 um
   * - synthesized cells
     - 80,318, 0.493 mm2
     - 79,938, 0.497 mm2
   * - starting utilization (scan flops counted, no taps)
     - 39.0% (r05's count: 36.2%)
     - 45.3%
   * - rows' utilization at the start of placement
     - 53.8% (placer's figure)
     - 58.7%
   * - cells after detailed placement
     - 0.604 mm2
     - 0.663 mm2 (69.9% of the rows)

Synthesis mappings
------------------

The mapping was compared on the RTL of r05 with the flow's script changed
only in ABC's commands, all at a target of 8.0 ns. The slack is the worst of
the nine loop stages on the synthesized netlist at ss, without wires and
with every net of more than 32 loads taken as ideal.

.. list-table::
   :header-rows: 1

   * - ABC commands
     - Cells
     - Area (um2)
     - Worst stage slack (ns)
   * - ``dch; map -B 0.9``, buffer, upsize, downsize (the flow's)
     - 80,318
     - 493,461
     - +1.585
   * - the same with ``map -D``
     - 80,318
     - 493,461
     - +1.585
   * - ``&nf`` flow as Yosys's default
     - 57,741
     - 464,922
     - -9.55
   * - without ``buffer``
     - 77,111
     - 480,760
     - not comparable (unbuffered loads)
   * - ``map`` without ``-B``
     - 83,979
     - 522,180
     - +1.495
   * - ``map -B 0.3``
     - 82,369
     - 508,978
     - +1.601
   * - without ``upsize``
     - 81,492
     - 500,923
     - +0.967
   * - ``map -a``
     - 79,850
     - 491,352
     - -1.84

No mapping gave less area at the same delay, so the flow's script stays.

Trials on the previous netlist
------------------------------

Trial a placed r05's netlist in the new outline with the routability mode
of global placement. The mode could not bring its congestion estimate below
1.23 and inflated the cells to a density of 0.97 before it reverted::

    [INFO GPL-0056] Minimum observed routing congestion: 1.2586
    [INFO GPL-0089] Routability finished. Reverting to minimal observed
      routing congestion, could not reach target.

Global routing of that placement, with met1 to met4 derated by 0.45, 0.35,
0.1 and 0.1, took 6,951,825 um of wire (r05: 4,740,086) and left 123,986
overflow, so the mode was turned off.

Trial b placed the netlist of the registered configuration port (its first
detector, 548,790 um2 at the floorplan) timing-driven only. With the same
derating it left 12,397 overflow, and with met2 derated by 0.2 it left
5,132. Three quarters of the overflow lay over the macros, where the
abstracts leave no track, and the nets behind it showed two causes:

* tie cells in the band for pins on a macro's far edge (deskew ``din0[31:25]``,
  every ``wmask0``), each with a net round the macro, for example::

      net660: u_deskew_ram3.u_macro/din0[30] at (1059.2, 33.2)
              tie u_deskew_ram3.u_macro_661/LO at (1058.1, 455.3)
              guide met2 (1021.2, 27.6) - (1028.1, 441.6)

* logic in the rows beyond the pilot RAMs, kept there for the RAMs' port 0
  read registers: the placer filled them with the configuration pin
  registers, port buffers and configuration read logic, whose nets then
  crossed the macros.

The run therefore drives the unused data bits and the write masks from live
nets (c513043), keeps those rows for the pin cells in an exclusive region
(19c96a3), and derates met2 by 0.2, since the channels have no rows
(97712ff). OpenROAD's region adjustment, tried to derate only the band, gave
a met2 resource of -5,002% again and was dropped.

Correlation of the wire estimate
--------------------------------

``scripts/correlation.tcl`` timed r05's 20 worst extracted endpoints at
placement, at global routing and extracted. At placement they read about
3.5 ns better than extracted, because the estimate priced signal wire as
met2 (0.136 fF/um) while the route used 35% met1, 34% met2, 23% met3 and 8%
met4 at 1.11 times the Steiner length, and sign-off extracted 0.212 fF per
routed um. Excerpt (P placement, G global route with this run's derating,
E extracted, slack in ns)::

    #   endpoint                                   P       G       E   E/Steiner
    1   u_cfg_port.slot_a_data_q[27]/D         -0.10   -1.39   -4.20   1.26
    3   u_cfg_port.slot_a_ram_q/D              -0.05   -2.14   -4.12   1.27
    4   cfg_in_ready                            0.75   -1.57   -3.98   1.40
    19  u_cfg_regs.realign_q/D                  0.24   -0.35   -3.06   1.33

    net        routed  Steiner  met1   wire delay E / P
    net12146    3,270    1,136  2,001   1.42 / 0.09

The estimate now uses that mix times 1.11 (29127de), which brings the
placement estimate within 0.06 ns of the global-route estimate on average
over these paths and closes 2.4 of the 3.9 ns to extraction. The rest is one
detoured net and met1 resistance on long nets.

The new estimate costs area: the repair inside timing-driven placement
added 80,820 um2 of buffers (+13.4%), where trial b with the met2 estimate
added 30,031 um2 (+4.9%). A scratch placement of this run's netlist with the
functional constraints' slew limit raised from 1.0 to 1.5 ns (not
committed) still added 74,105 um2 (+12.3%), so the buffers answer the cells'
capacitance limits on the longer estimated wires, not the slew limit.

Placement and clock tree
------------------------

Worst path into each loop stage after detailed placement (ideal clocks,
ss_100C_1v60, the new estimate; ``make stage-report``)::

    stage  slack (ns)  endpoint
    0        -0.489    u_datapath.tentative_s0_q[26]/D
    1        -0.280    u_datapath.u_canceller.g_victim[1].pair_q_s1_q[6]/D
    2        -0.684    u_datapath.u_canceller.g_victim[1].decision_s2_q[0]/D
    3        -0.996    u_datapath.g_detector[3].u_detector.detect_s3_q[14]/D
    4        -0.658    u_datapath.u_cm_filter.prop_error_s4_q[8]/D
    5        -1.560    u_datapath.u_canceller.gradient_q_s5_q[19]/D
    6        -0.225    u_datapath.g_nco[0].u_nco.phase_s6_q[27]/D
    7        +0.570    u_datapath.g_lookup[0].u_lookup.sine_s7_q[5]/D
    8        -0.029    u_datapath...g_cross.u_rotation.pair_q_s8_q[5]/D

The clock tree stage built 8 trunk buffers, 46 taps and 332 branches, and
balanced the branches with 325 delay cells. Its repair went from -4.825 ns
(first at a clock gate copy's enable, ``u_datapath.u_gate_s0.u_cell_copy_118/GATE``)
to -3.716 ns at ``u_deskew.g_lane[2].u_deskew_lane.rd_addr_q[8]``, and
legalization then moved a repair cell 469.8 um, which left -7.04 ns. The
clock report on the stage's database with placement wires (``make
clock-report``)::

    clock     corner         sinks  ins min  ins max   skew  result
    clk_core  ss_100C_1v60    4189    3.478    5.277  1.798  insertion, skew
    clk_core  tt_025C_1v80    4189    1.923    2.885  0.962  skew
    clk_core  ff_n40C_1v95    4189    1.289    1.919  0.630  skew
    rxl_clk*  ss_100C_1v60     453   1.60 to 1.97     0.167  ok
    clk_tx    ss_100C_1v60     290    2.702    2.977  0.275  ok

Of the 4,189 core sinks, the median arrives at 3.83 ns and the 99th
percentile at 3.97 ns; the 17 port 0 read registers beyond the pilot RAMs
arrive at 4.06 to 4.14 ns and one configuration pin register at 5.28 ns.

Global routing
--------------

Global routing (met1 to met4 derated by 0.45, 0.2, 0.1 and 0.1) left far
more overflow than trial b, and took 69 minutes, because after each round of
20 congestion iterations the router dropped the wide rule of one more trunk
net and started again (GRT-0273, eight times). From the stage's log::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            197973        170933           86.34%            62 /  2 / 25176
    met2            260967        235941           90.41%             3 / 243 / 34937
    met3            218862        143612           65.62%            34 /  2 / 6755
    met4            137847         79125           57.40%             2 / 29 / 6347
    Total wirelength: 6238635 um
    global_route: overflow 73215 left
    global_route: routed in 4138 s

Of the 47,777 overflow that the congestion report lists, 34,729 lie over the
macros, 6,729 in the channels (2,289 of them in the south transmit channel)
and 6,319 in the band. The stage was stopped before its repair, since a
route with this much overflow says nothing of the timing that a clean one
would give, and detailed routing was not started.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - trial b, met2 0.35
     - trial b, met2 0.2
     - r06
   * - rows' utilization after detailed placement
     - 56% (band, estimated)
     - 62%
     - 62%
     - 70%
   * - global routing wire (um)
     - 4,740,086
     - not read
     - not read
     - 6,238,635
   * - overflow after global routing
     - 142 (met1 and met2 derated 0.15)
     - 12,397
     - 5,132
     - 73,215

Against trial b, this run has the realistic wire estimate, whose buffers
raised the rows from 62% to 70%, and the new clock tree with its wide trunk
rule; both add demand where the band and the channels had none to spare. A
global route of this run's clock tree database in a scratch session, with
every non-default rule taken off the clock nets and the same derating, left
half the overflow in 13 minutes::

    met1            197973        152770           77.17%            27 /  1 / 11326
    met2            260967        212049           81.26%             2 / 87 / 17545
    met3            218862        141818           64.80%            22 /  2 /  4326
    met4            137847         72489           52.59%             2 / 15 /  3235
    Total wirelength: 5739157 um
    exp: overflow 36432 in 798 s

so the trunk's wide rule costs about as much as all the rest, and the most
crowded place is over and around the south pilot RAM (8,904 of the listed
overflow), where the transmit bus, the RAM's port 0 nets and the clock
trunks meet.

What the next run changes
-------------------------

* Area: the band's rows hold 70% after detailed placement, 11 points more
  than at the start, most of it the buffers that the realistic wire estimate
  asks for at placement. The channels and the outline leave no more room, so
  the cells per net and the length of the long nets are the levers: the
  stall signal and the loop stages' long buses need placement groups along
  the data flow, and the buffering of nets that cross the band answers the
  cells' capacitance limits (a 1.5 ns slew limit took only 6,715 um2 off),
  so stronger drivers in place of buffer chains are the other lever.
* Timing: ``dec_ready`` reaches the deskew read addresses at the far end of
  the band through ``advance_next`` in one cycle (the rule of review finding
  R3 that no SRAM read is issued into a stage that will not advance). A
  deeper decoder skid buffer would let ``advance_next`` come from a
  register. The clock gate copies take their enables at the branch, up to
  1 ns before the registers, and stage 5 of the canceller misses by 1.56 ns
  at placement.
* Clock tree: the port 0 read registers beyond the pilot RAMs and the
  configuration pin registers at the deskew gap's mouth need taps of their
  own near them. The trunk's wide rule doubled the overflow and cost global
  routing a round of 20 congestion iterations for each trunk net
  (GRT-0273), so eight wide trunks along the band cannot stay: fewer trunk
  nets, or the rule on the gap's segment only.
* Legalization: repair cells placed in channels without rows move up to
  470 um, which undid 3.3 ns of the clock tree stage's repair.

What failed or went unchecked
-----------------------------

* Detailed routing, the ECO stage, the final stage and ``signoff run`` did not
  run on this layout, so the sign-off figures in ``signoff/pending`` are
  still those of r05 except where a row says otherwise.
* The clock report ran with placement wires only.
* The hold repair in mode ``shift`` and the shift-mode clock delay cells were
  not measured with the shift constraints.
* ``signoff run --early`` ran on the placement of a clean clone of 145fc8e
  (the same flow at 8 threads, in CI), not on this run's own database. The
  floorplan check ran on this run's placement and passes (placed
  utilization 55.9% of the core outside the macros).
