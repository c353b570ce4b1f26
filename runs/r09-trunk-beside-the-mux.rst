Run r07's floorplan with the core clock's trunk held beside the mux
==================================================================

Run r09 places r06's netlist (the synthesis of run r08, from the same RTL)
in r07's floorplan with the flow of commit f8ce10c, whose clock tree holds
the mux and its trunk buffers on the free sites nearest to the pin and keeps
every tap in the band, and with commit 571a2f9's global routing, which
places antenna diodes only on a route without overflow. It ran at 8 threads
with ``make build/flow/global_route.odb``.

Placement
---------

Global placement repeated r07's to the figure::

    global_place: rows 947549 um2 hold 555738 um2 (58.7%), target density 0.69
    [INFO GPL-0107] Timing-driven: repair_design delta area: 34959.477 um^2 (+5.89%)

Detailed placement's repair ended at -1.96 ns (TNS -184.6 ns).

.. image:: r09-placed.png

The placed layout (``flow/image.tcl`` on ``place.odb``): the band between
the macro rows, the pilot gap west of the pilot RAMs, and the transmit
channel at the east edge with the two stages' rows at its ends, beside the
pilot RAMs.

Clock tree
----------

With the mux and the trunk held, the branches ended at 3.438 ns before
balancing, and the stage ended at -1.51 ns (TNS -153.7 ns) with hold at
+0.04 ns. The clock report on the stage's database with placement wires
(``make clock-report``)::

    clock     corner         sinks gates macros  ins min  ins max    skew  limits          result
    clk_core  ss_100C_1v60    4189   172     12    3.043    3.512   0.469  3.50 / 0.60     insertion
    clk_core  tt_025C_1v80    4189   172     12    1.690    1.982   0.292  3.50 / 0.60     ok
    clk_core  ff_n40C_1v95    4189   172     12    1.141    1.345   0.204  3.50 / 0.60     ok
    rxl_clk1  ss_100C_1v60     453     0      0    1.915    2.041   0.126  3.00 / 0.50     ok
    clk_tx    ss_100C_1v60     290     0      0    2.493    2.840   0.347  3.00            ok

The other lanes are within 1.82 ns and 0.10 ns at ss. Against r07 (3.052 to
3.535 ns) the tree gained 23 ps: in r07's floorplan the trunk buffers had
found room beside the mux, and the hold only makes that certain. The core
clock misses its insertion limit by 12 ps at ss.

Global routing
--------------

The stage's first route::

    met1            256012        159767           62.41%            12 /  1 / 2126
    met2            286320        193848           67.70%             1 / 10 / 5312
    met3            221216        118926           53.76%            10 /  1 / 1145
    met4            138043         52607           38.11%             1 /  3 / 1351
    Total           901591        525148           58.25%            24 / 15 / 9934

with the same pattern as r08: 4,393 vertical over the pilot RAMs and 1,303
over the deskew RAMs beside the pilot gap, nearly all in gcells without
capacity, and 1,916 in the band at the pilot gap's mouth.

Repair at global routing took setup from -2.99 ns to -2.23 ns (TNS
-222.1 ns) and hold to -0.39 ns, and added 257 buffers for slew and
capacitance and 490 for setup, with 2,336 cells resized. The incremental
route after it left 18,640 overflow, nearly twice the first route's, as in
r08 (10,489 to 14,679 after the incremental route, 18,395 after a full
one): the repair buffers land on the long nets of the crowded east end.
No antenna diodes were placed, since overflow was left.
The stage's second session routed every net again and repaired hold once
more::

    global_route: overflow 22539 left
    global_route: overflow 21880 left
    global_route: 873 antenna violations left on the guides after 1480 s

So the design after repair routes with twice the first route's overflow. The
first route of the clock tree database is not what detailed routing would
get: the next judgement of a floorplan is at the end of this stage, and the
repair at global routing has to keep its buffers off the crowded east end,
or the east end has to have the room for them.

What failed or went unchecked
-----------------------------

* Detailed routing did not run on this placement, because its global route
  is not free of overflow.
