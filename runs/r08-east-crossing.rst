The east end of the macro rows, and the core clock's trunk
==========================================================

Run r08 is the first full flow since run r06 from a clean build: the machine
had been replaced, so every stage ran again from the checkout. It ran the
flow of commit 5bf9436 (r06's RTL and netlist, r07's placement and clock
tree, the derating of 0.3, 0.1, 0.05 and 0.05 on met1 to met4, and a
floorplan that counts the pilot RAMs' die-facing pins for the pilot gap) at
8 threads with ``make signoff``, and from global routing on with the route
threads of commit 9594f9b. Its trial c rebuilt the clock tree on r08's
placement with commit 0bc8bab's trunk placement, and its trial b tried the
placer's routability mode.

Floorplan
---------

The pilot gap, which now carries the pilot RAMs' die-facing pins as well,
grew from 24.84 to 36.34 um, and the transmit channel shrank from 74.98 to
63.48 um (``channels.rpt``)::

    south  pilot_gap channel 36.34 um, 88 nets, 100 usable tracks
    south  transmit channel 63.48 um, 150 nets, 175 usable tracks
    south  edge of u_pilot_ram1 channel 40.80 um, 95 nets, 101 usable tracks

The core is 2,012.50 x 1,343.68 um at 45.3% (scan flops counted), and the
die 2,032.74 x 1,365.44 um, 2,775,545 um2.

The narrower transmit channel stopped global placement at once::

    [INFO GPL-0015] Region area:                  8772.000 um^2
    [INFO GPL-0017] Fixed instances area:         5275.059 um^2
    [INFO GPL-0018] Movable instances area:       4064.777 um^2
    [ERROR GPL-0301] Utilization 116.238 % exceeds 100%.

The fixed area is the same for a region 100 um deep (5,848 um2 of region),
so it does not lie in the region: the placer counts the 664 held SRAM pin
cells of the whole die against each region. The stage rows and regions are
therefore 200 um deep (commit 5bf9436), which leaves the stage at 63%.

Placement and clock tree
------------------------

Global placement: rows of 949,828 um2 hold 555,757 um2 (58.5%), target
density 0.69; the repair inside timing-driven placement added 31,434 um2
(+5.30%, r07: 34,959); placement took 1,128 s. Detailed placement's repair
took setup from -4.36 to -1.78 ns, with a design area of 2,150,194 um2.

The clock tree stage ended at -1.55 ns (TNS -118.6 ns) and hold +0.05 ns
with placement wires. The core clock tree was slower than r07's
(``make clock-report`` on ``cts.odb``)::

    clk_core  ss_100C_1v60    4189   172     12    3.591    4.078   0.486  3.50 / 0.60     insertion
    clk_core  tt_025C_1v80    4189   172     12    1.982    2.286   0.304  3.50 / 0.60     ok
    clk_core  ff_n40C_1v95    4189   172     12    1.325    1.541   0.217  3.50 / 0.60     ok

The clock path of the latest branch shows why::

     8    0.182    0.817    0.926    1.016 ^ u_clk_mux_core.u_cell/X (sky130_fd_sc_hd__mux2_4)
     8    0.396    0.606    0.934    1.950 ^ clk_core_trunk_4/X (sky130_fd_sc_hd__clkbuf_16)

The eight trunk buffers are placed beside the mux at the clock pin, in the
deskew gap's mouth rows, which the configuration pin registers fill.
Legalization moved ``clk_core_trunk_0`` from beside the mux to
(704.72, 454.24), 435 um into the band, so the mux drove 0.18 pF at a slew
of 0.82 ns, and every trunk took 0.93 ns. Commits 6a1e5af and 0bc8bab place the mux and
each trunk buffer on the nearest free site and holds it there, so that
legalization moves the registers that they overlap instead, and keeps every
tap in the band. In trial c, on r08's placement, the tree balanced its
branches to 3.420 ns before repair, against 3.984 ns::

    clock_tree: branches without delay end at 3.420 3.213 3.169 3.093 2.976 2.873 2.774 ns (slowest first)

Trial c was stopped there when the floorplan went back (below); run r09
measures the trunk placement on r07's floorplan.

Global routing
--------------

The stage's first route, before repair::

    met1            256925        161282           62.77%             9 /  1 / 2320
    met2            286399        193491           67.56%             1 / 12 / 4962
    met3            222185        119231           53.66%             8 /  1 / 1441
    met4            138042         52454           38.00%             1 /  4 / 1766
    Total           903551        526458           58.27%            19 / 18 / 10489
    Total wirelength: 5162766 um

r07's database gave 10,350 with the same derating, so the floorplan's count
did not change the total. The overflow by place (``global_route_congestion.rpt``,
100 um bins)::

    over u_pilot_ram1     vertical 2,502, horizontal 692
    over u_pilot_ram0     vertical 2,312, horizontal 449
    over u_deskew_ram1    vertical 500, horizontal 662
    over u_deskew_ram3    vertical 426, horizontal 531
    band                  vertical 938, horizontal 1,334

Nearly all of it over the macros is in gcells of zero capacity (the run-time
SRAM abstracts obstruct 98.5% of met4 and all of met1 and met2), and the
band's own overflow lies at x 1,200 to 1,400 um, at the mouth of the pilot
gap. The band's west half has none. The nets in the overflowed gcells over
the pilot RAMs are the transmit bus between its stages (``u_tx_pipe.stage1_q``
and the nets of their repair buffers), in the 200 um beside each stage where
the transmit channel has rows, with the pilot RAMs' port 0 read data.

A count on the clock tree database shows the cause: 243 nets have every pin
south of y = 250 um east of x = 1,443 um, or north of y = 1,115 um, and so
must cross a macro row in the pilot gap or the transmit channel, 99.8 um of
channel in all, or about 298 vertical tracks after derating; the stage rows
take part of it for their own pins and wires. The west channel and the
deskew gap carry 38 and 120 nets and have spare tracks. The floorplan shares
the width out in proportion to the counted nets, which does not see the rows
that the transmit channel keeps for the stages.

After repair (setup -2.99 to -2.36 ns, TNS -309 ns; hold -0.94 to -0.41 ns)
the incremental route left 14,679.

The antenna repair then found 1,207 violations, added 259 jumpers and 3,310
diodes, and rerouted the 6,187 nets that they touched::

    [INFO GRT-0015] Inserted 3310 diodes.
    [INFO GRT-0009] rerouting 6187 nets.

That incremental reroute ran for 70 minutes at one core without an end, in
the crowded state, where a full route of every net takes 16. It was
stopped, and the stage's second session (``flow/global_route_finish.tcl``)
was run on the repaired database with no diodes, which is what the stage
does since commit 571a2f9: diodes are placed only on a route without
overflow, as the antenna rounds of detailed routing already were. The
second session's full route and hold repair left::

    global_route: overflow 18395 left
    global_route: overflow 18286 left
    global_route: 878 antenna violations left on the guides after 1296 s

The full route of the repaired design left more than the first route, since
repair added 246 buffers for slew and capacitance and 213 for setup, most of
them on the long nets through the crowded east end.

Trial b: routability mode
-------------------------

Global placement with ``-routability_driven -routability_use_grt`` and the
stage's derating, with the density capped at 0.85, inflated the cells by
66% at its first check, which asked for a density of 1.10, and reverted::

    [INFO GPL-0051] Inflated area:              392896.906 um^2 (+66.24%)
    [INFO GPL-0079] New target density: 1.0956945
    [INFO GPL-0053] Target density 1.0957 exceeds the maximum allowed 0.8500.
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1012] Total routability artificial inflation: 0.00 (+0.00%)

