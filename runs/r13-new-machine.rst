Run r12 again on a new machine, and where the clock tree loses its time
=======================================================================

Run r13 rebuilds every result from the checkout of commit 789710c on a new
machine, whose build folder started empty, with ``make build/flow/route.odb
THREADS=7 ROUTE_THREADS=14``. Its flow and netlist are run r12's, so it
repeats r12 and takes detailed routing on from where r12 was lost. Beside
it, scratch sessions on its clock tree database measured how the timing
estimate of placement compares with that of global routing, and why the
core clock tree is slower after global routing.

Reproduction
------------

Every stage gave r12's figures to the last digit, at the same thread counts:
synthesis 79,938 cells (0.497 mm2 of standard cells), the core of 2,092.08 x
1,395.36 um at 38.3% starting utilization, the rows at 49.9% (target density
0.60), and at the end of global routing::

    slow     setup      -1.835     -198.350        325
    slow     hold        0.232        0.000          0
    fast     setup       2.626        0.000          0
    fast     hold        0.052        0.000          0

with no overflow at any step, 3,956 diodes, 5,015,216 um of wire and 425
antenna violations left on the guides. The stages took less time than in r11
and r12 (global placement 663 s, global routing 22:00 to 22:17 in all,
repair 515 s against 1,265 s), since no other run shared the machine.

Timing at placement against global routing
------------------------------------------

The clock tree stage ends at -1.37 ns (TNS -129.3 ns, 248 failing endpoints)
with placement estimates. The same database, routed globally in a scratch
session with the stage's settings and no repair, gives -2.40 ns (TNS -498.6
ns, 771 endpoints), the figure that global routing reports before its repair.
The twenty worst endpoints at placement (slack, data delay from the launch
clock, launch and capture clock arrival, in ns, at ss_100C_1v60)::

                                   placement           global route        resistance-aware    extracted, routed
    endpoint                       slack  data  clocks slack  data  clocks slack  data  clocks slack  data  clocks
    canceller gradient_i_s5_q[19]  -1.373 11.75 3.32 3.06 -1.455 11.47 3.60 3.18 -1.445 11.47 3.38 2.97 -1.302 11.44 4.32 3.87
    canceller gradient_i_s5_q[18]  -1.353 11.58 3.32 3.06 -1.466 11.53 3.60 3.18 -1.456 11.53 3.38 2.97 -1.223 11.40 4.32 3.87
    NCO clock gate enable          -1.198 10.21 3.38 2.10 -1.027 10.08 3.58 2.33 -0.944 10.01 3.52 2.27 -1.006 10.09 3.58 2.31
    NCO gate copy 106              -1.196 10.21 3.38 2.10 -1.265 10.09 3.58 2.08 -1.155 10.01 3.52 2.06 -0.849 10.11 3.58 2.48
    NCO gate copy 105              -1.195 10.21 3.38 2.10 -1.291 10.09 3.58 2.06 -1.181 10.01 3.52 2.04 -0.847 10.11 3.58 2.48
    NCO gate copy 104              -1.183 10.21 3.38 2.11 -1.270 10.09 3.58 2.08 -1.154 10.01 3.52 2.06 -0.780 10.06 3.58 2.50
    canceller gradient_i_s5_q[17]  -1.150 11.40 3.32 3.08 -1.280 11.38 3.60 3.21 -1.270 11.38 3.38 3.00 -0.976 10.99 4.32 3.88
    deskew lane 3 rd_addr_q[8]     -1.113 10.70 3.38 2.85 -1.277 10.72 3.58 2.92 -1.176 10.64 3.52 2.87 -0.720 10.78 3.58 3.52
    canceller gradient_q_s5_q[17]  -1.112 11.25 3.42 3.08 -1.606 11.68 3.61 3.21 -1.578 11.66 3.38 3.00 -0.868 10.86 4.32 3.88
    deskew lane 1 count_q[8]       -1.108 10.73 3.38 2.92 -0.998 10.61 3.58 3.10 -0.929 10.54 3.52 3.05 -0.813 10.43 3.58 3.11
    canceller gradient_q_s5_q[19]  -1.100 11.20 3.41 3.06 -1.563 11.59 3.61 3.18 -1.520 11.56 3.38 2.97 -1.138 11.06 4.35 3.87
    deskew lane 3 rd_addr_q[4]     -1.076 11.01 3.38 2.85 -1.228 11.01 3.58 2.92 -1.126 10.93 3.52 2.87 -0.362 10.76 3.58 3.52
    deskew lane 3 rd_addr_q[1]     -1.058 10.58 3.38 2.79 -0.938 10.36 3.58 2.88 -0.831 10.26 3.52 2.84 -0.193 10.18 3.58 3.46
    canceller gradient_q_s5_q[18]  -1.038 11.01 3.42 3.03 -1.197 11.60 3.61 3.65 -1.271 11.56 3.38 3.31 -1.093 10.67 4.35 3.57
    deskew lane 3 rd_addr_q[6]     -1.016 10.61 3.38 2.85 -1.114 10.57 3.58 2.92 -1.012 10.48 3.52 2.87 -0.591 10.64 3.58 3.52
    deskew lane 1 rd_addr_q[7]     -0.965 10.82 3.38 3.11 -0.912 10.66 3.58 3.21 -0.820 10.57 3.52 3.15 -0.014 10.39 3.58 3.83
    prop_b_s5_q[27]                -0.960 10.79 3.32 2.98 -1.988 10.98 4.08 2.92 -1.545 11.37 3.24 2.90 -0.381 10.25 3.67 3.39
    deskew lane 3 rd_addr_q[7]     -0.960 10.56 3.38 2.85 -1.054 10.51 3.58 2.92 -0.970 10.44 3.52 2.87 -0.705 10.76 3.58 3.52
    deskew lane 1 rd_addr_q[6]     -0.957 10.63 3.38 2.95 -0.409 10.54 3.58 3.60 -0.606 10.44 3.52 3.25 -0.329 10.38 3.58 3.51
    deskew lane 1 rd_addr_q[8]     -0.956 10.64 3.38 2.95 -0.475 10.60 3.58 3.60 -0.684 10.52 3.52 3.25 -0.330 10.37 3.58 3.51

