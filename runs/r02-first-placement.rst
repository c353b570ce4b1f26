First placement
===============

The flow ran from synthesis through detailed placement on commit 5681a9e
(``make place stage-report``, 6 threads): synthesis, the floorplan computed
from the synthesized area, the power grid, scan flops in place of every flop,
timing-driven global placement with design repair, setup repair with wires
estimated from placement, and legalization. Timing is at ss_100C_1v60 in mode
``func`` with 5% derates, the specification's uncertainty and ideal clocks.

.. image:: r02-placed.png

Two earlier placements of the same floorplan showed the causes:

* ``dec_ready`` to the deskew line counts was 2.14 ns short. The read strobe
  follows ``dec_ready`` (5.0 ns input delay) through ``advance_next``, and it
  entered a 10-bit add and subtract. Commit 0ae8db0 forms the next count and
  read address for both values of the strobe and selects with it last.
* Global placement sizes nothing for setup. The worst register paths ran
  through ``nand2_1`` and ``a21boi_0`` cells of 0.6 to 0.8 ns each. Commit
  3b9fde0 runs ``repair_timing -setup`` before legalization, which took the
  first placement from -2.14 to -0.43 ns in 51 s.

Lines from the reports::

    floorplan: core 2035.96 x 1360.00 um, utilization 39.3%
    detail_place: final |  1 | 311 | 25 | 6 | 17 | +0.1% | -0.477 | ...
    clk_core, register to register   -0.120     -2.188    6306
    clk_core, from inputs            -1.208     -8.210     703
    -1.208 cfg_in_data[17] -> u_cfg_port.error_q
    -0.616 dec_ready -> u_deskew.g_lane[1].u_deskew_lane.rd_addr_q[2]

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
   * - clk_core WNS, all endpoints (ns)
     - -2.143
     - -1.208
   * - clk_core WNS, register to register (ns)
     - -1.699
     - -0.120
   * - clk_core TNS (ns)
     - -339.2
     - -10.4
   * - lane clocks and clk_tx WNS (ns)
     - +2.00 or better
     - +1.98 or better
   * - synthesized cells
     - 82,919
     - 79,501
   * - starting utilization
     - 40.0%
     - 39.3%

Worst path into the registers of each loop stage (``place_stages.rpt``):

.. list-table::
   :header-rows: 1

   * - Loop cycle
     - Slack (ns)
     - Endpoint
   * - 0
     - -0.046
     - cross-path tap rotation output
   * - 1
     - -0.105
     - canceller tap products
   * - 2
     - -0.009
     - final decision
   * - 3
     - -0.120
     - detector (from ``ACQ_LENGTH`` through the reference select)
   * - 4
     - -0.052
     - differential-mode error
   * - 5
     - -0.073
     - LMS gradient
   * - 6
     - +0.093
     - NCO phase
   * - 7
     - +0.426
     - sine lookup
   * - 8
     - +0.063
     - tap rotation partial products

Cycle 9 loads the stage-0 registers, so it has no registers of its own.

Findings
--------

Every register path of the loop is within 0.12 ns, inside the 5% of the
period (0.55 ns) that the trial placement needs. Two input paths are not.
The configuration inputs arrive 6.1 ns after the clock and the header check
of ``cfg_port`` (opcode, zero count, last flag) reaches ``error_q`` and
``in_ready_q`` 1.21 ns late. The ``dec_ready`` path to the deskew read
addresses is still 0.62 ns short, through the enable of the address
registers. Both need RTL changes: a registered input stage on the
configuration stream (with a skid entry, since ``cfg_in_ready`` is
registered) and a shallower strobe path in the deskew. They are left for the
next run.

The starting utilization is 39.3% against 45%, because the macro row needs
more width than 45% at 1.5:1 gives (see the specification's Floorplan
section). It is listed in ``signoff/pending``.

The Gray report on this placement (``make gray-report``, wires estimated
from placement, ideal clocks) gives 0.933 ns of delay and 0.255 ns of spread
at worst over the eight buses, against 4.0 and 1.0 ns.

Not checked in this run: clock trees, hold, routing, and the early sign-off
on this database (CI runs it on the global placement).
