The pilot RAMs' port 0 faces the band
=====================================

Run r10 places r06's netlist (the synthesis of run r08, from the same RTL)
with the floorplan of commit 0cafe4b, in which the pilot RAMs face their
port 0 edge to the band, and the flow of run r09 otherwise. It ran at 7
threads with ``make build/flow/global_route.odb``, from the synthesis of run
r09. Its trials b (the transmit stages in the band), c (a lower target
density), d (the placer's routability mode) and g and h (port buffers held
at their pins) ran beside it, and trials f and j ran r10's global routing
stage again from its clock tree database, f with the legalization of commit
6a8a192, j with that and no setup repair, and k with the stage of commit
cf7489c (50 congestion iterations).

Diagnosis
---------

A pilot RAM's kit view holds 74 signal pins on its LEF south edge and 34 on
its north edge (pins counted from ``build/flow/lef``)::

    sky130_sram_1kbyte_1rw1r_32x256_8   south 74: din0 32, dout0 32, wmask0 4, addr0 1, addr1 4, clk0
                                        north 34: dout1 32, addr1 1, clk1
                                        west 9 (addr0, csb0, web0), east 4 (addr1, csb1)

Until run r09 the south edge faced the die edge. The write data, mask and
both address buses are shared by the two pilot RAMs (``macro_pins.rpt``
lists them as skipped, shared), so each of those 52 nets ran from the north
pilot RAM's outer edge to the south one's, crossing both macro rows at the
east end beside the transmit bus. Commit 0cafe4b mirrors the south pilot RAM
and not the north one, so that port 0 faces the band and only port 1's read
data, one address bit and clock face the die. The floorplan's channel count
now measures every macro's pins from its die-facing edge (until then the
north row counted its band-facing pins), each channel gets the width at
which its nets take 90% of its usable tracks, and the rest of the row goes to
the transmit channel::

    row    channel                     width   nets  tracks
    south  west                        15.64     38      43
    south  deskew_gap                  48.30    120     133
    south  pilot_gap                   15.18     33      42
    south  transmit                    87.40    168     242
    south  edge of u_pilot_ram1        40.80     59     101

(r09: pilot gap 24.84 um with 60 nets, transmit 74.98 um with 178 nets.)

Global routing by stage
-----------------------

A scratch global route (``grt_judge``: the stage's derating, 20 congestion
iterations, no repair) of each stage's database shows where the overflow
comes from::

    database                       r09 (r07 floorplan)   r10
    place.odb                      41                    0
    scan_chains.odb                201
    cts_tree.odb (tree, no repair)                       1,873
    cts.odb                        10,204                2,126

So the floorplan change takes away most of the overflow, and what is left
comes with the clock tree, whose nets add about 45,000 gcell edges of usage
(the usage rises from 436,609 at placement to 503,132 with the tree). The
stage's own first route of r10's clock tree database left 1,908 (r09: 9,934),
in the band west of the pilot RAMs (x 1,100 to 1,450 um, mostly horizontal)
and at the transmit stages' rows beside the pilot RAMs::

    met1            255696        152091           59.48%             6 /  1 / 605
    met2            285160        181880           63.78%             2 /  5 / 585
    met3            220049        115342           52.42%             6 /  2 / 586
    met4            137941         48675           35.29%             1 /  3 / 132
    Total           898846        497988           55.40%            15 / 11 / 1908

Repair at global routing then took setup from -3.30 to -2.19 ns (TNS -169.4
ns), resized 1,408 cells and added 203 buffers for setup and 199 for slew and
capacitance, and the incremental route after it left 5,873. The legalization
after repair moved 5,608 existing cells by 32,806 um in all and raised the
wire length by 3%; eleven cells moved 200 to 454 um, from the rows at the
south deskew gap's mouth (configuration input buffers) and beyond the north
pilot RAM (port 1 read cells) into the band, because those row islands had no
room for the resized cells.

Placement, clock tree and timing
--------------------------------

