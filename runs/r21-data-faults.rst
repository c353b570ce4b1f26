The three data faults, and mode shift without the scan flops' D checks
=====================================================================

Run r21 lays out the RTL of commit c65f859, which mends three faults that
the ports showed: the decoder port's third entry, the lane FIFOs' drop on a
restart, and the pilots in every preamble with the taps trained on them
(see the commits and the specification). It also carries the flow of the
fixes below. Figures are at ss_100C_1v60 in mode func unless noted, and run
r19 (RTL of b43218c) is the reference.

Changes of the flow
-------------------

* ``constraints/shift.sdc`` (2681c39, 618f59f): with ``scan_en`` high every
  scan flop loads SCD, but the kit's Liberty gives the D checks no SCE
  condition, so mode shift timed them against ``scan_clk``. On run r19 the
  shift session's hold repair added 303 cells, 193 of them ahead of D pins
  and 218 ahead of the ``dec_ready`` selects, and one of them (``hold7690``,
  1.344 ns behind the ``dec_ready`` port buffer) set the sign-off's func
  setup to -1.407 ns. The D pins of the scan flops are now false paths in
  mode shift. On r19's global-route database this took shift hold TNS from
  -40.87 to -2.44 ns, with four SCD endpoints left. The scan shift
  simulation now changes every data port in every shift cycle and passes on
  r19 (12 chains, 10,608 bits). The first form of the selection had no
  pattern, which the flow's checked SDC reader refuses; the shift session
  stopped on it once.
* ``flow/global_route.tcl`` (ca87e43): the stage stopped with DPL-0033
  after placing 4,065 diodes and 366 jumpers, since one diode stood beside a
  tie cell at ``u_deskew_ram1`` without the tie cell's padding. A detailed
  placement now follows the antenna repair, with the cells outside the band
  still locked. The stage was restarted from ``global_route_balanced.odb``.

Global routing
--------------

8 threads. From ``clock_tree.log``, ``global_route*.log`` and
``global_route_timing.rpt``::

                                           r19                 r21
    synthesized cells                      79,377              80,805
    setup at the end of the tree stage     +0.03 ns            +0.01 ns
    setup before repair                    -0.618 (127)        -0.800 (375), TNS -57.684
    resized cells outside the band         24: 16 keep, 8 back 18: 14 keep, 4 back, and 7 back in the second session
    diodes                                 4,389               4,065, and 366 jumpers
    antenna violations left on the guides  -                   400
    setup at the end of the func sessions  -0.129 (3)          -0.164 (19), TNS -1.521
    hold at the end, ss / ff               +0.271 / +0.053     +0.260 / +0.051
    slew / capacitance violators           187 / -             273 / 12
    overflow                               0 at every step     0 at every step

The worst path at both ends of the stage runs from the pilot RAM read data
registers (``u_pilot_ram0.rd_data_q``) into the detectors' ``detect_s3_q``,
as in run r19.

.. image:: r21-global-route.png
   :alt: Run r21 at the end of global routing

.. image:: r21-congestion.png
   :alt: Global-route congestion of run r21

Mode shift in the shift session::

                                    r19                         r21
    hold before repair, ss / ff     -1.054 (108) / -0.550 (159)  +0.038 / -0.014 (1)
    endpoints under the 0.1 ns margin                            58
    cells added                     303                          59
    hold after repair, ss / ff      -0.983 (1) / -0.386 (1)      +0.355 / +0.100

A scratch timing of mode func on ``global_route.odb`` (one thread,
global-route estimates) read -0.49 ns, TNS -7.16 ns, at detector 2 from
pilot RAM 1, against -0.164 ns at the end of the func sessions. The shift
session routes every net again before its repair, and run r17's scratch
timing after that session moved alike (-0.080 to -0.428 ns). How much of
the difference the reroute makes and how much the 59 cells was not
separated.

Detailed routing
----------------

First round, 14 threads (``detail_route_round1.log``), against run r19::

    iteration   0       1       2       3       4       5      6      7      8
    r19         88,232  69,720  67,288  25,231  10,986  6,088  3,907  2,757  2,043
    r21         84,959  67,773  64,521  24,868  9,649   5,028  3,084  1,932  1,443

    r19 iterations 9 to 20: 1,601 815 478 262 214 157 143 104 190 55 25 13
    r21 iterations 9 to 20: 1,009 502 300 199 155 126 102 68 68 26 13 10

