Register-transfer changes for run r16's late paths
==================================================

Run r16 ended global routing at -0.384 ns (TNS -5.49 ns, 39 endpoints) at
ss_100C_1v60 in two classes of path: the LMS error rotation from the
differential-mode lookup into ``error_q_s4_q`` and ``error_i_s4_q``, and
the detectors from ``u_pilot_ram*.rd_data_q`` and the reference select into
``detect_s3_q``. This run compares the synthesized netlist of commit
5919069 with that of commit 3840344. No layout was built from the new RTL.

Cause
-----

The LMS took its coarse phasor from the fifth lookup's register, which also
drives the Booth digits of every cross-path tap rotation. On the synthesized
netlist the path spent more than half its time in ABC's buffer chain before
the first gate of the rotation, then formed both complex products, their sum
and the same-path select in one cycle:

::

    0.607 v u_dm_lookup.cosine_s7_q[11]/Q (dfxtp_1)
    5.157 ^ _072807_/X (buf_1)           seven buf_1 stages of fanout 10
    8.230 v u_canceller.error_q_s4_q[15]/D

The detector added eight Booth rows and two correction vectors (five
full-adder levels) after a reference select whose two flops each drove eight
multiplexers, and the encoded digits each drove up to 18 row bits.

Fix
---

* The LMS reads its coarse phasor from two copies of the fifth lookup, one
  for each error axis, fed by kept copies of the differential-mode index.
  Only the top four bits of each copy remain after synthesis.
* Cycle 3 registers the error terms of cycle 4: each axis's own error, the
  other axis's error negated by the victim's path, both zero for a same-path
  tap, and the error for the same-path row. Each phasor bit gates one shifted
  row, the sign rows take the inverted term with their +1 in free low bits,
  and the nine rows go through a carry-save tree and one prefix adder. The
  cross-path flag is registered in four copies.
* The detector's multiplicand is odd, so a negative Booth row is the
  inverse with the low one kept and needs no correction row. The rows keep
  10 bits with a sign constant, and the tree takes nine rows.
* The reference select is registered once per Booth row (eight copies per
  detector), the pilot and level digits are formed apart, and the two halves
  of each row take the level from ``level_s2_q`` and from a kept copy of it.

No port changes, and the loop latency stays at 7 cycles.

Results
-------

Arrival from launch on the synthesized netlist (``make
build/flow/synth.v``), OpenSTA at ss_100C_1v60 with the SRAMs' run-time
views, ``constraints/func.sdc``, ideal clocks and no wires:

.. list-table::
   :header-rows: 1

   * - Path
     - 5919069 (ns)
     - 3840344 (ns)
     - Gain (ns)
   * - fifth lookup (or its copies) to ``error_*_s4_q``
     - 8.230
     - 7.150
     - 1.08
   * - ``u_pilot_ram1.rd_data_q`` to ``g_detector[2].detect_s3_q``
     - 7.675
     - 6.643
     - 1.03
   * - ``u_pilot_ram*.rd_data_q`` to ``detect_s3_q``, worst
     - 7.848
     - 6.895
     - 0.95
   * - into ``detect_s3_q``, worst
     - 8.366
     - 7.427
     - 0.94
   * - ``clk_core``, worst endpoint (the LMS taps before, a deskew count after)
     - 9.228
     - 8.727
     - 0.50

A second pair of syntheses with the same script and an ABC target of 6.0 ns
instead of 8.0 ns sizes the same cells harder:

::

    path (ns)                            5919069   3840344   gain
    fifth lookup to error_*_s4_q         7.276     6.282     0.99
    rd_data_q to g_detector[2]           6.830     6.254     0.58
    rd_data_q to detect_s3_q, worst      6.944     6.349     0.60
    into detect_s3_q, worst              7.393     6.599     0.79

The netlist has 79,383 cells against 78,029, and 498,822 um2 of standard
cells against 493,403 um2. It has 105 more flip-flops: the error terms, the
index and phasor copies, the select and flag copies, and the level copies.

The testbench passes all ten runs with unchanged figures (loop latency 7,
round trip 9, drain 1,000), and so do coverage, mutants and the four-state
simulation.

Open
----