Global placement: rows of 951,205 um2 hold 555,738 um2 (58.4%), target
density 0.68; the repair inside timing-driven placement added 31,403 um2
(+5.30%). Detailed placement ended at -2.12 ns (TNS -167.6 ns), and the
clock tree stage at -1.96 ns (TNS -103.9 ns) with hold at +0.05 ns, worst
at the canceller's stage 5 as in r09. Global routing's parasitics, before
repair, read -3.30 ns (TNS -445.8 ns), worst from a detector's stage 3
register to the common-mode filter through a net of 0.905 pF: the net's
buffer at x = 1,533 um drives loads 635 um west of it, in the crowded band,
where the route detours.

.. image:: r10-placed.png

The placed layout (``flow/image.tcl`` on ``place.odb``).

The clock report on the clock tree database with placement wires (``make
clock-report``) passes for every clock at every corner::

    clk_core  ss_100C_1v60    4189   185     12    2.972    3.463   0.490  3.50 / 0.60     ok
    clk_core  tt_025C_1v80    4189   185     12    1.631    1.935   0.304  3.50 / 0.60     ok
    clk_core  ff_n40C_1v95    4189   185     12    1.094    1.315   0.221  3.50 / 0.60     ok
    rxl_clk3  ss_100C_1v60     453     0      0    1.900    2.099   0.199  3.00 / 0.50     ok
    clk_tx    ss_100C_1v60     290     0      0    2.509    2.925   0.416  3.00            ok

``make check-floorplan`` passes on r10's placement (44 checks), with the
pilot RAMs' new orientations.

Legalization after repair (trial f)
-----------------------------------

Commit 6a8a192 locks every cell that repair at global routing neither added
nor resized while detailed placement legalizes, and gives a cell outside the
band that repair resized its former size back (marking such cells
``dont_touch`` instead stopped ``repair_design`` with RSZ-3006, on a buffer
that it could not insert before a held load, in the first attempt of the
trial). On r10's clock tree database, with the same repair::

    global_route: legalizing 1836 new or resized cells, 74 cells outside the band restored to their sizes, 86199 cells locked
    total displacement      30036.9 u
    max displacement          529.8 u
    delta HPWL                    1 %
    global_route: overflow 3478 left

against 5,608 cells, 3% of wire length and 5,873 overflow in r10. The
largest moves are new buffers that repair put in the channels, where there
are no rows.

The stage's second session then routed every net again and repaired hold
once more (58 cells)::

    global_route: overflow 5370 left
    global_route: overflow 5366 left
    global_route: 741 antenna violations left on the guides after 1376 s

so the full route of the repaired design left more than the incremental
route before it, as in r09 (22,539 against 18,640). Commit 32f802b ends the
stage in its first session when no diodes are placed; the second session
runs only after antenna diodes.

Repair without setup repair (trial j), and the router's iterations
------------------------------------------------------------------

Trial j ran the stage of commit 6a8a192 on r10's clock tree database
without the setup repair: repair_design and hold repair changed 449 cells
(199 buffers for slew and capacitance, 116 for hold), legalization moved
them by 19,727 um with no change of the wire length, and the incremental
route still left 3,290 overflow, against 3,478 with the setup repair. So
most of the rise after repair comes from the incremental route itself, not
from what repair changes.

The scratch routes of r10's clock tree database with more congestion
iterations than the stage's 20::

    iterations   overflow   time
    2            3,164       20 s
    20           2,126      264 s
    50             672      893 s
    100            764    1,295 s

and a full route of trial f's repaired database with 50 iterations left
1,925, against 3,478 for the stage's incremental route and 5,370 for its
second session's full route with 20. So the stage's routes stopped far from
where the router gets to, and commit cf7489c gives them 50 iterations.
Trial k ran that stage on r10's clock tree database; its first route (with
pin access, 2,089 s)::

    Total           898846        501170           55.76%             5 /  7 / 706

against 1,908 with 20 iterations. Repair then took setup from -3.69 ns (TNS
-613.6 ns, worse than r10's -3.30 ns before repair) to -1.87 ns (TNS -134.1
ns), and the incremental route after it left 2,082 (trial f: 3,478). The
stage's report at its end, on the incremental route's parasitics::

    slow     setup      -8.009     -538.590        773
    slow     hold        0.240        0.000          0
    fast     setup      -0.481       -0.481          1
    fast     hold        0.050        0.000          0

The -8.0 ns path after a repair that ended at -1.87 ns, and the fast-corner
setup miss, were not read before the session ended. The stage wrote its
database and report and then stopped on a top-level ``return`` in
``flow/global_route.tcl``, which commit 172fd6b replaces.

