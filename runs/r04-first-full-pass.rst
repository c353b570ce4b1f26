First full pass, through global routing
=======================================

This run takes the design of commit 68cd549 (the RTL with the ACQ_LENGTH
zero flag and the registered configuration header tests) from synthesis
through scan stitching, the designed clock tree and global routing, at 8
threads. It was meant to reach the GDS and a full sign-off run however dirty
the result, so that every class of violation is known. It stopped before
detailed routing (see the end of this record), so there is no GDS, no
extracted timing and no sign-off run yet.

.. image:: r04-placed.png

Synthesis and placement
-----------------------

Synthesis gives 80,318 cells and 0.493 mm2 of standard cells. The transmit channel is now
sized with 45% of its tracks counted, because it keeps rows for the transmit
stages, so it widens from 81.4 to 122.8 um and the core to 2,077.4 by
1,387.2 um. The starting utilization falls to 36.2% without taps and 37.6%
with them (the floorplan check), against 45%.

The worst path into the registers of each loop stage at placement, with
ideal clocks (``make stage-report``):

.. list-table::
   :header-rows: 1

   * - Loop cycle
     - r03 (ns)
     - r04 (ns)
   * - 0
     - +0.052
     - +0.010
   * - 1
     - -0.125
     - -0.058
   * - 2
     - -0.018
     - -0.176
   * - 3
     - -0.377
     - -0.031
   * - 4
     - -0.002
     - -0.070
   * - 5
     - -0.082
     - -0.065
   * - 6
     - +0.192
     - +0.136
   * - 7
     - +1.215
     - +1.555
   * - 8
     - +0.110
     - +0.137

The detector path of cycle 3 no longer starts at ``ACQ_LENGTH``, and every
stage now lies within 0.18 ns of the period.

Scan chains
-----------

The stitching stage builds twelve chains: seven of 569 or 570 flops in
``clk_core``, four of 453 in the lane domains and one of 290 in ``clk_tx``.
Each chain runs down one half of its region and back up the other, so that
both ends sit near the test pins at the north deskew gap. The scan shift
simulation of this run's stitched netlist passes::

    PASS scan shift: 826 bits through each of 12 chains, 9912 bits checked

Some links of that order are long. The flop ``u_cfg_port.count_zero_q`` drove 0.595 pF
into the next flop of its chain at global routing, with a 4.3 ns slew, which
made the worst path of the run before the slew repair (-4.92 ns).

The Gray report after the tree, with placement wires and ideal clocks, finds
seven buses within 0.23 ns of spread and 0.89 ns of delay, and the lane 3
write bus at 1.84 ns and 2.45 ns, which misses the spread limit. Its bit 2
flop, ``u_lane_fifo3.wr_gray_q[2]``, is the last of chain 10, so it also
drives the wire to ``scan_out[10]`` at the north edge. The stitching stage
keeps synchronizer first stages off the chain ends but not the flops that
launch a Gray bus.

Clock tree
----------

The designed ``clk_core`` tree (trunk from the mux at the pin, two centre
buffers, an H to four taps, a copy of every clock gate in each quadrant that
uses it) replaced a stock tree from the mux, which had given 3.3 to 6.5 ns of
insertion on the r03 placement. The clock report of the tree, with wires
estimated from placement::

    clk_core  ss_100C_1v60    4002    69     12    3.222    3.999   0.777  3.50 / 0.60     insertion, skew
    clk_core  tt_025C_1v80    4002    69     12    1.836    2.320   0.484  3.50 / 0.60     ok
    clk_core  ff_n40C_1v95    4002    69     12    1.261    1.659   0.398  3.50 / 0.60     ok
    rxl_clk1  ss_100C_1v60     453     0      0    1.731    1.838   0.107  3.00 / 0.50     ok
    clk_tx    ss_100C_1v60     290     0      0    1.614    1.645   0.031  3.00            ok

``clk_core`` misses both limits at the slow corner. The mux, the two centre
buffers and the tap take 2.0 ns before the gates, and the stock trees below
take two or three stages more. Lane clocks and ``clk_tx`` stay below 1.84 ns
at every corner.

After the tree and the repair at both corners, with placement wires::

    worst slack max -0.15
    worst slack min 0.04
    tns max -0.27

Routing
-------

With the layer derating that the flow notes give for a flat block with six
SRAMs (0.45, 0.35, 0.1, 0.1), global routing of a stand-in tree on the r03
placement left about 37,500 overflows, mostly in the transmit channel and
over the north pilot RAM beside it. The placement picture shows why: the
placer had filled the channel's rows with band logic. With the wider channel
and a light derating (0.15, 0.15, 0.05, 0.05) this run left 116 overflows in
93 gcells.

Global-route parasitics made timing far worse than the placement estimate::

    timing: slow     setup      -4.920    -2242.257       2034
    timing: fast     hold       -0.102       -0.350         12

The slew repair brought setup to -3.35 ns. The committed stage then repairs
setup and hold with global-route parasitics, which took 35 minutes and
reached -2.39 ns (TNS -170 ns), and failed at legalization (DPL-0036):
repair buffers on nets that cross the row-less channels could not reach a
row within the legalizer's default distance. That was fixed by allowing the
same distance as at detailed placement. To reach the GDS in the session,
this pass ran the global-route stage without its setup and hold repair and
without antenna repair, and the detailed-route stage without its antenna
rounds, so those misses are left for the sign-off to count.

After the slew repair and legalization the incremental global route left no
overflow. Timing with global-route parasitics, and antenna violations on the
guides with no diodes added::

    timing: slow     setup      -4.850    -2091.579       1838
    timing: slow     hold        0.164        0.000          0
    timing: fast     setup       1.360        0.000          0
    timing: fast     hold       -0.091       -0.187          7
    global_route: overflow 0 in 0 cells left
    global_route: 964 antenna violations left on the guides after 43 s

The same database timed with wires estimated from placement reads -2.17 ns
of setup slack, against -0.15 ns at the end of the clock tree stage, so the
loss comes both from the routes and from the cells that the slew repair and
legalization added and moved. That has not been traced further.

Where it stopped
----------------

Detailed routing stopped at once, because the decap step cannot fill a gap
of two sites (DPL-0002 beside a tap at the south deskew gap's mouth): the
smallest decap is three sites wide. The decap step now takes plain fill for
such gaps. Detailed routing, fill, extraction, the GDS, the sign-off run and
the project's checks on the routed design remain to be run.

What the next run changes
-------------------------

* The transmit channel's rows next to the pilot RAMs hold band logic that the
  placer spreads there. Only the two 150 um stage regions need rows.
* Scan chains should be ordered without the long links of the U-shaped order,
  or the links buffered in the stitching stage, and no chain should end on a
  flop that launches a Gray bus.
* The clock insertion at the slow corner needs fewer stages before the gates,
  for example a stronger trunk driver than the mux.
* The global-route stage needs its setup and hold repair and its antenna
  diodes, both of which now legalize with the reach of placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - core (um)
     - 2,036.0 x 1,360.0
     - 2,077.4 x 1,387.2
   * - starting utilization, taps included
     - 40.8%
     - 37.6%
   * - clk_core WNS at placement, ideal clocks (ns)
     - -0.377
     - -0.176
   * - clk_core WNS after the tree, placement wires (ns)
     -
     - -0.15
   * - hold after the tree, both corners (ns)
     -
     - +0.04
   * - clk_core insertion and skew, ss (ns)
     -
     - 4.00, 0.78
   * - global-route overflow
     - about 37,500 (stand-in tree)
     - 116, then 0 after repair
   * - setup WNS with global-route parasitics (ns)
     -
     - -4.85