The LMS class gains 1.08 ns, and the detector class 0.94 to 1.03 ns, on
this netlist. ABC maps the other paths differently after every change, by a
few tenths of a nanosecond: the same LMS logic measured 6.69 to 7.15 ns in
three syntheses that differed only in the detector. The detector is now four full-adder levels and an 18-bit
prefix adder behind the digit select, and it gets no shorter without moving
its final add into the path sums of cycle 4, which is a change of the
pipeline that the plan describes.

Sixteen select copies per detector were tried first. They gave 6.61 ns from
``rd_data_q`` to ``g_detector[2]`` and 7.07 ns into ``detect_s3_q``, but
one gate drove all 64 flops and the synthesized netlist missed setup at
``use_pilot_q`` by 0.37 ns, so they were dropped.

The mutant run leaves one survivor, in code that this run does not touch
(``rtl/loop_filter.sv`` line 81). With sixteen select copies, mutant 27 (``rtl/phase_detector.sv``
line 21, ``~window[2]`` stuck at 1 in the detector of stream 3) survived;
the run on 3840344 catches it in the bubbles run. A layout, gate-level
simulation and equivalence were not run with this synthesis. The specification's size and
timing tables of the datapath were regenerated later on commit b43218c
(``tests/unit/datapath/synth_report.py``, all three tap settings).

Global routing
--------------

The RTL of this run (main at 7a5ee32 and earlier, 6 threads) was taken
through the flow to the end of global routing beside run r16's detailed
routing. The tree stage ended at -0.54 ns (TNS -2.28 ns), against -0.19 ns
in run r16. Global routing, mode func, at ss_100C_1v60 unless noted::

                                        r16                  r17, first      r17, hold off the ports
    setup before repair (ns)            -0.744, TNS -112.3   -1.035, -41.7   -1.035, -41.7
    hold at ff before repair (ns)                            -0.144 (39)     -0.144 (39)
    overflow after repair               0                    1               0
    setup at the end (ns)               -0.384 (39)          -4.535 (16)     -1.944 (30)
    hold at the end, ss / ff (ns)       +0.255 / -0.002      +0.200 / +0.050 +0.191 / +0.050

In the first attempt hold repair put delay cells on the configuration input
port nets, ahead of the port buffers. The rows at the die edge were full,
so legalization placed them about 450 um away, beside the registers::

    hold7641  (727.26, 462.40)  dlygate4sd3_1
    input31   (724.96,  10.88)  buf_4, the port buffer of cfg_in_data[8], whose pin is at (720.45, 0)

``cfg_in_data[8]`` then drove 0.388 pF to the delay cell, which drove
0.358 pF back to the port buffer, and the path missed setup by 4.535 ns.
Only the three configuration inputs failed. Every other endpoint met setup,
the worst by +0.087 ns. Since commit 7a5ee32 the input port nets are marked
dont_touch during hold repair at global routing (and in the ECO since the
commit after it), so that hold buffers go behind the port buffers.

The second attempt ends at -1.944 ns on 30 endpoints, all from
``u_pilot_ram0.rd_data_q`` into detector 0. The stage after the diodes
resized 26 cells outside the band, and legalization gave them their former
sizes back, as the flow does to keep them from moving into the band. On the
worst path a restored ``clkinvlp_4`` drives 0.126 pF at a 1.235 ns slew
behind the read register. A trial that marked every cell outside the band
dont_touch during setup repair, so that the resizer would buffer around them,
stopped the stage with RSZ-2008 at ``u_pilot_ram0`` ``dout1[12]`` and was
dropped. The cells outside the band need room to be resized in place. No
detailed route was started from this run.

Legalization of resized cells outside the band
----------------------------------------------

Three more attempts, on the same tree stage, changed only what happens to
the cells outside the band that setup and antenna repair resize.

* Third attempt (commit 89006aa): a resized cell outside the band keeps its
  new size where it and the cells within about 10 um of it move no more than
  20 um when legalized; any other is given its former master back at the
  place and orientation it held before repair, and locked. Of 60 resized
  cells outside the band 21 kept their size and 39 were restored. Setup at
  the end of the stage was -2.531 ns on 42 endpoints: the pilot RAM 0 read
  multiplexer cell ``_094389_`` had still been moved into the band.
* Fourth attempt (commit 2f54a7e, the restored cell keeps its orientation):
  setup at the end of the stage was -16.308 ns on 46 endpoints. The cause
  was the antenna step, not setup repair: ``repair_antennas`` legalizes every
  cell up to 100 rows from a diode, and it moved the pilot RAM 0 read cells
  (``_094396_`` and others) through the macro into the band.