and its timing-driven pass, whose buffers r07's trial b showed to be needed,
never ran (no GPL-0100 line). The trial was stopped in its clock tree stage.

Detailed routing
----------------

Detailed routing started from that route at 14 threads, after 54,432 decap
cells had filled the free sites. The router's own count of markers after
each iteration (``detail_route.log``)::

    iteration 0   198,385   32.2 minutes
    iteration 1   160,282   34.7 minutes
    iteration 2   148,129   33.3 minutes

r05's route, from a global route that the router had judged free of
overflow, left 35,598 after four iterations. At this rate the router would
not have converged within the session, and the run was stopped after
iteration 2, so that the session could land: a route that starts from
18,000 overflow at the east end is not the route to finish, and the next
run starts detailed routing only from a global route without overflow. The
marker report of each iteration was not written before the stop, so the
markers were not classified by place.

The floorplan goes back
-----------------------

The floorplan check of the placed layout (``make check-floorplan``), which
counts a pilot RAM's die-facing pin for the channel nearer to it, failed on
r08's placement::

    check_floorplan: FAIL north transmit channel: 63.5 um, 176 nets, 175 usable tracks, 5 met4 strap segments
    check_floorplan: FAIL south transmit channel: 63.5 um, 178 nets, 175 usable tracks, 5 met4 strap segments

and the new count had left the overflow where it was, so commit f8ce10c goes
back to r07's floorplan and its 150 um stage rows (transmit channel 74.98 um,
pilot gap 24.84 um), whose check passes (CI on f8ce10c). Run r09 carries
r07's floorplan with the clock tree's trunk placement. The east end's
crossing stays the open cause: the next floorplan has to give the pilot gap
and the transmit channel the width that their crossing nets and the stage
rows need, or take part of the crossing elsewhere.

What failed or went unchecked
-----------------------------

* The global routing figures of the first route are from the stage itself;
  the congestion classification is a scratch script over its report, and
  the crossing count a scratch script over the clock tree database.
* The antenna step of global routing was stopped by hand after 70 minutes,
  and the stage's second session run by hand on the repaired database, as
  the flow of commit 571a2f9 does; the make targets then went on.
* Detailed routing was stopped after iteration 2; the ECO stage, the final
  stage, the GDS and ``signoff run`` did not run on this layout. The
  figures of r05's full sign-off run stay the last measured.
