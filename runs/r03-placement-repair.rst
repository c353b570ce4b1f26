Placement with the port rows and slew repair
============================================

This run is the flow of commit 0c1c77a from synthesis through detailed
placement, 8 threads. Against r02 it keeps placement rows at the mouth of each
deskew gap, so that the configuration and test ports get their buffers at the
pins, and repairs slews again after legalization, which had moved cells up to
430 um and left about 100 slew and capacitance misses. Timing is at
ss_100C_1v60 in mode ``func`` with 5% derates, the specification's
uncertainty, ideal clocks and wires estimated from placement.

.. image:: r03-placed.png

Lines from the reports::

    floorplan: core 2035.96 x 1360.00 um, utilization 39.3%
    detail_place: final | 1 | 339 | 24 | 7 | 30 | +0.1% | -0.332 | ...
    clk_core, all endpoints             -0.377     -4.431    6308
    clk_core, register to register      -0.377     -2.723    6306
    clk_core, from inputs               -0.309     -1.708     703
    -0.377 u_cfg_regs.acq_length_q[5] -> u_datapath.g_detector[1].u_detector.detect_s3_q[13]
    -0.309 cfg_in_data[19] -> u_cfg_port

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - clk_core WNS, all endpoints (ns)
     - -1.208
     - -0.377
   * - from the configuration inputs (ns)
     - -1.208
     - -0.309
   * - ``dec_ready`` to the deskew (ns)
     - -0.616
     - better than -0.29 (not among the worst paths)
   * - register to register (ns)
     - -0.120
     - -0.377
   * - clk_core TNS (ns)
     - -10.4
     - -4.4
   * - lane clocks and clk_tx WNS (ns)
     - +1.98 or better
     - +1.77 or better
   * - placed area with macros (um2)
     - 2,117,905
     - 2,118,885

Worst path into the registers of each loop stage (``make stage-report``):

.. list-table::
   :header-rows: 1

   * - Loop cycle
     - Slack (ns)
     - Endpoint
   * - 0
     - +0.052
     - derotator output
   * - 1
     - -0.125
     - canceller tap products
   * - 2
     - -0.018
     - final decision
   * - 3
     - -0.377
     - detector, from ``ACQ_LENGTH`` through the reference select
   * - 4
     - -0.002
     - differential-mode error
   * - 5
     - -0.082
     - LMS gradient
   * - 6
     - +0.192
     - NCO phase
   * - 7
     - +1.215
     - cosine lookup
   * - 8
     - +0.110
     - tap rotation partial products

Findings
--------

clk_core is within 0.38 ns of closure at placement, inside the 5% of the
period (0.55 ns) that the trial placement needs, and every other clock has
more than 1.7 ns to spare. The worst path is the detector's reference select,
which starts at the ``ACQ_LENGTH`` register: the zero check of the
acquisition length decides between the pilot and the decision in the same
cycle as the product. A flag of a zero length, loaded with the register
itself, would take the 16-bit compare out of that path without changing the
function.

The pilot RAMs' configuration read pins drive 0.05 pF across the edge
channel against their 0.03 pF limit, because no row is left near them. A
commit that kept three rows beyond each macro's outer edge (40a0249) was
reverted: the power grid did not reach the tap cells of those rows, and the
grid stage stopped with PSM-0069 in a clean CI run. The load stays open for
the next floorplan change.

Not checked in this run: clock trees, hold, routing.