* Since commit 2bf8b2e every cell outside the band is locked while the
  diodes are placed, each legalization pass recomputes its free cells (up to
  five passes), and the stage stops if any cell outside the band that was
  there before repair moved more than 20 um. A scratch test on the balanced
  database, with 60 cells outside the band upsized by hand, kept 48 and
  restored 12, with no overlap.

Hold in mode shift has its own global routing session since commit
dcea3a8: after the functional repairs it reads the database with
``constraints/shift.sdc``, repairs hold with a margin of 0.1 ns and the
input port nets kept, legalizes as above and routes incrementally. On the
third attempt's database it took shift hold at ss from -0.170 ns (12
endpoints) to -0.109 ns (1), and at ff from -0.225 ns (33) to -0.119 ns
(1), with 229 cells and no overflow, in 724 s. The one endpoint left is
``scan_in[8]`` into ``lane_fifo1`` ``mem_q[188]`` (SCD), whose net carries
11 diodes and was not repaired.

The fifth attempt (commit 2bf8b2e with the shift session) had placed its
diodes and begun the final route when the machine stopped, and it left no
figures.

The whole flow on a new machine
-------------------------------

The machine was replaced, with every build result lost. The whole flow
was run again from commit b43218c (8 threads to the end of global routing,
14 for detailed routing). Synthesis, placement and the clock trees gave the
same figures as before (the tree stage ended at -0.54 ns, TNS -2.28 ns).
Global routing, mode func, ss_100C_1v60 unless noted
(``global_route_timing.rpt``)::

    global_route: legalizing 535 new or resized cells, 60 of them outside the band
    global_route: 21 resized cells outside the band keep their sizes, 39 get their former sizes back
    global_route: legalizing 90 new or resized cells, 17 of them outside the band
    global_route: 1 resized cells outside the band keep their sizes, 16 get their former sizes back
    global_route: 364 antenna violations left on the guides
    Overflow left after global routing: 0, after repair: 0, after antenna diodes: 0, at the end: 0

                                  before repair      end of the func sessions
    setup, ss (ns)                -1.035 (198)       -0.080 (7), TNS -0.342
    hold, ss (ns)                 +0.037             +0.188
    hold, ff (ns)                 -0.144 (39)        +0.054

The seven endpoints left are the pilot RAM 1 read register into detectors 2
and 3: ``rd_data_q[11]`` drives 0.224 pF through ``place4786`` (buf_4) at a
0.960 ns slew. The guard that stops the stage when a cell outside the band
moves more than 20 um did not stop it.

The shift session then repaired hold in mode shift (209 cells, all in the
band, overflow 0 after routing again and at the end, 382 s)::

                                  before repair      after repair
    hold, ss (ns)                 -0.137 (7)         -0.043 (1)
    hold, ff (ns)                 -0.243 (31)        -0.104 (1)
    setup, ss (ns)                +3.685             +3.685

The endpoint left at both corners is ``u_lane_fifo1.mem_q[188]`` from
``scan_in[8]``. A scratch session that read the stage's database with
``constraints/func.sdc``, routed it again from the start and timed it found
func setup at -0.428 ns (39 endpoints, TNS -2.375 ns) and hold at ff at
-0.001 ns (one endpoint). The worst path, ``u_pilot_ram0.rd_data_q[3]`` into
detector 0, runs through four long-wire buffers and has 0.36 ns of clock
skew against it. The scratch route is not the stage's own incremental route,
so how much of the 0.35 ns is the shift repair's and how much the new route
was not separated; the sign-off run's extraction measures the routed layout.

Detailed routing
~~~~~~~~~~~~~~~~

The first round (14 threads) ended after iteration 20 in 7,303 s with 18
markers, and the second round, with three reset-pin retries (DRT-1231 at
``acc_i_q`` flops of the LMS taps), after iteration 24 in 1,772 s with 42
(32 shorts, 10 met1 spacing faults, most of them beside the pin rows of
the pilot RAMs at y = 42 and 1,364 um) and 446 nets over their antenna
ratio::

    iteration   0       1       2       3       4      5      6      7      8      9
    r17         84,762  65,568  62,451  22,494  9,010  4,621  2,875  2,043  1,539  1,306
    r16         82,007  63,281  61,128  22,400  9,227  5,570  3,742  2,707  2,098  1,549

    iteration   10   11   12   13   14   15   16   17   18   19   20
    r17         730  537  422  334  248  218  140  556  60   42   18
    r16         782  421  365  228  225  189  130  238  95   65   60

    second round, iteration  0    1   2   3   4   5   6   8   12  14  21  24
    markers                  142  74  74  62  62  52  52  49  46  43  42  42

