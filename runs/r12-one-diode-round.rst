One round of antenna diodes, and setup repaired after them
==========================================================

Run r12 repeats run r11's global routing with the changes of commit 39a6bed
and starts its detailed routing. It ran in r11's tree, which holds the files
of commit 172fd6b with the core at 38% starting utilization (the floorplan of
commit 05e910f, which differs from it only in comments), with
``flow/global_route.tcl``, ``flow/global_route_finish.tcl`` and
``flow/detail_route.tcl`` of commits 39a6bed and its successor. The stages up
to the clock tree are r11's and were not run again (``make`` found their
checksums unchanged). Global routing ran with ``make
build/flow/global_route.odb THREADS=7``, detailed routing with ``make
build/flow/route.odb ROUTE_THREADS=14``.

Diagnosis
---------

Run r11's detailed routing slowed down after iteration 7 because one area
of about 110 x 70 um beside the south deskew memories held 1,867 of the
3,139 markers left after iteration 10. 569 of the 1,289 cells there were
antenna diodes, placed by five rounds of ``repair_antennas`` that added
10,171 diodes in all, up to 34 on a net with one load (see run r11's
record). The same diodes drew nets to the rows where they were legalized.
And the finish session of global routing, which routes every net again
after the diodes, repaired hold only: setup went from -1.75 ns after repair
to -3.56 ns after that route and -4.41 ns at the end of the stage.

Fix
---

* ``repair_antennas`` runs one round (``-iterations 1``); what it leaves is
  for the antenna rounds after detailed routing, on the real wires.
* The finish session repairs setup (``repair_timing -setup -setup_margin
  0.05 -max_passes 6``) before it repairs hold, and routes the repaired nets
  incrementally as before.
* Detailed routing runs in two rounds: the first ends after iteration 7 and
  writes ``route_round1.odb``, and the second runs to the router's own end
  from it. A stopped stage resumes from the first round's database when it
  was made from the same inputs. A scratch test on the kit's small example
  design showed that the router keeps the wires of a routed database and
  goes on from its markers (112 markers after a first call ending at
  iteration 1, none after the second call's iteration 4).

Results
-------

Up to the antenna step, global routing gave the same figures as in r11, to
the last digit (it is the same database and thread count). From there::

    figure                                    r11                 r12
    antenna rounds, diodes                    5, 10,171           1, 3,956
    diode placement time                      940 s               560 s
    cells in the spot at x 660-770, y 450-520 1,289 (77%)         818 (62%)
    diodes in that spot                       569                 103
    route after the diodes, overflow          0                   0
    setup after that route (ss)               -3.56 ns            -3.12 ns (732 endpoints)
    setup repair in the finish session        none                1,148 resized, 247 inserted
    overflow at the end of the stage          1                   0
    wire length at the end (um)               5,119,358           5,015,216
    setup at the end (ss)                     -4.411 ns           -1.835 ns
    TNS at the end (ss)                       -394.8 ns           -198.4 ns
    failing endpoints at the end (ss)         551                 325
    hold at the end (ss / ff)                 +0.238 / -0.001     +0.232 / +0.052
    setup at the end (ff)                     +0.720              +2.626
    detoured nets (scratch count)             21                  18
    antenna violations left on the guides     304                 425

The end-of-stage report of r12::

    slow     setup      -1.835     -198.350        325
    slow     hold        0.232        0.000          0
    fast     setup       2.626        0.000          0
    fast     hold        0.052        0.000          0

The worst path at the end of the stage starts at a pilot RAM read register
(``u_pilot_ram1.rd_data_q[12]``, clock arrival 4.42 ns) whose ``sdfxtp_1``
drives 0.079 pF with a 1.16 ns slew, and ends in detector 2's compare; the
next are the canceller's decision of victim 1 (-1.797 ns). The 18 nets whose
guide box exceeds twice their pins' half-perimeter plus 300 um still leave
the band round the north macro row; they no longer lead the worst paths.

.. image:: r12-global-route.png

This picture shows the rows and macros only, and is the same image as run
r11's: ``flow/image.tcl`` drew the viewer's defaults, in which the rows hide
the cells. Run r13 repeated this run to the last digit, and its record has
the picture of the same stage with the cells.

Detailed routing
----------------

Detailed routing started at 18:37 from the end of global routing, and was
still in its first round when this record was written. Its markers per
iteration, against r11's (same router, threads and flow up to the
diodes)::

    iteration   markers   minutes   r11 markers
    0            95,476      17.5        99,833
    1            72,665      18.0        77,245
    2            70,490      16.8        72,639
    3            29,989      23.0        32,325
    4            13,643      12.4        15,624

What failed or went unchecked
-----------------------------

* Setup misses by 1.835 ns at the end of global routing. Detailed routing
  started with it, so that a routed layout exists to repair and measure.
* 425 antenna violations are left on the guides at the end of the stage,
  against 304 after r11's five rounds; they are for the antenna rounds after
  detailed routing, which run only on a clean route.
* The resume of detailed routing was tried on the example design only, not
  on this layout.
* The 18 detoured nets are not mended.