The first three columns time r13's clock tree database (after the tree's
repair) with placement estimates, after a global route with the stage's
settings, and after a resistance-aware global route (see below). The last
times r13's routed layout after the first round of detailed routing
(nominal extraction, ``flow/final.tcl`` in a scratch folder), which also
holds global routing's repairs, so its paths are not the same gates. A data
delay includes the 5.0 ns input budget of ``dec_ready`` on the gate and
deskew paths, whose launch clock is the mean register arrival that the
budget counts from.

The data delays of the same endpoints agree within 0.5 ns from placement to
the extracted layout; what moves is the core clock tree, whose arrival at the registers spreads from 2.716 to 3.599 ns
with placement estimates (skew 0.883 ns) and from 2.671 to 4.235 ns after
global routing (skew 1.564 ns). On the path into the tap rotator's
``out_q_s0_q[2]``, the trunk buffer ``clk_core_trunk_3`` drives 0.321 pF
with placement estimates and 0.571 pF after global routing, and the tap
behind it takes 1.182 ns against 0.493 ns.

The cause is the layer of the tree's upper nets. ``flow/parasitics.tcl``
sets the clock layers to met3 and met4, and the placement estimate times
every clock wire on met3. The global router keeps to that range for no net
of the tree: of the 96,505 um of guides on the nets above the registers
(trunks, taps, branches and delay cells), 11,766 um are on met1 and 9,919 um
on met2, and ``clk_core_trunk_3`` runs 992 um on met1 and 737 um on met2,
among them a run of 331 um north on met2 through the south deskew gap, where
met2 has five times met3's resistance per micron.

A scratch global route of the same database with ``-resistance_aware``
(the router's own option, which weighs each layer's resistance) keeps that
trunk on met3 and met4 (987 and 697 um, with 34 um of met1 and met2 at its
pins), and brings the clock tree's guides on met1 and met2 to 7,596 and
7,170 um, of which the met1 is the pins' access. It has no overflow, uses
45.06% of the tracks against 45.20%, and takes 4,689,233 um of wire against
4,702,232 um. The core clock then arrives between 2.643 and 3.828 ns (skew
1.185 ns), and setup before repair is -1.63 ns (TNS -289.6 ns, 674
endpoints) against -2.40 ns (TNS -498.6 ns, 771 endpoints). Global routing
is resistance-aware from commit 8400852 (run r14).

