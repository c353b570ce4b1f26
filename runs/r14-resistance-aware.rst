Resistance-aware global routing, and a longer first round of detailed routing
=============================================================================

Run r14 takes run r13's database after the clock tree (the same checkout
and machine, unchanged by ``make``) through global and detailed routing with
commit 8400852: every global route is resistance-aware, and detailed routing
ends its first round after iteration 20, with each router call naming its
last iteration. It ran with ``make build/flow/route.odb THREADS=7
ROUTE_THREADS=14`` from 23:57.

Diagnosis
---------

Run r13 showed the core clock tree 0.64 ns slower at its latest register
after global routing than with placement estimates, because the router put
the trunks and taps partly on met1 and met2, and a scratch route with the
router's ``-resistance_aware`` option kept them on met3 and met4 with no
overflow (see run r13's record). Its second round of detailed routing ended
after its own iteration 7, because the router keeps the last iteration it
was given in a session.

Global routing
--------------

::

    figure                                     r13 (r12's flow)    r14
    first route: overflow, wire (um)           0, 4,702,232        0, 4,689,233
    before repair, ss setup WNS / TNS (ns)     -2.403 / -498.6     -1.630 / -289.6
    before repair, failing endpoints           771                 674
    before repair, hold ss / ff (ns)           -0.353 / -0.359     +0.025 / -0.067
    after repair, ss setup (ns)                -1.75               -1.205 (TNS -114.8)
    repair time                                515 s               356 s
    diodes                                     3,956               3,932
    after the diode route, ss setup (ns)       -3.116              -1.546
    end of the stage, ss setup WNS / TNS (ns)  -1.835 / -198.4     -1.293 / -131.4
    end of the stage, failing endpoints        325                 279
    end of the stage, hold ss / ff (ns)        +0.232 / +0.052     +0.224 / +0.056
    end of the stage, ff setup (ns)            +2.626              +2.782
    overflow at every step                     0                   0
    wire at the end (um)                       5,015,216           4,909,136
    antenna violations left on the guides      425                 399

.. image:: r14-global-route.png

The end of global routing (``flow/image.tcl``).

.. image:: r14-congestion.png

The global router's usage per tile at the end of the stage, from
``flow/congestion_image.tcl`` run by hand on r14's database (``make
congestion-image`` runs it in the flow; it routes the
end-of-stage database again with the stage's settings, since the router's
grid lives only in the session that routes; that route had no overflow).
The viewer's scale runs from blue to red; the macros are shown full, since
they block met1 to met4. The band is busiest at about x = 1,300 to 1,500 um,
where the detailed router of r13 left most of its markers.

Detailed routing
----------------

Detailed routing started at 00:24 with 73,300 decaps, at 14 threads. The
router's markers after each iteration of the first round, against run r13's
(whose first round ended after iteration 7), and the time each report was
written::

    iteration   r14 markers   written   r13 markers
    0             93,997       00:41        95,476
    1             73,608       00:50        72,665
    2             68,937       01:01        70,490
    3             30,288       01:08        29,989
    4             13,998       01:13        13,643
    5              8,529       01:17         8,116
    6              5,607       01:20         5,484
    7              4,186       01:25         4,212
    8              3,197       01:33
    9              2,270       01:40
    10             1,071       01:45
    11               592       01:51
    12               491       01:54
    13               309       02:01
    14               240       02:06
    15               195       02:11
    16               166       02:16
    17               352       02:25
    18               195
    19                61
    20                22       02:29

Up to iteration 7 the two runs stay within 5% of each other. Past it, in the
same router call, the count fell by about a third to a half per iteration
down to 22 after iteration 20, where run r11, in one call on the earlier
machine, still had 3,139 after iteration 10. The first round took 7,511 s
and wrote ``route_round1.odb`` at 02:29. The second round read it back and
started at 44 markers, twice the first round's count again (as in r13). It
held 44 for four iterations, came down to 23 by iteration 23 and stayed
there to its iteration 64, and ended after 1,553 s with 22. The stage wrote
``route.odb`` with 22 markers and 465 antenna violations, and skipped the
antenna rounds, which run only on a clean route.

The 22 markers are 16 met1 shorts and 6 spacing faults at 10 places in the
middle of the band (x = 1,180 to 1,490 um, y = 668 to 835 um): five are a
signal pin against a supply rail (VDD or VSS), the rest two signal nets at
one pin's access. The router can no longer move them; they are for a change
at those cells, which was not made.

Sign-off measurement of the routed layout
-----------------------------------------

``route.odb`` (22 markers) went through ``flow/final.tcl`` in a scratch
folder (fill, nominal extraction), then ``signoff run --only
corners,parasitics,slack,clocks,electrical -j 14`` and ``make clock-report``,
as run r13's first-round layout did::

    figure                                  r13 (4,212 markers)   r14 (22 markers)
    setup ss, nominal RC (ns)               -2.809 (347)          -0.975 (248), TNS -96.5
    setup func ss, sign-off (ns)            -3.782 (727)          -1.222 (280)
    hold func ss / tt / ff (ns)             -0.031 / -0.128 / -0.036   met at every corner
    hold shift ss / tt / ff (ns)            -0.205 / -0.128 / -0.059   -0.524 / -0.258 / -0.161
    clk_core at ss: insertion, skew (ns)    3.179-5.021, 1.842    2.961-4.089, 1.128
    clk_core skew tt / ff (ns)              1.345 / 1.041         0.682 / 0.474
    clock slew at tt                        180.9 ps, 126 pins    168.9 ps, 93 pins
    port register skew (clocks)             fails in func and shift   passes
    slew over the limit at ss (pins)        1,756                 1,683
    capacitance over the limit at ss        62                    51

The worst setup path runs from the canceller's ``aggressor_s4_q[7]`` to its
LMS gradient ``gradient_i_s5_q[19]``. The worst shift hold is ``tx_in[61]``
into the transmit stage 1. Lanes and the transmit tree meet their limits at
every corner (at most 0.121 ns and 2.065 ns for the lanes, 2.577 ns for
``clk_tx`` at ss).

.. image:: r14-routed.png

The routed layout with fill (``flow/image.tcl`` on the scratch final
database), with the supply nets hidden.

The ECO stage
-------------

``make route`` in the run's tree, after it had been brought to commit
8f50cc0 (whose ECO times mode func alone), ran ``flow/eco.tcl``::

                                   before     after setup     after hold
    slow setup WNS / TNS (ns)      -0.975     -0.698          -0.698
                                   -96.5      -22.6           -22.6
    slow setup failing endpoints   248        128             128
    slow / fast hold (ns)          +0.193 / +0.009   +0.193 / +0.009   +0.193 / +0.050
    slew violators (slow / fast)   1,075/48   177/43          177/43

with 810 cells added or resized and the wires of 2,574 nets destroyed. Its
routing session (``flow/eco_route.tcl``) stopped in the router's first
iteration on 85 wires that it read as non-orthogonal (DRT-1010), on 85 nets
across the die, among them clock, reset and port nets that the change did not
touch (``net7870``, the transmit stage 2 reset, has the same pins and places
in ``route.odb`` and in the ECO's database). A scratch session that gave
``route.odb`` itself to the router (one iteration) read no such wire, so the
ECO's first session (repair, legalization, wire removal, incremental global
route, decap) made them; which step it was was not found. That session
also stopped, at 20% of its iteration, on DRT-1231 (a lane FIFO
synchronizer's reset pin without an access point), which the flow's own
detailed routing did not report. The final
stage, the GDS and the whole ``signoff run`` therefore did not run.

The ECO stage, second attempt
-----------------------------

The non-orthogonal wires come from the extractor. ``extract_parasitics``
orders every net's wire in place, and the first ECO session extracted before
it wrote ``eco_placed.odb``. ``net10677`` (a deskew memory address, whose
cells the change did not touch) has the same segments in ``route.odb`` and in
the ECO's database, in another order, and a scratch session that extracted
``route.odb`` and wrote it again gave the same ordered wire. Commit 1734016
extracts in a session of its own (``flow/eco_extract.tcl``), and the routing
session extracts only after it has written ``eco.odb``. The same commit puts
one round of diodes on the routed wires (2,181 diodes for 468 nets), moves
the 16 cells at the 22 markers with a free site on each side, and destroys
the wires of the 119 reset nets, because a router session on ``route.odb``
found no access point at three ``RESET_B`` pins of ``sdfrtp_1`` flops
(DRT-1231) in three attempts, each stopped in its first iteration.

The second attempt repaired as the first (setup -0.975 to -0.698 ns, hold
+0.050 ns at ff, slew violators 1,075 to 177, all estimated). Its routing
session read every wire, passed its first iteration without DRT-1010 or
DRT-1231, and routed 6,379 nets::

    iteration   0       1       2       3       4       5       6      7      8      9
    markers     64,585  34,572  31,429  20,015  14,865  11,532  9,591  8,207  7,202  5,525

It was stopped during iteration 10, because at that rate it would not have
ended within the session, and because most of its markers lay on the reset
nets (``net7702``, ``net7621`` and ``net7577`` among the 15 nets with most
markers in the first iteration), whose 2,389 pins it had to route again
through a finished layout. The ECO now destroys only the nets that the router
names (commit 1e14da1), and the antenna diodes go in between the two rounds
of detailed routing instead.

The whole sign-off run
----------------------

``signoff run signoff/gannat_cpr.toml -j 3`` ran on r14's routed layout
without the ECO (``route.odb`` through ``flow/final.tcl`` as above, then
``flow/stream_gds.py``) in the run's own tree, in 2,018 s::

    PASS  routing checks   0 opens, 0 shorts, 0 rule violations in 89,457 signal nets
    PASS  drc deck         236 KLayout rules, no marker (density not checked)
    PASS  lvs              181,248 instances, 89,613 nets and 635 ports compared, 0 opens, 0 shorts
    PASS  gatesim          ten runs on the synthesized and the final netlist, four seeds each
    PASS  power, ir        139 mW on the workload at tt; drop 0.055% (VDD) and 0.105% (VSS)
    OPEN  antenna          465 nets
    OPEN  slack            setup -1.222 ns (func, ss); hold in shift -0.524 / -0.258 / -0.161 ns
    OPEN  clocks           clock slew 168.9 ps at tt on 93 pins (limit 150 ps)
    OPEN  electrical       slew over the limit at 1,683 pins at ss, capacitance at 51
    OPEN  goals            die area 2,993,411 um2 against 2,780,000
    FAIL  record           figures against r05's runs/signoff.csv
    SIGNOFF FAIL gannat_cpr (not signed off)

The router's 22 markers are neither deck violations nor LVS shorts. The
routing, DRC, LVS, constrained and exceptions checks failed only because
their pending rows named nothing that failed, so those rows were removed.
The tree was commit 706d8ba, whose pending rows were older than main's.

What failed or went unchecked
-----------------------------

* The route is not clean: 22 markers that the router stopped moving after
  iteration 23 of its second round, and 465 antenna nets, for which the
  antenna rounds did not run.
* The ECO's first routing session stopped on DRT-1010, and its second was
  stopped after iteration 9 with 5,525 markers, so there is no ECO
  database. The sign-off figures above are of ``route.odb`` without the
  ECO, made in scratch folders.
* Setup still misses by 1.22 ns at ss (0.70 ns after the ECO's repair,
  estimated), and shift hold by 0.52 ns.
