Four rows beyond each pilot RAM, and hold chains on the routed layout
=====================================================================

Run r17's sign-off run missed setup in mode func by 0.773 ns at the pilot
RAM 1 read multiplexer beyond the macro, whose cells global routing had given
back their former sizes. This record has two runs on the RTL of commit
b43218c: run r18, the flow of commit d4c59cb with the fix of global
routing's legalization (cells keep their orientation), and run r19, with
four whole rows beyond each pilot RAM. Figures are at ss_100C_1v60 in mode
func unless noted.

Cause
-----

The floorplan kept three row heights from the keep-out beyond each pilot
RAM's outer edge, which hold two whole rows, since the span did not start on
a row. On run r18's placement (``place.odb``) the pin cells filled them::

    ROW_11_read    y = 40.80 um     127 cells   80.5% of the sites
    ROW_12_read    y = 43.52 um     127 cells   80.6%
    ROW_500_read   y = 1,370.88 um  130 cells   84.3%
    ROW_501_read   y = 1,373.60 um  131 cells   84.0%

A cell that setup repair upsizes there finds no room within 20 um, so the
legalization of global routing gives it its former size back (see
``legalize_changes`` in ``flow/global_route_common.tcl``). In run r18, 39 of
60 resized cells outside the band got their former sizes back.

Changes
-------

* ``flow/floorplan.tcl`` (545c3cd): the span beyond each pilot RAM starts
  on the first whole row after the keep-out and holds four whole rows. The
  edge channel beside the pilot RAMs stays 40.8 um deep, of which the rows
  take 10.9 um.
* ``flow/global_route.tcl`` (ab2acbf): the first global route of run r19
  stopped in ``repair_design`` with RSZ-3006 at ``net5428``, a 900 um scan
  clock net from a placement buffer to the tree's ``scan_clk_delay_4``,
  which is not to be touched. The scan clock delay cells are now free
  during ``repair_design`` and held again after it.