Where the overflow is left
--------------------------

The nets that cross a north-south line through the band (pins' bounding
boxes on r10's clock tree database, a scratch count) peak west of the pilot
RAMs::

    x (um)   200  400  600  800 1000 1100 1200 1300 1400 1500 1700 1900
    nets     559  737  653  874  891 1043 1108 1146 1079  922  748  564

and the registers there (by name, per 200 um column of the band) are the
canceller's, the tap rotator's and the configuration port's: from x = 1,000
to 1,600 um the columns hold 675 canceller, 455 tap rotator and 270
configuration port registers, while the columns from 600 to 1,000 um hold
755 registers in all. The configuration port sits between its pins at the
south deskew gap (x = 735 um) and the pilot RAMs' port 0, which now faces
the band from x = 1,455 um. The overflowed gcells there are mostly
horizontal, and their nets are mostly long buffered nets (``buf_12`` and
``buf_16`` driving 40 to 90 loads over 400 um or more) among the canceller's
local nets. Routing the clock nets on met1 or met2 to met4 instead of met3
and met4 (scratch routes of r10's clock tree database) left 1,913 and 1,892
against 2,126, so the tree's layers are not the cause.

Synthesis with area recovery
----------------------------

Two mappings with area recovery were tried on r06's RTL against the flow's
script (``+strash;dch;map,-B,0.9;...``, 79,938 cells)::

    script                       cells    cell area (um2)   ABC delay after sizing
    flow (map -B 0.9)           79,938         497,287           7,995 ps
    map -a                      77,921         487,266          10,948 ps
    &nf (yosys's default)       58,186         471,979          18,642 ps

Area-only mapping saves 2% of the area and misses the 8.0 ns target by
2.9 ns; ``&nf`` saves 27% of the cells and 5% of the area and misses it by
10.6 ns. Neither was placed, since both miss the stage budget that the flow's
mapping meets in synthesis.

Trials
------

* b, the transmit stages in the band: with no rows in the transmit channel
  and no stage regions, timing-driven placement added 76,817 um2 of repair
  (+12.8%, r10: +5.3%) for the long nets from the pins to the band, and the
  band held 68% after it. The first route left 1,637, and 7,504 after repair
  (setup -2.37 to -1.03 ns). The plan's stage rows stay.
* c, a target density of the rows' utilization plus 0.06 (0.64, against
  0.68) on r10's floorplan: the band west of the pilot RAMs eased (321
  horizontal overflow there in the scratch route of the clock tree
  database, against 669 in r10), but the placer filled the south deskew
  gap's mouth with repair buffers and put the configuration port buffers in the band above it, and
  34 port and clock nets then ran over the deskew RAMs beside the full gap.
  Its first route left 3,559 (scratch route 3,314).
* g and h held each configuration and test port buffer on the free site
  nearest its pin before global placement, after keeping the three rows
  next to the core clock pin for the mux and its trunk (64 buffers held, 24
  without a free site within 30 um), with a target density of 0.64 (g) and
  0.68 (h). The scratch routes of their clock tree databases left 2,338 (g)
  and 2,730 (h), against 2,126 for r10: the port nets still crossed the
  south deskew RAMs beside the deskew gap, the trunk nets ran in the west
  channel, and the band west of the pilot RAMs stayed as crowded as in
  r10. Setup after the tree was -1.77 ns (g) and -2.55 ns (h). Neither
  change was kept, and both were stopped before their own routes.
* d, the routability mode with the stage's derating and a density cap of
  0.80: its first check asked for a target density of 1.13, and it reverted
  (GPL-0089) and ended the placement early. It was stopped.

What failed or went unchecked
-----------------------------

* The scratch global routes are ``grt_judge`` runs outside the flow, with the
  stage's derating; the counts by place come from a scratch script over
  their congestion reports.
* No global route of this run is free of overflow, so detailed routing did
  not start, and nothing after global routing was measured.
* Commit 32f802b (the stage ending in its first session) ran as trial k,
  which stopped at its end on the top-level ``return``; the replacement
  has not run as a stage.
* Trial k's -8.0 ns at the end of the stage was not read.
