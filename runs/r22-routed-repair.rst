Repair on run r21's routed layout: stopped, the repaired route timed worse
=========================================================================

Run r22 starts from run r21's routed database after the hold chains
(``eco.odb``; RTL of c65f859, flow of 618f59f up to that stage) and adds a
repair stage on the routed layout (``flow/route_repair*.tcl``, commits
ecc0a92 to 5459157) and a diode stage (``flow/route_diodes.tcl``, 1d5cade
and 8ebba28). The aim was run r21's open sign-off items: setup -0.703 ns on
36 endpoints, 1,983 pins over the 1 ns transition limit at ss, 106 clock
pins over 150 ps at tt and 450 antenna nets. The run was stopped before the
diode stage, since the repaired route timed worse than the layout it started
from, and neither stage is part of ``make route`` (commits 7ef548d and
0535543). Run r23 then put the diode stage alone on r21's layout. Figures
are in mode func; the build was a copy of r21's build folder, with 8 threads
for the sessions and 14 for detailed routing.

The repair stage
----------------

Each corner is extracted in a session of its own with the kit's rules
(maximum at ss, minimum at ff, nominal at tt) and the platform's via
resistances. On r21's ``eco.odb`` that extraction gives setup -0.700 ns
(59 endpoints, TNS -10.636 ns), hold +0.208/+0.029 ns (ss/ff), 1,984 slew
and 14 capacitance violators at ss, and 184 clock pins over the stage's
135 ps at tt (111 over 150 ps, worst ``u_rst_sync_tx.sync_q`` at 185.1 ps),
against the sign-off run's -0.703 ns, 1,983, 14, 106 and 185.08 ps.

The session then repairs, in this order: the clock drivers of pins over
135 ps at tt take the next size (13 drivers) or, at clkbuf_16, a twin for
the far half of their sinks (9 twins); the nets of fixed cells are guarded;
``repair_design`` with the scan enable freed; ``repair_timing -setup`` with
a 0.05 ns margin; ``repair_timing -hold`` at ff with a 0.02 ns margin. The
changed cells alone are legalized, and every net whose pins changed or moved
loses its wires and is routed again.

Attempts, each stopped on what it showed:

* The first clock report read no pin, since a ``-clock_path`` transition
  limit did not reach ``report_check_types``; the transitions are read pin
  by pin with ``report_slews`` since 9e4fc94.
* A twin could not take a fixed delay cell of the tree as a sink
  (ODB-0370, 7da8e50). With the clock repair after the setup repair, setup
  fell from +0.051 to -0.200 ns and fast hold to -0.099 ns, and the twins
  had no supplies, since ``global_connect`` passes over fixed cells
  (09a516e).
* The route of 961 nets reached 0 markers in 1,569 s. Diodes from
  ``repair_antennas`` on its wires (2,215 for 456 nets) left 3,799 nets to
  route, and the router stood at 21,820 markers after two iterations; it was
  stopped, and the diodes moved to their own stage (e45e461).
* The same route, 0 markers in 1,394 s, timed on its own extraction::

      slow   setup   -7.224 ns   TNS -379.942 ns   543 endpoints
      slow   hold    -0.249 ns
      fast   hold    -0.203 ns
      slow   violators: slew 735, capacitance 33

  With no parasitic estimate, the resizer had timed its new nets on wire
  load models (EST-0027) and put a clkbuf_1 (``load_slew7470``) ahead of a
  430 um net, which took 5.3 ns once routed. A placement estimate now comes
  first (d4e48ad); ``repair_timing`` then stops with GRT-0703 while the
  incremental router runs, so the router starts after the repairs, and the
  estimate after the clock repair (EST-0104 otherwise, 3e35437).
* Started after the repairs, the incremental router guided none of 11 new
  buffer nets, which the route session's own check found. Moving their cells
  by a database unit (7a6c79e) or taking a pin off and back in a second
  round (6801be6) did not reach it; a net made again while the router runs
  did (d9e29c8), but the resized clock drivers' pins then lay outside their
  nets' old guides (DRT-0222). Since 5459157 every net whose wires are
  destroyed is made again while the router runs.

The last attempt
----------------

From ``route_repair.rpt``, with the changed nets estimated from placement
until the route::

                                   setup (ss)         hold ss / ff     slew, cap (ss)
    before                         -0.700 (59)        +0.208 / +0.029   1,984, 14
    after the clock repair         -0.700 (63)        -0.012 / -0.099   1,984, 14
    after repair_design            -0.700 (55)                          57, 3
    after repair_timing -setup     +0.023                               50, 3
    after repair_timing -hold      +0.023             +0.208 / +0.027   50, 3
    routed, own extraction         -1.486 (561)       -0.455 / -0.335   1,020, 33
                                   TNS -232.443       (91 at ff)

The repair changed 341 cells (210 resized and 73 buffers by
``repair_design``; 28 resized, 4 buffers added, 1 removed and 1 pin swap by
the setup repair; 4 hold buffers; 13 clock drivers resized and 9 twins), and
921 nets were routed again. The
router went from 14,728 markers after iteration 0 to 7 after iteration 40
(1,262 s). The clock pins over 150 ps at tt fell from 111 to 37.

The worst path after the route runs from ``u_pilot_ram1.rd_data_q[9]``
into detector 2, through the flop's output (1.504 ns), ``_099375_``
(clkinv_4, 1.360 ns) and ``place3334`` (buf_6, 1.498 ns): the read data
nets beyond the pilot RAM rows, where the rows are full, were routed again
longer than the placement estimates that the repair had sized their cells
for. The repair sizes against estimates and cannot see the detours of the
route that follows it, so a stage of this kind needs the route timed and
repaired again, and the layout was left at run r21.

The diode stage (run r23)
-------------------------

Run r23 put the diode stage on run r21's ``eco.odb`` directly, in a session
of its own with 14 threads for the router. Its check_antennas report named
546 gate pins on 450 nets. Each diode starts at its gate pin, and 120 landed
more than 15 um away (SRAM address, clock and data pins, port buffers in full
rows) and were taken out, leaving 426 diodes on 334 nets. With the diodes
started at the cells' origins, 110 of 546 had landed more than 20 um from
every pin of their net. The route of those nets went from 2,214 markers after
iteration 0 to none after 902 s, and 166 nets were left over an antenna
ratio. The fill stage then timed the layout on the nominal extraction::

                  r21 (fill stage)       r23 (fill stage)
    slow setup    -0.514 ns (25)         -3.162 ns (98), TNS -50.097 ns
    slow hold     +0.204 ns              +0.204 ns
    fast hold     +0.016 ns              +0.020 ns

The worst path runs from ``u_pilot_ram0.rd_data_q[26]`` through
``place4735`` (buf_4), whose net ``net4734`` reaches detector 1's inputs
about 500 um away and took 0.888 pF (a transition of 3.69 ns) once routed
again, against a direct distance that needs well under a fifth of that. The
router had sent the net round a detour in the full rows beyond the pilot
RAM. So run r23 was not signed off, and the diode stage, like the repair,
stands apart from ``make route`` (commit 0535543).

Not made
--------

No layout of r22 was finished, so it has no picture, no fill stage and no
sign-off run. Run r23 reached the fill stage and the GDS but was not signed
off. Run r21 stays the design's layout.