Cells in another row's orientation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final stage then stopped at ``check_power_grid`` (PSM-0069): 52 cells
in the pin rows beyond the pilot RAMs had their VPWR pins on the rows' VSS
rails (x = 1,485 to 1,935 um, y = 43.52, 1,370.88 and 1,376.32 um). Every
one had the orientation of the next row, and all 52 were already so in
``global_route_func.odb``, none in ``global_route_balanced.odb``. The cause
is in the legalization of resized cells outside the band: between passes it
set every freed cell back to its former place but not to its former
orientation, and a neighbour that the next pass no longer freed stayed
locked there, flipped. ``check_placement`` does not look at orientation.

* ``flow/global_route_common.tcl`` now sets a freed cell back with its
  orientation too, and global routing stops if any cell lies on no row or in
  another row's orientation. The check fails on this run's
  ``global_route_func.odb`` (52 cells) and passes on its
  ``global_route_balanced.odb``. No global route has been run with it yet.
* With the ECO off, a stage on the routed database (``flow/route_orient.tcl``)
  turns any such cell to its row's orientation in the same footprint,
  destroys the wires on its pins and routes them again. On this run it
  turned the 52 cells, rerouted 104 nets and ended after iteration 12 in
  993 s with no marker, the second round's 42 included, and 447 nets over
  their antenna ratio::

    iteration   0    1    2    3    4    5    6    7    8    9    10   11   12
    markers     572  335  289  161  158  156  139  139  139  139  64   64   0

The final stage and the GDS were then made by ``make -o build/flow/eco.odb
build/flow/final.gds route-image`` on commit 5bc6c79, because the
global-routing fix had changed that stage's inputs after the route (without
``-o`` make starts global routing again).

Timing of the routed layout (``final_timing.rpt``, nominal extraction,
mode func)::

    corner   check    WNS (ns)     TNS (ns)    failing
    slow     setup      -0.825       -7.551         55
    slow     hold        0.117        0.000          0
    fast     setup       2.845        0.000          0
    fast     hold        0.035        0.000          0

The worst path is the pilot RAM 1 read mux beyond the macro: ``dout1[7]``
into ``_094558_`` (nand2_1, 1.078 ns slew), ``_094559_`` (o21ai_0, 0.052 pF
at 2.817 ns) and ``wire7414`` (buf_2, 0.291 pF at 2.182 ns) to
``rd_data_q[7]``, -0.825 ns. ``_094559_`` is one of the cells that global
routing gave back its former size; the detectors behind ``rd_data_q`` follow
at -0.322 ns.

Sign-off run
~~~~~~~~~~~~

