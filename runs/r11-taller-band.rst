A taller band: the outline at 38% starting utilization
=======================================================

Run r11 places the netlist of run r10 (the synthesis of run r08) in an
outline sized at 38% starting utilization instead of the specification's
45%, with the flow of commit 172fd6b otherwise. It ran from synthesis to
global routing with ``make build/flow/global_route.odb THREADS=7``, and detailed routing
with ``flow/detail_route.tcl`` at 14 threads. Beside
it, a scratch detailed route of run r10's first global route measured how
the router fares in the goal outline.

Diagnosis
---------

Every open routing figure since run r06 is in the band between the macro
rows, and it is horizontal. Macros block met1 to met4 over their whole area,
so all the band's east-west nets run on met1 and met3 inside the band, whose
height in the goal outline is 467 um. A scratch count on r10's clock tree
database found 1,151 nets whose pins span the line x = 1,300 um, beside the
canceller and the pilot RAMs. They come from the canceller (251), the
tentative levels that every victim's products use (286), the differential
lookup (122), the tap rotator (112), the configuration port and registers
(150), and the derotators and detectors (72), so they are the function's
own east-west traffic, not a placement artefact.

Lower target densities (r10's trials c and g) moved the overflow and did
not remove it, and more congestion iterations stopped at about 700. The
detailed router then settled the question on r10's first global route (50
congestion iterations, 672 overflow, no repair), at 8 threads::

    iteration 0   112,600 markers   39.5 minutes
    iteration 1    90,830 markers   45 minutes

which is the course of run r05 (113,236 and 90,697) in its larger outline,
so the probe was stopped there. The band needs more height, and the outline
is the only place it can come from.

Fix
---

``flow/floorplan.tcl`` sizes the core at 38% starting utilization. The die
grows from 2,032.7 x 1,365.4 um to 2,112.3 x 1,417.1 um (2,993,451 um2,
7.7% over the goal of 2,780,000 um2), and the band from 467 to 518.8 um. The
transmit channel takes the extra width of the macro row (166.98 um, against
87.40).

Results
-------

::

    figure                                   r10 (45%), trial k     r11 (38%)
    rows of the band, after global place     951,205 um2, 58.4%     1,119,499 um2, 49.9%
    target density                           0.68                   0.60
    setup after the clock tree               -1.96 ns               -1.37 ns
    first global route, overflow             706                    0
    first global route, track usage          55.76%                 45.20%
    first global route, time                 2,089 s                702 s
    setup before repair at global routing    -3.69 ns               -2.40 ns
    setup after repair                       -1.87 ns               -1.75 ns
    overflow after repair                    2,082                  0

The first global route of r11::

    met3            259911        110641           42.57%             0 /  0 /  0
    met4            165195         45303           27.42%             0 /  0 /  0
    Total          1071222        484148           45.20%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4702232 um

Repair at global routing resized 1,519 cells and inserted 263 buffers for
setup, and legalization of the 2,134 new or resized cells (56 cells outside
the band restored to their sizes) left the incremental route without
overflow. The antenna step placed 3,956 diodes.

.. image:: r11-global-route.png

The layout at the end of global routing (``flow/image.tcl`` on
``global_route.odb``), with the transmit channel's wider rows at the east end.

The end of the stage
--------------------

The stage's second session routed every net again after the diodes (no
overflow), repaired hold once more (103 cells) and routed those nets
incrementally, which left one overflow. Its report at the end::

    slow     setup      -4.411     -394.800        551
    slow     hold        0.238        0.000          0
    fast     setup       0.720        0.000          0
    fast     hold       -0.001       -0.001          1

The worst path starts at a tap rotator register whose net, with its seven
loads within 300 um of it, carries 0.722 pF. Its guides, and those of 20
other nets (a scratch count of nets whose guides span more than twice their
pins' half-perimeter plus 300 um), leave the band through the north deskew
gap, run along the north edge channel and come back down the transmit
channel, 1,800 to 2,800 um of guide box for 300 to 1,150 um of pins. The
other 99,000 nets stay within that bound.

A full route in place of the last incremental one (commit 05e910f, run on
the same diode database) was worse: the full route after the diodes alone
read -3.56 ns (TNS -284.4 ns) and hold -0.25 ns, and after hold repair and
another full route the stage ended at -4.739 ns setup, -0.776 ns hold at the
slow corner and -0.775 ns (681 endpoints) at the fast one, with clock
arrivals of up to 5.4 ns where the tree gave 3.5 ns. Every full route moves
the clock nets too, so hold repaired on one route does not hold on the next.
Commit 576e7d8 keeps the incremental route, and detailed routing started from
the incremental database.

Detailed routing
----------------

Detailed routing (``flow/detail_route.tcl`` at 14 threads, 71,806 decap
cells placed first) started at 06:06 from the stage's database and was
still running when this record was written. Its markers per iteration::

    iteration   markers   minutes   met1 shorts
    0            99,833     19.4        55,830
    1            77,245     21.8        51,655
    2            72,639     23.8        48,295
    3            32,325     30.6
    4            15,624     21.4         8,606
    5            10,935

against run r05's 113,236, 90,697, 87,391 and 35,598 in its first four
iterations, and 112,600 and 90,830 for the goal outline (r10 probe). Most
markers are met1 shorts and spacing, where the router's pin access meets
the horizontal wires that global routing gave met1 (1,304,052 um of the
3,794,593 um after iteration 0). The route converges, slowly.

Two scratch global routes of r11's clock tree database measured the met1
and met2 derating (no repair, 50 congestion iterations)::

    derating met1 to met4      overflow   wire (um)   met1 / met3 usage
    0.3, 0.1, 0.05, 0.05 (flow)        0   4,702,232   51.9% / 42.6%
    0.45, 0.1, 0.05, 0.05            166   5,114,707   59.1% / 53.6%
    0.6, 0.3, 0.1, 0.1            12,822   5,810,883   74.8% / 66.3%

So global routing cannot take met1 down to what detailed routing finds
free without overflowing the band again. The band is about as full as the
router can finish.

What failed or went unchecked
-----------------------------

* The starting utilization is 38.3%, not 45%, and the die misses its goal
  by 7.7%. Both are open items in ``signoff/pending``, and ``make
  check-floorplan`` reports the utilization as open.
* Setup is -1.75 ns after repair at global routing, worst from the
  common-mode loop gain register through the frequency integrator's
  multiply and saturation (``u_cm_filter.freq_q``), and -4.41 ns at the end
  of the stage through the 21 detoured nets. Detailed routing started with
  it, against the flow's rule of timing nearly met, so that a routed layout
  exists to measure and repair; the detours are not yet mended.
* Detailed routing had not ended when this record was written; the ECO,
  final, GDS and sign-off stages have not run on r11.
* The scratch detailed route of r10 is a probe outside the flow (``drt``
  with the flow's layers, no decap), stopped after two iterations.