Failing endpoints at the end of the clock tree stage
----------------------------------------------------

The 248 endpoints that fail with placement estimates, by the unit of their
start and end (count, TNS and worst slack in ns)::

      46    -28.47  -1.113  port (dec_ready) -> u_deskew read addresses
      28    -18.30  -0.760  u_cfg_regs.loop_cm_q -> u_cm_filter
      28    -15.54  -0.728  u_cfg_regs.loop_dm_q -> u_dm_filter
      26    -11.66  -1.373  u_canceller -> u_canceller (LMS gradients)
      11     -6.44  -0.750  u_cfg_regs -> detector 1
      13     -6.34  -0.735  port (dec_ready) -> NCO 0
       4     -4.77  -1.198  port (dec_ready) -> the NCO clock gate
       9     -4.38  -0.707  u_cfg_regs -> detector 3
       9     -3.87  -0.638  u_cfg_regs -> detector 0
       8     -3.29  -0.647  u_pilot_ram1 -> detector 2
      ...
      20             -0.960  u_cfg_regs.loop_dm_q -> prop_a_s5_q, prop_b_s5_q

Three kinds of path make them:

* Paths from ``dec_ready``, which has the specification's 5.0 ns input
  budget, through ``advance_next`` to the read addresses of the deskew
  memories and to the clock gates. The gates take the clock 1.28 ns before
  the registers (2.10 against 3.38 ns), so a path to a gate's enable has that
  much less time.
* Arithmetic of one loop stage in a cycle: from ``loop_dm_q`` through the
  gain product to ``prop_b_s5_q`` is 45 gates, mostly ``nand2_1`` (the
  proportional products of both loops and their sum and difference in one
  cycle); the canceller's decision path of cycle 2 (a three-input
  subtraction, saturation and the slicer) and its LMS gradient are of the
  same kind. The configuration register is only the start of the path.
* The clock skew above, which global routing adds to all of them.

The first two need changes to the register transfer level, and the third
needs the tree's upper nets on met3 and met4.

Detailed routing
----------------

Detailed routing ran at 14 threads with 72,962 decaps, from 22:19. The
first round, to iteration 7, took 3,156 s (r12 on the earlier machine: 88
minutes to iteration 4)::

    iteration   markers   minutes   r12 markers
    0            95,476       7.9        95,476
    1            72,665       8.0        72,665
    2            70,490       8.0        70,490
    3            29,989      10.3        29,989
    4            13,643       5.7        13,643
    5             8,116       4.2
    6             5,484       3.3
    7             4,212       about 3

The router gave r12's counts to the last marker. Of the 4,212 markers after
iteration 7, 2,622 are shorts and 1,570 spacing, 3,500 on met1 and 682 on
met2; they lie over the middle of the band, most between x = 1,300 and
1,500 um and y = 600 and 900 um (1,786 in those six 100 um squares), and no
longer in one spot.

The second round read the first round's database back and ran the router
again. Its count started at 8,428, twice the first round's, stayed there for
three iterations, and fell to 7,156, 6,685, 6,443, 6,175 and 5,870; then the
router ended, after its iteration 7, in 996 s. The router keeps the last
iteration it was given for the rest of the session, so the second call, which
named none, ended where the first had been told to. The stage wrote
``route.odb`` with 5,870 markers and 504 antenna violations and skipped the
antenna rounds, which run only on a clean route.

Commit 8400852 names the last iteration in each call, and ends the first
round after iteration 20 rather than 7, so that the restart, which here cost
three iterations and doubled the count, comes where few markers are left.

Sign-off measurement of the first round's layout
------------------------------------------------

The first round's database (4,212 markers, not clean) went through
``flow/final.tcl`` in a scratch folder, and ``signoff run --only
corners,parasitics,slack,clocks,electrical -j 1`` and ``make clock-report``
measured it. These are the first extracted figures since run r05; shorts and
unrouted pieces at the markers make some of them worse than a clean layout
would be.

``flow/final.tcl``, nominal extraction, mode func::

    slow     setup      -2.809     -197.063        347
    slow     hold        0.078        0.000          0
    fast     setup       2.175        0.000          0
    fast     hold       -0.198       -6.307         77