``signoff run signoff/gannat_cpr.toml -j 8 --record`` on the results above,
in a tree of commit 5bc6c79 (outside the project folder, so the lock was
not compared: ``N/A lock``), about 30 minutes, the DRC check the last at
1,368 s::

    SIGNOFF FAIL gannat_cpr (not signed off): 20 passed; failed: routing, drc, lvs;
      open: antenna, slack, clocks, electrical, goals
    FAIL  routing  fail pending/*: nothing fails under the pending row gannat_cpr:routing: remove the row
    FAIL  drc      fail pending/*: nothing fails under the pending row gannat_cpr:drc: remove the row
                   note: density was not checked
    FAIL  lvs      fail pending/*: nothing fails under the pending row gannat_cpr:lvs: remove the row
    OPEN  slack    setup/func/ss_100C_1v60: -0.77299 ns, u_pilot_ram1.u_macro/dout1[7] to
                   u_pilot_ram1.rd_data_q[7]; 71 of 13485 endpoints miss, by 9.849 ns in all
                   hold/shift/ss_100C_1v60: -0.12094 ns, u_lane_fifo0.wr_gray_q[2] to
                   u_lane_fifo0.u_wr_gray_sync.meta_q[2]; 4 of 13483 endpoints miss
                   hold/shift/ff_n40C_1v95: -0.013338 ns, scan_in[8] to u_lane_fifo1.mem_q[188]/SCD
    OPEN  antenna  447 nets break an antenna rule
    OPEN  clocks   slew/func/tt_025C_1v80: 203.12 ps (at most 150), u_rst_sync_tx.meta_q; 100 of 6494 pins
    OPEN  electrical  slew/func/ss: 1596 pins over, worst u_pilot_ram1.u_macro/addr0[3] 3.878 ns;
                   capacitance/func/ss: 66 pins, worst place2580/X 362 fF (at most 198.7)
    OPEN  goals    die_area_um2: 2.9934e+06 (at most 2.78e+06)
    figures: synth_cells=79377 cell_area_um2=6.3868e+05 power_mw=137.49 wire_length_um=3.5341e+06

Routing, DRC and LVS pass, and the three failures are the pending rows of
those checks, which are removed since. The sign-off run was not repeated
without them. IR drop: 2.29 mV (0.13%) on VSS, 1.17 mV (0.07%) on VDD.

The project's own checks on the same results (each target run alone with
``make -o build/flow/final.def -o build/flow/final.odb -o build/flow/eco.odb``,
since ``make own-checks`` remakes its prerequisites and would have started
global routing again):

::

    check_floorplan: OPEN starting utilization: 38.5% of the core outside the macros (target 45.0 +- 1.0)
    check_floorplan: placed utilization 47.0% of the core outside the macros
    PASS scan shift: 884 bits through each of 12 chains, 10608 bits checked
    PASS gray report: all 8 buses within 4.00 ns and a spread of 1.00 ns (worst delay 2.602, spread 0.653 ns)
    PASS no control output unknown in 4984 core cycles (2009 decoder words, 7 responses)

    clock     corner         sinks gates macros  ins min  ins max    skew  limits          result
    clk_core  ss_100C_1v60    4404   183     12    2.960    4.260   1.300  3.50 / 0.60     insertion, skew
    clk_core  tt_025C_1v80    4404   183     12    1.732    2.422   0.690  3.50 / 0.60     skew
    clk_core  ff_n40C_1v95    4404   183     12    1.169    1.635   0.466  3.50 / 0.60     ok
    rxl_clk*  ss_100C_1v60     453     0      0    1.608    2.036   0.217  3.00 / 0.50     ok
    clk_tx    ss_100C_1v60     290     0      0    2.431    2.607   0.176  3.00            ok
    FAIL clock report: 2 of 18 clock and corner pairs miss

Against run r16's sign-off run, run r17 closes routing, DRC and LVS and
more than halves the shift-mode hold miss, and loses setup (-0.773 against -0.212 ns),
the core clock's skew (1.300 against 0.961 ns), clock slew at tt (100
against 56 pins) and electrical (1,596 and 66 against 1,210 and 55 pins).
The setup loss is the read multiplexer of pilot RAM 1, in the pin rows
beyond the macro, where legalization restores cells to their former sizes;
whether the skew and the slew figures also come from the 52 turned cells and
the 104 rerouted nets, or from the new route, was not looked at. The hand-off
views were not built from this layout.

Open
~~~~

* No global route has run with the orientation fix (commit f13f800).
* The restored cells outside the band: the stage keeps a larger size only
  where it and its neighbours move no more than 20 um. In the pin rows
  beyond the pilot RAMs the rows are full, so the read multiplexer's cells
  keep sizes that cannot drive the wire to their registers in the band.
  Room in those rows (a fourth row, or spare sites held for the resizer) is
  the next change to judge at global routing.
* The ECO is off, so the antenna, electrical and clock-slew misses have no
  repair after detailed routing.

Release run
~~~~~~~~~~~

``signoff run signoff/gannat_cpr.toml --release -j 6`` on the same results,
in a tree of commit 504804e (pending rows of routing, DRC and LVS removed),
beside continuous integration, about 29 minutes::

    PASS  routing      6 of 6 items passed, 480 s
    PASS  lvs          11 of 11 items passed, 862 s
    PASS  drc          3 of 3 items passed, 1459 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL gannat_cpr (not signed off): 24 passed; failed: antenna, slack, clocks,
      electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults

The five failed groups are the items of ``signoff/pending``, which the
release bars do not allow. No release was made: the design is not signed
off.