The first round took 2 h 27 min, beside continuous integration at the
lowest priority for 49 minutes. The second round (1,571 s, five retries
after DRT-1231 at reset pins, one of them ``u_dec_port.spare_q[9]``) ended
with 80 markers (r19: 138) and 450 antenna nets, so the antenna rounds did
not run::

    161 248 99 97 90 90 84 84 84 84 81 81 80 80 80 80 80 80 80 80 80 80 80

The routed stage
----------------

The orientation stage found no cell in another row's orientation. The
hold-chain stage found two endpoints under the 0.05 ns margin in mode shift,
both scan inputs::

    u_tx_pipe.stage2_q[73]/SCD                    -0.355 (ss)  -0.041 (ff)   1 cell, to +0.180 ns
    g_victim[0].pair_i_s1_q[8]/SCD                +0.028 (ff)                1 cell, to +0.347 ns

Its route of the two cells' nets reworked the regions of the second round's
markers and ended with no routing violation (209 s), with 450 antenna nets
left.

.. image:: r21-routed.png
   :alt: Run r21's routed layout after the hold-chain stage

The final stage's timing on the nominal extraction (``final_timing.rpt``),
mode func::

    slow   setup   -0.514 ns   TNS -4.826 ns   25 endpoints
    slow   hold    +0.204 ns
    fast   setup   +2.956 ns
    fast   hold    +0.016 ns

Run r19's final stage read -1.181 ns on 206 endpoints through the shift
session's hold cell on ``dec_ready``. Run r21's worst path runs from
``u_pilot_ram0.rd_data_q[30]`` into detector 1, the class that global
routing ended on.

Sign-off run
------------

``signoff run signoff/gannat_cpr.toml -j 12 --record`` on run r21's results
in a tree of commit cd8a1e7, with the pending rows of that commit::

    PASS  design, size, bench, grid, structure, placement, macros, equiv, parasitics,
          crossings, corners, mutants, coverage, constrained, exceptions, sdc, power,
          gatesim, routing, ir, rtl, lvs
    PASS  drc      236 KLayout rules, 0 markers (1,369 s; density not checked, the SRAMs
                   black boxes)
    OPEN  slack    setup/func/ss_100C_1v60: -0.70273 ns, u_pilot_ram0.rd_data_q[30] to
                   g_detector[1].detect_s3_q[14]; 36 of 13813 endpoints miss, by 9.618 ns in all
    OPEN  antenna  450 nets (worst _000096_ on met3, ratio 1,583.52 against 400)
    OPEN  clocks   clock slew 185.08 ps at tt on 106 of 6651 pins (u_rst_sync_tx.sync_q), both modes
    OPEN  electrical  slew at 1,983 pins at ss (worst u_deskew_ram3 addr1[2], 2.289 ns) and
                   6 at tt; capacitance at 14 pins (u_pilot_ram0 dout1[8], 40.65 fF)

The verdict is ``SIGNOFF OPEN``. A second whole run on the same results
(``-j 12 --record``, a tree of cd8a1e7 beside the lock) gave the same
groups and figures and passed ``lock`` as well: 24 groups pass, and
antenna, slack, clocks, electrical and goals are open (DRC 1,302 s). Its
figures are in ``runs/signoff.csv``.

Against run r19's sign-off run: setup from -1.407 ns on 336 endpoints to
-0.703 ns on 36, with the shift-mode hold cell on ``dec_ready`` gone; the
``clk_core`` port register skew passes (r19: 0.541 ns); clock slew at tt
falls from 203.99 to 185.08 ps but on 106 pins instead of 86; the antennas
rise from 437 to 450 nets and the slew violators from 1,455 to 1,983. The
scan shift simulation passes on r21 (12 chains, 10,872 bits checked, every
data port changing), and so does the Gray bus report (worst spread 0.389 ns,
worst delay 1.121 ns). Later, on the same results: the floorplan
check passes every item but the starting utilization (39.2%); the clock
report on the hand-off SPEFs reads ``clk_core`` at 3.113 to 3.993 ns of
insertion and 0.880 ns of skew at ss (limits 3.5 and 0.6 ns; tt 0.556, ff
0.367 ns), the lane clocks at most 0.126 ns and 2.118 ns, and ``clk_tx`` 2.232
to 2.845 ns; the four-state simulation passes; and ``make handoff
HANDOFF_RUN=r21`` builds every view, with all six timing models in agreement
with the flat block (903 port paths in mode func and 347 in mode shift at
each corner) after the fixes of 5f6ced9 and 99e597b to the model check.
