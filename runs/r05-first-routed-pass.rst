First routed pass and full sign-off run
=======================================

This run carries the design from its r04 placement through scan stitching,
the designed clock tree, global routing with timing repair and antenna
diodes, four iterations of detailed routing, fill, extraction and the GDS,
and then runs the whole sign-off (``make signoff``: ``signoff run`` in modes
``func`` and ``shift``, then the project's own checks). It was meant to
reach the GDS however dirty the result, so that every class of violation is
known. It did, and the result is dirty: the layout is not routed clean and
setup misses by 4.2 ns at the slow corner.

The RTL and the stages up to placement are those of commit 68cd549 (run
r04); synthesis, floorplan, grid, scan flops and placement were not redone,
because their inputs are unchanged. The stages from scan stitching on ran at
commits 20062f5 (stitching), 05f7514 and 57eb70e (routing) and 813cbea
(final), with 8 threads up to global routing and 14 from detailed routing
on. The sign-off run was recorded at commit 80f1b78, whose only change is
the list of crossings.

.. image:: r05-routed.png

Scan chains and clock tree
--------------------------

The stitching stage now keeps flops that launch a crossing off the chain
ends, so chain 10 ends on ``u_lane_fifo3.overrun_holdoff_q[0]`` in place of
the lane 3 write pointer bit that r04 ended it on. The chains hold 570
flops (seven in ``clk_core``), 453 (one in each lane domain) and 290
(``clk_tx``), with 7.8 to 14.9 mm of links each. The clock tree stage gave
the same figures as in r04: setup -0.15 ns (TNS -0.27 ns) and hold +0.04 ns
with placement wires.

Global routing
--------------

The stage routes, repairs slews, setup and hold with global-route
parasitics, adds antenna diodes, and then, in a second session, routes
every net again and repairs hold once more. The first attempt at this run
stopped after an hour, at the end of the repair: the diodes did not fit
near their pins (DPL-0036), and after that failure ``estimate_parasitics``
stopped with EST-0104, because the router's and the estimator's
incremental state did not survive it. The stage now writes its database after the diodes, and a
fresh session does the rest (05f7514). From the stage's report::

    Timing after global routing, before repair
    slow     setup      -5.226    -2369.686       2019
    fast     hold       -0.107       -0.397         12
    Timing after repair and antenna diodes
    slow     setup      -2.573     -468.668        762
    slow     hold        0.217        0.000          0
    fast     hold        0.052        0.000          0
    Overflow left after global routing: 142, after repair: 211,
      after antenna diodes: 157, at the end: 157
    global_route: 498 antenna violations left on the guides

Detailed routing did not start with no overflow and with timing nearly met,
as the flow's rule asks; it started so that the rest of the flow and the
sign-off could be measured.

Detailed routing
----------------

The router ran four iterations at 14 threads in 97 minutes::

    [INFO DRT-0199]   Number of violations = 113236.
    [INFO DRT-0199]   Number of violations = 90697.
    [INFO DRT-0199]   Number of violations = 87391.
    [INFO DRT-0199]   Number of violations = 35598.

The marker report lists at most 10,000 markers of a kind, so the stage's
own count read 20,130 (now taken from the router's figure, bb4f2e1). Of the
listed markers 16,950 are on met1 and 2,766 on met2; by kind, shorts and
metal spacing. They spread over the whole band, 100 to 600 in every 100 um
square between y = 450 and 900 um, and not in the channels. Global routing
showed no overflow in the band, so the band's met1 and met2 are fuller than
the router's light derating (0.15 on met1 and met2) lets global routing
see. The antenna rounds ran only on a clean route, so none ran, and 520
nets break a ratio.

The final stage renamed 191 nets that the clock tree stage had named like
their driving buffers (``clk_core_centre_east`` and the delay cells), which
Verilog does not allow: the first sign-off run stopped reading the final
netlist on them. The routed layout with the nominal extraction rules, from
the final stage::

    slow     setup      -3.412     -646.944        768
    slow     hold        0.172        0.000          0
    fast     setup       1.187        0.000          0
    fast     hold       -0.027       -0.058          4

Sign-off run
------------

``signoff run signoff/gannat_cpr.toml --record`` at commit 80f1b78 (the
first run, inside ``make signoff``, gave the same results but had no
crossing entries, so crossings failed there on 1,664 unlisted crossings).
Its verdict is ``SIGNOFF OPEN``: routing, antenna, drc, lvs, slack, clocks,
electrical, constrained and exceptions fail, each listed in
``signoff/pending``, and 20 checks pass: design, size, bench, coverage, mutants, gatesim on the
synthesized and the final netlist, equiv, rtl, structure, crossings,
placement, macros, grid, power, ir, corners, parasitics, sdc and goals.
The run wrote ``runs/signoff.csv``; it took 44 minutes at ``-j 8``, most of
them in the kit's DRC deck.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - 29,328 markers from the router's checker: met1 short 15,636, met1
       spacing 9,535, met2 spacing 1,811, met2 short 1,767, met3 282 and 181,
       cut spacing and others 131
   * - drc
     - 8,406 violations of the kit's deck: m1.2 6,404, m2.2 1,326, m1.7 253,
       m3.2 172, ct.2 114 and 137 others; density not checked; 45 minutes
   * - lvs
     - 1,334 shorts at the router's markers; two wires touch the inner met2
       of ``u_pilot_ram1`` at x = 1,919.35 um
   * - antenna
     - 520 nets, the worst at a ratio of 1,331 against 400 on met3
   * - slack
     - setup -4.20 ns at ss_100C_1v60 in func (986 of 12,502 endpoints, TNS
       -891.6 ns), +0.067 ns at tt, +1.83 ns at ff; output setup -4.00 ns
       at ``cfg_in_ready``; hold in func +0.033 ns at worst; hold in shift
       -2.51 ns at ss, -1.47 ns at tt and -0.96 ns at ff (133 endpoints) and
       -0.54 ns at ``scan_out[8]``
   * - clocks
     - clock slew at tt 793 ps on 165 of 6,092 clock pins (limit 150 ps);
       port register skew on ``scan_clk`` in shift 1.80 ns (limit 1.2 ns)
   * - electrical
     - slew over 1 ns at 7,077 pins at ss (worst 4.92 ns), 146 at tt; input
       capacitance on ``cfg_in_data`` up to 668 fF against 353 fF, SRAM
       ``dout0`` pins up to 107 fF against 27.6 fF
   * - constrained
     - ``scan_in`` and ``scan_out`` have no input or output delay in func
   * - exceptions
     - the false path to ``scan_out`` matches no path in func, because
       ``scan_out`` has no output delay there
   * - power
     - 131.3 mW on the bench's workload at 11.111 ns: internal 64.4,
       switching 36.8, leakage 0.09, clock 17.0, macros 57.1 mW (with 5 mW
       for each SRAM; an estimate, since the SRAM views are typical only)
   * - ir
     - 0.05% (0.90 mV) on each rail, fed over the 51 met5 pin shapes of each
       supply (limit 3%)

The worst setup path starts at ``u_cfg_port.count_zero_q``, whose output
runs through four buffers on long wires (one of them 2.35 ns) before the
configuration slot logic, and the capturing flop's clock arrives 0.43 ns
before the launching flop's. The worst path at global routing
was the detector's compare in loop stage 3, a chain of 40 two-input gates.
The shift hold misses are checks at the functional inputs of the core-side
synchronizer flops of the lane FIFOs: in shift both domains run on
``scan_clk``, the launch comes through a lane tree at 3.48 ns and the
capture through the ``clk_core`` tree at 6.97 ns (lane 0, slow corner). The
flow repairs hold in func and with the scan enable freed, not in shift.

The project's checks
--------------------

* Floorplan check on ``final.def``: PASS but for the starting utilization
  (pending); placed utilization 48.6% of the core outside the macros.
* Scan shift simulation of the final netlist: PASS, 826 bits through each
  of the 12 chains, 9,912 bits checked.
* Gray report with the final SPEF (slow corner, propagated clocks): PASS,
  all eight buses within 0.25 ns of spread and 1.04 ns of delay; the lane 3
  write bus, which missed in r04, has 0.234 ns and 0.944 ns.
* Clock report with the final SPEF::

    clk_core  ss_100C_1v60    4002    69     12    3.809    5.076   1.267  3.50 / 0.60     insertion, skew
    clk_core  tt_025C_1v80    4002    69     12    2.152    2.998   0.845  3.50 / 0.60     skew
    clk_core  ff_n40C_1v95    4002    69     12    1.452    2.123   0.671  3.50 / 0.60     skew
    rxl_clk1  ss_100C_1v60     453     0      0    1.813    1.924   0.111  3.00 / 0.50     ok
    clk_tx    ss_100C_1v60     290     0      0    1.799    1.895   0.096  3.00            ok

  The lane trees stay within 1.93 ns and 0.15 ns, ``clk_tx`` within
  1.90 ns. ``clk_core`` misses at every corner with extracted wires.
  The report first failed, correctly, because it read ``route.odb``, whose
  net names differ from the SPEF's; it now reads ``final.odb``.
* Four-state simulation: PASS, no control output unknown in 4,984 core
  cycles.

What the next run changes
-------------------------

* Routing: the band's met1 and met2 are the limit. Global routing should
  see them as they are: with 0.3 on met1 and met2 (a trial on the r04 tree)
  it overflowed over the south-east macros and at the band's east end, but
  not in the rest of the band. The placer should
  leave the router room in the band, for example by padding the smallest
  cells. Synthesis maps to two-input gates (21,802 ``nand2_1``, 10,363
  ``inv_1``), so the netlist has about twice the nets that a mapping with
  larger gates would give.
* Timing: the configuration port's logic and its port registers lie far
  apart; the count-zero flop and the cone behind it should be placed with
  the slot registers. The detector's compare needs a faster structure.
* Constraints: ``scan_in`` and ``scan_out`` need port budgets in func, and
  the shift hold between lane and core trees on ``scan_clk`` needs repair
  in shift with the trees as built.
* The clock tree: ``clk_core`` takes 2.5 ns before the gates at the slow
  corner with extracted wires; the trunk needs a stronger driver than the
  mux and fewer stages.
* Antenna rounds need a clean route first.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - stage reached
     - global routing
     - GDS and full sign-off
   * - setup WNS at global routing after repair (ns)
     - -2.39 (first attempt, not kept)
     - -2.57
   * - global-route overflow at the end
     - 0
     - 157
   * - router markers after detailed routing
     -
     - 35,598 (router), 29,328 (sign-off's checker)
   * - DRC violations (kit deck)
     -
     - 8,406
   * - setup WNS, extracted, ss (ns)
     -
     - -4.20 (TNS -891.6)
   * - hold WNS, extracted, func / shift (ns)
     -
     - +0.033 / -2.51
   * - clk_core insertion and skew, ss (ns)
     - 4.00, 0.78 (placement wires)
     - 5.08, 1.27 (extracted)
   * - placed cell area (mm2)
     -
     - 0.642
   * - power (mW)
     -
     - 131.3
   * - IR drop
     -
     - 0.05%