``signoff run`` (maximum RC at the slow corner, minimum at the fast)::

    PASS  parasitics   3 of 3
    PASS  corners      12 of 12
    OPEN  slack        38 of 45
      setup/func/ss_100C_1v60  -3.782 ns, 727 of 13,062 endpoints, canceller
                               victim 1 y_q_s1_q to decision_s2_q
      hold/func   ss -0.031 (3), tt -0.128 (24), ff -0.036 (13) ns
      hold/shift  ss -0.205 (9), tt -0.128 (27), ff -0.059 (17) ns
    OPEN  clocks       20 of 25
      port_skew/func/ss clk_core 0.986 ns (limit 0.5), u_pilot_ram0.rd_data_q
      slew/func/tt 180.9 ps (limit 150) on 126 of 6,279 clock pins
      port_skew/shift/ss scan_clk 1.474 ns (limit 1.2)
    OPEN  electrical   7 of 19
      slew/func/ss 1,756 pins over 1 ns, worst 9.4 ns at u_deskew_ram3 din0[13]
      capacitance/func/ss 62 pins over, worst 976 fF on place8805/X

``make clock-report`` on the nominal SPEF::

    clock     corner         sinks   ins min  ins max    skew  result
    clk_core  ss_100C_1v60    4189     3.179    5.021   1.842  insertion, skew
    clk_core  tt_025C_1v80    4189     1.739    3.084   1.345  skew
    clk_core  ff_n40C_1v95    4189     1.169    2.210   1.041  skew
    rxl_clk0-3 ss             453      1.611    2.054   0.119 at most  ok
    clk_tx    ss_100C_1v60     290     2.391    2.543   0.152  ok

The lane trees and the transmit tree meet their limits at every corner; the
core tree misses at every corner, by more than in r05 (skew 1.27 ns at ss).

.. image:: r13-global-route.png

The end of global routing (cells, no wires).

.. image:: r13-round1-routed.png

The layout after the first round of detailed routing, with the supply nets
hidden.

The ECO stage on the second round's layout
------------------------------------------

``flow/eco.tcl`` had not run on a routed layout before. On r13's
``route.odb`` (5,870 markers), in a scratch folder at one thread, it read
both modes at both corners and reported, before any change, 507 hold misses
in func at ss (worst -2.908 ns) and 790 in shift (worst -5.963 ns), where the
sign-off subset above found 3 and 9. The worst of them ran from ``scan_in``
and ``dec_ready`` with a clock latency of 0: the ports' budgets count from
the registers' mean clock arrival through a reference pin, which the
sign-off's SDC helper gives only once the corners exist and to one mode per
session, so in the two-mode views every port was timed from an ideal
clock. Its hold repair then inserted delay on those ports and took the setup
TNS from -77.5 ns to -439.1 ns (171 to 619 endpoints).

Commit 7e07d2a times the ECO in mode func alone, with the corners of the
rest of the flow, and frees ``scan_en`` for hold repair as global routing
does. On the same layout::

                                   before     after setup     after hold
    slow setup WNS / TNS (ns)      -2.808     -1.984          -1.984
                                   -196.7     -75.1           -75.1
    slow setup failing endpoints   346        169             169
    slow hold (ns)                 +0.077     +0.080          +0.215
    fast hold (ns)                 -0.198     -0.198          +0.051
    slew violators (slow / fast)   1,383/107  280/81          280/81
    capacitance violators          61/39      41/36           41/36

992 cells were added or resized, and the wires of 2,726 nets destroyed for
the incremental route. Mode shift is left to the sign-off.

What failed or went unchecked
-----------------------------

* The route is not clean: 5,870 markers after the second round, which the
  router ended after iteration 7 for the reason above. The antenna rounds,
  the GDS, DRC, LVS and a whole ``signoff run`` did not run; the ECO stage
  ran in a scratch folder only, and its routing session was not run there.
* The sign-off figures above come from a layout with 4,212 markers and were
  made by hand in a scratch folder, not by ``make``.
* Setup misses by 2.8 to 3.8 ns after extraction. The classes above need
  changes to the register transfer level that were not made.
* The stage pictures of runs r11 and r12 show the rows and macros only:
  ``flow/image.tcl`` drew the viewer's defaults, in which the rows hide the
  cells, so the two pictures are one image. It now hides rows and tracks and
  draws every cell; the pictures here are made with it.
* Mode shift was timed only by the sign-off subset above.