* ``flow/route_hold_find.tcl`` and ``flow/route_hold.tcl`` (42dbf00): with
  the ECO off, a stage after the orientation check extracts the routed
  wires, finds the endpoints under a 0.05 ns hold margin in mode shift at
  either corner, sizes a chain of up to four ``dlygate4sd3_1`` cells ahead
  of each (stopping where mode shift's setup slack would fall under 2 ns),
  builds each chain whose endpoint keeps 0.1 ns of setup in mode func,
  places the cells with every routed cell locked, and routes their nets
  again. A trial on run r19's global-route database, with global-route
  estimates in place of the extraction and without the route, planned two
  chains: ``u_lane_fifo1.mem_q[312]`` (SCD) from -0.982 to +0.096 ns with
  two cells, and ``u_cfg_port.pin_data_q[31]`` (D, +0.006 ns at ff) to
  +0.305 ns with one; the three cells moved at most 8.2 um when placed.

Global routing
--------------

Run r18: commit d4c59cb, 8 threads. Run r19: commits 545c3cd and ab2acbf,
6 threads. Both have overflow 0 at every step, in the func sessions and in
the shift session. From ``clock_tree.log``, ``global_route.log`` and
``global_route_timing.rpt``::

                                           r18                r19
    rows beyond the pilot RAMs             2 each             4 each
    rows / cells at global placement       1,119,499 / 561,482 um2 (50.2%)   1,124,774 / 561,570 um2 (49.9%)
    setup at the end of the tree stage     -0.54 ns           +0.03 ns
    setup before repair                    -1.035 (198)       -0.618 (127), TNS -18.661
    resized cells outside the band         60                 24
      keep their sizes / sizes given back  21 / 39            16 / 8
    diodes                                 4,335              4,389
    setup at the end of the func sessions  -0.217 (6)         -0.129 (3), TNS -0.166
    hold at the end, ss / ff               +0.183 / +0.051    +0.271 / +0.053
    slew violators at the end              321 (136 diodes)   187 (111 diodes)

Run r18's worst path at the end of the stage runs from
``u_pilot_ram1.rd_data_q[7]`` into detector 2, with 0.487 ns of clock skew
against it (launch 3.571 ns, capture 3.084 ns). Run r19's starts at
``u_pilot_ram0.rd_data_q[6]`` into detector 0.

.. image:: r19-global-route.png
   :alt: Run r19 at the end of global routing, with four rows beyond each pilot RAM

Mode shift in the shift session::

                                    r18                  r19
    hold before repair, ss / ff     -0.154 (9) / -0.250 (28)     -1.054 (108) / -0.550 (159)
    hold after repair, ss / ff      -0.019 (1) / -0.083 (1)      -0.983 (1) / -0.386 (1)

Run r19's shift mode starts much worse. Its ``repair_design`` buffered the
scan clock nets once the delay cells were free (``wire7317``, a buf_16
ahead of ``scan_clk_delay_4``), and the tree stage had balanced the scan
clock's domains before those buffers. Lane 1's scan clock reaches
``u_lane_fifo1.mem_q[312]`` at 7.05 ns at ss, 1.8 ns after the core
register that ``scan_in[8]``'s budget counts from (5.23 ns), and the hold
repair left that endpoint at -0.983 ns (RSZ-0064). The hold chains on the
routed layout are meant for such endpoints. Keeping the scan clock nets
themselves out of ``repair_design`` (dont_touch on the nets, not only on the
delay cells) would keep the tree stage's balance; it was not run.

Run r18's detailed routing was started at 9 threads beside run r19's global
routing and stopped in its second iteration (83,376 markers after iteration
0), when run r19 was chosen for its setup and slew at the end of global
routing.

Detailed routing of run r19
---------------------------

First round, 14 threads (``detail_route_round1.log``)::

    iteration   0       1       2       3       4       5      6      7      8
    r19         88,232  69,720  67,288  25,231  10,986  6,088  3,907  2,757  2,043
    r17         84,762  65,568  62,451  22,494  9,010   4,621  2,875  2,043  1,539

    r19 iterations 9 to 20: 1,601 815 478 262 214 157 143 104 190 55 25 13

The second round (14 threads, three retries after DRT-1231 at reset pins of
the canceller's ``acc_q_q`` flops, each of which starts the router again)
ended after iteration 24 with 138 markers (99 shorts, 37 met1 and met2
spacing faults, 2 min-hole, most in the band at x = 1,100 to 1,600 um) and
437 nets over their antenna ratio, so the antenna rounds did not run::

    60 178 272 185 185 149 149 148 148 147 147 147 147 147 147 147 147 147 147 147 142 139 138 138 138 138 138

The routed stage
----------------

The orientation stage found no cell in another row's orientation. Its
first run stopped on ``return`` outside a procedure in that case; it ends by
``exit`` since commit 36b9631 (so do both ends of the hold-chain stage that
write the database unchanged).

The hold-chain stage (8 threads for the extraction, 14 for the route)
extracted the routed layout in 36 s and found three endpoints under the
0.05 ns margin in mode shift::

    u_lane_fifo1.mem_q[312]/SCD          -0.800 (ss)  -0.284 (ff)   2 cells, to +0.311 ns
    u_tx_pipe.stage2_q[84]/SCD           -0.143 (ss)  +0.006 (ff)   1 cell,  to +0.223 ns
    g_detector[3].detect_s3_q[16]/SCD    +0.039 (ff)                1 cell,  to +0.379 ns

All three are scan inputs, untimed in mode func, so the four cells were
built. They moved at most 8 um when placed, and the route of their three
nets reworked the regions of the second round's markers too: 46 5 6 2 2 2 2
1 1 1 1 0 markers after iterations 0 to 11, 559 s, with 437 antenna nets
left.

.. image:: r19-routed.png
   :alt: Run r19's routed layout after the hold-chain stage

The final stage's timing on the nominal extraction (``final_timing.rpt``),
mode func::

    slow   setup   -1.181 ns   TNS -97.413 ns   206 endpoints
    slow   hold    +0.222 ns
    fast   setup   +2.660 ns
    fast   hold    +0.053 ns

The worst paths run from the input port ``dec_ready`` through its port
buffer and the hold buffer ``hold7690`` (``dlygate4sd3_1``, 1.344 ns at ss)
into the deskew lanes' state select. ``hold7690`` is absent from
``global_route_func.odb`` and present in ``global_route.odb``: the shift
session's hold repair put it there, in mode shift, where ``dec_ready`` has
another budget, and no session timed mode func's setup after it. The end of
the func sessions (-0.129 ns) does not include it. The shift session's hold
repair must keep mode func's setup, for example by timing mode func after it
and taking out the delay cells that break it, or by holding the func-critical
port nets out of it; neither was run.

Sign-off run
------------

``signoff run signoff/gannat_cpr.toml -j 8 --record`` on commit 36b9631's
results (1,395 s), with the pending rows of run r17::

    SIGNOFF OPEN gannat_cpr (not signed off): 23 passed; open: antenna, slack, clocks,
      electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  routing, drc (density not checked), lvs
    OPEN  slack    setup/func/ss_100C_1v60: -1.4066 ns, dec_ready to
                   u_deskew.g_lane[2].u_deskew_lane.rd_addr_q[1]/D; 336 of 13516 endpoints miss,
                   by 146.6 ns in all
    OPEN  antenna  437 nets
    OPEN  clocks   port_skew/func/ss/clk_core 0.541 ns (at most 0.5), 46 of 569 port registers;
                   clock slew 203.99 ps at tt on 86 pins
    OPEN  electrical  slew at 1,455 pins at ss (worst the rst_core_n diodes, 1.54 ns);
                   capacitance at 8 pins (u_pilot_ram0 dout1[13], 45.58 fF against 27.56 fF)
    OPEN  goals    die_area_um2 2.9934e+06 (at most 2.78e+06)
    figures: cell_area_um2=6.3884e+05 power_mw=137.05 wire_length_um=3.5513e+06 hold_slack_ns=0.064

Worst slack of each mode and corner (``timing/MODE/CORNER/sta.tsv``)::

                 setup (ns)   hold (ns)
    func  ss     -1.407       +0.227
    func  tt     +1.934       +0.111
    func  ff     +2.681       +0.064
    shift ss     +2.607       +0.406
    shift tt     +3.246       +0.149
    shift ff     +3.531       +0.064

Against run r17: hold in mode shift is met at every corner (r17: -0.121 ns
at ss, -0.013 ns at ff), capacitance falls from 66 to 8 pins and slew from
1,596 to 1,455, the antennas from 447 to 437 nets. Setup is worse by the
shift session's hold buffer on ``dec_ready``, and the port register skew of
``clk_core`` now fails. The own checks were not run on this layout.
