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
grows from 2,032.7 x 1,365.4 um to 2,112.3 x 1,417.1 um (2,993,411 um2,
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
overflow. The antenna step placed 10,171 diodes in five rounds, 3,956 of
them in the first (see below).

.. image:: r11-global-route.png

The picture that ``flow/image.tcl`` made of ``global_route.odb``. It shows
the rows, the macros and the transmit channel's wider rows at the east end,
but no cell: the viewer's defaults drew the rows over them, so this picture
is the same image as run r12's (see run r13's record, which has a picture
with the cells).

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
cells placed first) started at 06:06 from the stage's database. The machine
stopped it in iteration 11, after 5 h 13 min; the router keeps nothing in
memory, so no routed database was written. Its markers per iteration, from
its log and its marker reports::

    iteration   markers   minutes   met1 shorts
    0            99,833     19.4        55,830
    1            77,245     21.8        51,655
    2            72,639     23.8        48,295
    3            32,325     30.6
    4            15,624     21.4         8,606
    5            10,935     18.6
    6             8,273     20.4
    7             6,900     14.7
    8             5,963     28.9
    9             5,116     36.9
    10            3,139     52.3
    11           (stopped at 90%, 2,318)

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

Where the last markers were
---------------------------

The iterations after the seventh slowed down because a few regions held
most markers, and the workers on them ran long while the rest waited (the
tenth took 52 minutes; in the eleventh the router sat 14 minutes between
30% and 50% done). Of the 3,139 markers
after iteration 10, 1,867 lay in one area of about 110 x 70 um at x = 660
to 770 um, y = 450 to 520 um, beside the south deskew memories (1,248 of
them on met1, 526 on met2). The cells there, read from the stage's
database::

    database                    cells   cell area (um2)   of 7,700 um2
    after repair, no diodes       704         4,399            57%
    end of global routing       1,289         5,898            77%

569 of the 1,289 are ``diode_2``. The antenna repair ran five rounds
(``-iterations 5``) and placed 10,171 diodes in all: 3,956 in the first
round for 765 nets over their ratio (1,014 before 249 were fixed by
jumpers), then 2,283, 1,582, 1,264 and 1,086 while the nets over their
ratio fell only from 495 to 149. The later rounds add diodes to nets that
already have them: ``net9327`` and ``net20``, each with one load about
700 um from its driver, carry 34 and 33 diodes. They are legalized up
to 500 sites and 100 rows from their pins, so they pile up in the nearest
free rows: about 4,000 of them in the row island at the north-east corner.
Commit 39a6bed keeps one round and leaves what it does not repair to the
antenna rounds after detailed routing (run r12).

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
* Detailed routing was stopped by the machine in iteration 11 with no
  database written; the ECO, final, GDS and sign-off stages have not run on
  r11. Commit 39a6bed makes the stage write its database after iteration 7
  and resume from it.
* The scratch detailed route of r10 is a probe outside the flow (``drt``
  with the flow's layers, no decap), stopped after two iterations.
