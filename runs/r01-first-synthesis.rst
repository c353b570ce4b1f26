First synthesis and the canceller size
======================================

The first full-size synthesis ran on the RTL of commit 17bf4aa with the
flow's synthesis script of that day (Yosys with ``read_slang``, flattened,
flops mapped to the slow-corner Liberty, ABC mapping for delay against
8.0 ns). ``CANCEL_TAPS`` was set to 2, 3 and 4 in turn. A fourth run kept 3
taps and used ABC's default script with the same delay target, to see how
much of the count comes from the mapping rather than the RTL.

.. list-table::
   :header-rows: 1

   * - Taps
     - ABC script
     - Cells
     - Of them buffers
     - Flops and clock gates
     - Standard-cell area (mm2)
   * - 2
     - delay
     - 97,822
     - 3,997
     - 6,021
     - 0.58
   * - 3
     - delay
     - 117,691
     - 4,766
     - 6,614
     - 0.69
   * - 4
     - delay
     - 124,753
     - 4,972
     - 6,808
     - 0.73
   * - 3
     - default
     - 63,934
     - 4,400
     - 6,133
     - 0.50

The areas leave out the six macros (1.52 mm2). Excerpt of the statistics at
3 taps with the delay script::

    117691  2.21E+06 cells
     27037  sky130_fd_sc_hd__nand2_1
     13131  sky130_fd_sc_hd__inv_1
     11730  sky130_fd_sc_hd__nor2_1
      9170  sky130_fd_sc_hd__xor2_1
      4110  sky130_fd_sc_hd__dfxtp_1

Findings
--------

Every count is far above the requirement's estimate of 39,000 cells. The
delay script maps almost everything to two-input gates and inverters, so it
counts about 1.8 times the cells of the default script for 1.4 times the
area. The plan's estimates (43,100, 51,600 and 54,100 cells) assumed larger
cells.

``CANCEL_TAPS`` stays at 3. The rule of the plan would pick the setting whose
count is nearest 39,000, which is 2, but 2 taps leave one of the three
interfering streams of every victim uncancelled, and the requirement has
each stream subtract the other three. Among the settings that meet the
function (3 and 4), 3 is nearest. The corrected planned size is the count at
3 taps. It is recorded in the specification.

Timing of the two netlists before placement at ss_100C_1v60 (no wires, 5% derate,
0.334 ns uncertainty): the delay-mapped netlist has +1.49 ns on its worst
data pin (a canceller stage-1 register). The default-mapped netlist is not
buffered, and its high-fanout selects leave it 12 ns short before repair, so
the two cannot be compared before placement.

Not checked in this run: timing with wires, scan flops and clock gates in
place. These come with the first placement.
