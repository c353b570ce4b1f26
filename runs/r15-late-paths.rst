Register-transfer changes for the routed setup misses
=====================================================

Run r14's routed layout missed setup at ss_100C_1v60 in three classes of
path that the layout flow cannot repair: the LMS gradient (product and sum in
one cycle) with the canceller's cycle 2, the loops' proportional products and
integrators behind the gain registers together with the detector, and
``dec_ready`` through ``advance_next`` into the deskew read addresses and the
NCO clock gate, which takes its clock about 1.3 ns early. This run compares
the synthesized netlist of commit 2e35bcf with that of commit a74ee71. No
layout was built from the new RTL.

Cause
-----

The synthesis script maps with ABC, which times every input and flip-flop
output from zero. It therefore saw nothing late in ``dec_ready`` and folded
the read strobe into the counters as a carry input, so the strobe passed a
ripple chain of about ten gates after its 5.0 ns budget:

::

    5.703 v _083034_/Y (nand3_1)          ram_rd_en
    6.081 v _083035_/X (clkbuf_1)
    6.316 ^ _083347_/Y (nor2_1)           ... eight nor2 and inv stages ...
    8.849 ^ u_deskew.g_lane[3].u_deskew_lane.count_q[9]/D

In the datapath classes about 2 ns of each path was spent before the first
gate of logic: a set flip-flop of the gain register (1.07 ns clock to
output) or the encoded aggressor level, followed by ABC's buffer chains to
the 20 to 56 row bits that the bit selects.

Fix
---

* Every register and enable behind the read strobe, and the skid buffer's
  word enables, take two precomputed next values, and ``late_mux`` (a kit
  multiplexer) selects with ``dec_ready`` at the last gate.
* The canceller's cycle 2 and the LMS gradient are carry-save rows with a
  prefix adder. The gradient takes its Booth digits from cycle 4 in copies
  that drive ten bits each.
* Each mantissa bit of a gain gates one row of its product. The register
  file keeps four copies of the mantissas, which reset to zero, and the
  filters' proportional pairs are added directly into the cycle-5 steps.
* The detectors' reference select is registered whole.

Results
-------

Arrival from launch on the synthesized netlist, OpenSTA at ss_100C_1v60 with
the SRAMs' run-time views, ``constraints/func.sdc``, ideal clocks and no
wires (a ``dec_ready`` path includes its 5.0 ns input budget):

.. list-table::
   :header-rows: 1

   * - Path
     - 2e35bcf (ns)
     - a74ee71 (ns)
     - Gain (ns)
   * - aggressor to ``gradient_*_s5_q``
     - 8.492
     - 7.423
     - 1.07
   * - tap pair to the final decision, cycle 2
     - 8.078
     - 7.247
     - 0.83
   * - gains to ``prop_a_s5_q``, ``prop_b_s5_q``, ``prop_dm_s5_q``
     - 8.985
     - 7.874
     - 1.11
   * - gains to the frequency integrators
     - 8.833
     - 7.849
     - 0.98
   * - into ``detect_s3_q``, worst
     - 8.904
     - 8.366
     - 0.54
   * - ``u_pilot_ram*.rd_data_q`` to ``detect_s3_q``
     - 8.255
     - 7.848
     - 0.41
   * - ``dec_ready`` to the deskew read addresses and counts
     - 8.849
     - 6.539
     - 2.31
   * - ``dec_ready`` to the NCO clock gate's enable
     - 8.203
     - 5.895
     - 2.31
   * - ``dec_ready`` to the NCO phases
     - 8.369
     - 6.669
     - 1.70
   * - ``dec_ready``, worst endpoint (``count_q`` before, the skid buffer after)
     - 8.849
     - 7.615
     - 1.23
   * - ``clk_core``, worst endpoint (LMS taps from ``lms_step``)
     - 9.081
     - 9.228
     - -0.15

ABC recovers area on every path up to its target, so part of each gain in
the datapath classes is hidden on this netlist. A second pair of syntheses
with the same script and an ABC target of 6.0 ns instead of 8.0 ns (the same
cells, sized harder) shows how much the logic itself became shorter:

::

    path (ns)                            2e35bcf   a74ee71   gain
    aggressor to the gradient            8.245     6.919     1.33
    tap pair to the final decision       7.476     6.977     0.50
    gains to the proportional steps      8.676     7.420     1.26
    gains to the integrators             8.470     7.287     1.18
    into detect_s3_q, worst              8.208     7.393     0.82
    pilot rd_data_q to detect_s3_q       7.714     6.944     0.77

The netlist has 78,029 cells against 79,938, and 493,403 um2 of standard
cells against 497,287 um2. It has 110 more flip-flops (the digit and
mantissa copies) and 217 more two-input multiplexers.

The testbench passes all ten runs with unchanged figures (loop latency 7,
round trip 9, drain 1,000), and so does the four-state simulation.

Open
----

Only the ``dec_ready`` class gains the 1.5 ns that run r14's misses need on
this netlist. ABC sizes every path to its 8.0 ns target, so the other gains
rest on logic depth, which the layout flow's repair can use. A layout and a
sign-off run of the new RTL, gate-level simulation, mutants, coverage and
equivalence were not run. The datapath unit bench
(``tests/unit/datapath``) still connects the datapath's earlier ports, and
the Size and timing figures in the specification were not regenerated.
