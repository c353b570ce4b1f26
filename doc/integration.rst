Gannat-CPR integration notes
============================

``gannat_cpr`` reaches the modem's top level as one hard macro. It takes the
four lanes from the fronthaul PHY on the west edge, hands the decoder stream
out on the east edge, takes configuration packets, ``clk_core`` and
``rst_core_n`` on the south edge, and passes the 144-bit transmit bus from
the south edge to the north edge through two ``clk_tx`` stages.

The hand-off views are built from run r24, which puts an RTL change into the
routed layout of run r21 and keeps its cells, pins and outline. The generated
tables come from run r24's views, and every other figure names its run. A
figure of run r21 was not measured again on run r24. Run r24's layout is not
signed off. Its whole sign-off run (``signoff/gannat_cpr_eco.toml``) ended in
``SIGNOFF OPEN``, with 25 groups passing, frozen, routing, DRC and LVS
among them. Setup in mode ``func`` misses by 0.703 ns at ss on 43 of 13,843
endpoints, on run r21's paths from the pilot RAM read registers into the
detectors, while hold is met in both modes at every corner. 455 nets break
an antenna rule, the clock slew at tt reaches 185 ps on 106 pins, the slew
exceeds 1 ns at 2,018 pins at ss and the capacitance its limit at 14 pins,
and the die area is over its goal. The views therefore serve to build and
test the integration, not to tape out. The run record "The stall and flush
faults, as an RTL change on run r21's routed layout" gives the change and its
figures, and ``signoff/pending`` lists every open item.

Hand-off views
--------------

You build the views from the changed layout (``make eco-layout`` leaves it in
``build/eco``) with::

    make handoff ROUTED=$PWD/build/eco HANDOFF_RUN=r24

Build the views without ``-j``. On run r16 a build with ``make -j 3`` failed
the check of mode ``func`` at ss once, without a message that names the
cause, and the same check passed when it ran alone. The cause was not found.
``HANDOFF_RUN`` names the run in the pin table. None of the views is kept in
the repository.

The target only reads the folder that ``ROUTED`` names (``build/flow`` by
default) and writes into ``build/handoff`` (``HANDOFF_DIR`` chooses another
folder). It fails when a view cannot be built or a timing model disagrees
with the flat block. On run r24 each extraction took 27 to 30 s, and the
whole build with ``HANDOFF_THREADS=3``, beside a sign-off run, took 814 s.
``SHA256SUMS`` in the folder lists every view.

Run r24's views were written and checked in one build.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``gannat_cpr.gds``
     - the layout that sign-off checks, a copy of the flow's ``final.gds``
   * - ``gannat_cpr.lef``
     - abstract: outline, signal pins on met2 and met3, supply pins on met5,
       obstructions
   * - ``gannat_cpr_MODE_CORNER.lib``
     - Liberty timing model for mode ``func`` or ``shift`` at ss_100C_1v60,
       tt_025C_1v80 and ff_n40C_1v95
   * - ``gannat_cpr_CORNER.spef``
     - parasitics of each corner
   * - ``gannat_cpr.v``, ``gannat_cpr_pg.v``
     - final netlist without and with supply pins (the second keeps fill,
       decap and tap cells)
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of both modes, as sign-off uses them
   * - ``gannat_cpr_pins.rst``
     - the pin table below
   * - ``gannat_cpr_gray.txt``
     - the per-bus Gray pointer report

The SPEF of a corner is extracted with the kit's rules for it (maximum RC at
ss, nominal at tt, minimum at ff) and the kit's via resistances, as sign-off
extracts. The GDS of run r24's views is a copy of the one that its sign-off
run checked, and the SPEFs were extracted again by the target. The netlist is a copy of the flow's ``final.v``. Sign-off reads the
routed database instead, so the netlist has no sign-off checksum to compare
with. The constraints source ``/opt/signoff/sdc.tcl`` for the port budgets
against the mean clock arrival. You need that helper only to time the block
flat.

Outline and pins
----------------

The block is a rectangle of 2,112.32 um by 1,417.12 um in runs r21 and r24, with its
long side east-west. Its area of 2,993,411 um2 is 7.7% over the goal of
2,780,000 um2, because the floorplan sizes the core at 38% starting
utilization so that the band between the macro rows can be routed. The pin
table holds for orientation N, in which the lanes face the PHY on the west
and the decoder stream faces east.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - met3, 2.72 um pitch
     - lanes 3 to 0 from south to north, each with its data, marker, valid,
       reset and clock
   * - east
     - met3, 2.72 um pitch
     - ``dec_data``, ``dec_ready``, ``dec_valid``
   * - south, at x = 699 to 767 um
     - met2, 0.92 um pitch
     - configuration stream, ``clk_core``, ``rst_core_n``
   * - south, at x = 1,952 to 2,085 um
     - met2, 0.92 um pitch
     - ``tx_in``, ``clk_tx``, ``rst_tx_n``
   * - north, at x = 721 to 745 um
     - met2, 0.92 um pitch
     - ``scan_in``, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_out``
   * - north, at x = 1,952 to 2,084 um
     - met2, 0.92 um pitch
     - ``tx_out``, with bit k straight above ``tx_in`` bit k

The abstract of run r24 has 633 signal pins and obstructs the wells, li1 and
met1 to met4 over the whole outline, so you route to the pins from outside it.
Met5 belongs to the top. The block uses it only for its supply pins, 51
horizontal straps of ``VDD`` and 51 of ``VSS``, 1.6 um wide at a pitch of
27.2 um, running from x = 10.12 um to x = 2,102.2 um. You can route met5 between
them. The flow's ``flow/handoff_lef.tcl`` checks this on every abstract it
writes.

Pin order
~~~~~~~~~

.. include:: integration_pins.rst

Clocks
------

Each clock enters at its own pin and reaches its tree through a
``clock_mux`` that selects ``scan_clk`` in test mode. All clocks are
asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Registers
   * - ``clk_core``
     - 11.111
     - the core, the read sides of the lane FIFOs and the six SRAMs
   * - ``rxl_clk0`` to ``rxl_clk3``
     - 9.999
     - the write side of lane k's FIFO
   * - ``clk_tx``
     - 10.000
     - the two transmit pass-through stages
   * - ``scan_clk``
     - 40.000
     - every register, in mode ``shift`` only

Except for the lanes, whose inputs are timed against the lane clock at the
pin, the port budgets count from the mean clock arrival at the block's
registers and not from the clock pin. Your clock tree must therefore reach
each clock pin of the block early by the block's insertion delay, so that the
block's registers and the top's registers on the same clock see the same edge.
The table gives the insertion from the pin to the earliest and the latest
sink, as the timing models state it (``min_clock_tree_path`` and
``max_clock_tree_path``, rising edge, without derates). Balance to the mean of
the two.

.. include:: integration_clocks.rst

Two sources give the insertion, and they count differently. The models (the
table above) take their own sinks and carry no derate. The project's clock
report (``make clock-report``) times the trees on the hand-off SPEFs with the
constraints' derates and input driver, counting 4,561 ``clk_core`` sinks with
177 clock gates and the 12 SRAM clock pins. In run r21's models the
``clk_core`` tree spreads by 0.839 ns at ss, and the clock report gives 3.113
to 3.993 ns and a skew of 0.880 ns at ss (0.556 ns at tt, 0.367 ns at ff).
In run r24's models it spreads by 0.841 ns at ss. On run r24 the clock report
ran on the final stage's own extraction, not on the hand-off SPEFs. It counts
4,576 sinks, with the 15 registers that the change adds, and gives 3.043 to
3.925 ns and a skew of 0.882 ns at ss (0.572 ns at tt, 0.400 ns at ff).
Both are above the specification's 0.6 ns of skew at ss, and in both the
latest sink lies beyond the 3.5 ns insertion limit (see ``signoff/pending``).
The lane trees meet their limits in the clock report, with at most 0.126 ns
of skew and 2.118 ns of insertion at ss, and ``clk_tx`` stays inside its
3.0 ns (2.232 to 2.845 ns at ss).

The ``clk_tx`` insertion is the one to match to the transmit modulator's
flops. The two pass-through stages and their reset synchronizer are its only
sinks. The spread in run r21's models is 0.588 ns at ss, because the
synchronizer's two flops are the earliest and the latest sink. The 288 stage
registers lie within 0.085 ns of their own mean arrival at ss in the sign-off
run's port register check. In the clock report that mean lies about 0.04 ns
after the middle of the range, so balancing to the mean of the two figures
suits the stage registers too. The same offset was not measured on the
models.

Resets
------

Each domain has its own active-low reset port. A reset is asserted
asynchronously and released through a two-flop ``reset_sync`` in its own
domain, so you may drive the ports from any clock or none. The two halves of a
lane FIFO learn of each other's reset through the FIFO's flag synchronizers.

.. list-table::
   :header-rows: 1

   * - Port
     - Synchronizer
     - Effect
   * - ``rst_core_n``
     - ``u_rst_sync_core`` on ``clk_core``
     - Clears the core, the configuration registers and parser and the
       decoder port. Every lane's write side drops its words until the core
       is out of reset.
   * - ``rst_rxl0_n`` to ``rst_rxl3_n``
     - ``u_rst_sync_rxlK`` on ``rxl_clkK``
     - Stops lane K's write side. The core side stops reading lane K, and the
       marker search starts again for all lanes.
   * - ``rst_tx_n``
     - ``u_rst_sync_tx`` on ``clk_tx``
     - Clears both pass-through stages.

Hold every reset low for at least 8 cycles of every clock, and keep each lane
clock running while its reset or the core reset is low. While the core is in
reset ``cfg_in_ready`` and ``dec_valid`` are low, and ``tx_out`` is zero for
two ``clk_tx`` cycles after ``rst_tx_n`` rises. The specification gives what
each reset does to traffic in flight.

The constraints bound each reset port to 4.0 ns from the pin to its
synchronizers (``set_max_delay -ignore_clock_latency``, no hold check). The
timing models carry this bound as a setup arc of the reset pin against its
clock, with a negative value. Do not read that arc as a synchronous budget.
Bound the reset net at the top with ``set_max_delay`` as the block does.

Port budgets
------------

The budgets are at ss_100C_1v60. They count from the mean arrival of the
port's clock at the block's registers, except for the lanes, which are timed
at the pin. Every input is driven by a ``sky130_fd_sc_hd__buf_4`` and every
port carries 15 fF in the block's own timing. Inputs are timed for hold from
the clock edge where no earliest arrival is given. In mode ``func`` sign-off
holds the port registers of each clock within 0.5 ns of their mean arrival,
and in run r21 the worst is 0.417 ns (``clk_core`` at ss).

.. list-table:: Mode ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max (ns)
     - Output delay, max (ns)
   * - ``rxl_dataK``, ``rxl_validK``, ``rxl_markerK``
     - ``rxl_clkK``, at the pin
     - 1.0 and 4.0
     -
   * - ``dec_ready``
     - ``clk_core``
     - 0.0 and 5.0
     -
   * - ``dec_data``, ``dec_valid``
     - ``clk_core``
     -
     - 5.0
   * - ``cfg_in_data``, ``cfg_in_first``, ``cfg_in_last``, ``cfg_in_valid``,
       ``cfg_out_ready``
     - ``clk_core``
     - 0.0 and 6.1
     -
   * - ``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_first``,
       ``cfg_out_last``, ``cfg_out_valid``
     - ``clk_core``
     - 
     - 5.5
   * - ``tx_in``
     - ``clk_tx``
     - 0.0 and 5.5
     -
   * - ``tx_out``
     - ``clk_tx``
     -
     - 5.0

The lane inputs are timed against the lane clock at the pin, as the PHY
forwards it with the data. In mode ``func`` ``scan_out`` is false-pathed and
``test_mode`` and ``scan_en`` must be held low.

In mode ``shift`` ``test_mode`` and ``scan_en`` are high and every register
runs on ``scan_clk`` at 40 ns. ``scan_in`` and every other data input take 0.0
and 10.0 ns, and ``scan_out`` and every other output 10.0 ns, against the mean
``scan_clk`` arrival. The functional clock pins are data in this mode. Every
scan flop loads its scan input while ``scan_en`` is high, so the constraints
make the scan flops' D inputs false paths in mode ``shift`` (see Timing model
for what this leaves in the models). The scan shift simulation, which changes
every data port in every shift cycle, passes on run r24's layout (12 chains,
11,040 bits checked). The sign-off run of run r21 meets the ``shift`` budgets
at every corner, with a hold slack of +0.327 ns at ss (at ``scan_in[0]``), and
holds the ``scan_clk`` port registers within 0.813 ns of their mean arrival at
ss against 1.2 ns.

Timing model
------------

Each model is one cell, ``gannat_cpr``, written by OpenROAD's
``write_timing_model`` from the routed netlist with the SPEF of its corner, in
a session that has only that corner loaded. With several corners loaded, the
fast model would get the slow corner's clock-to-output and hide hold misses at
the top. The models are written from the mode's SDC without
``set_driving_cell``, because the tool would otherwise add the clock pin's
driver to every arc.

What you read in a model:

* Every data input has a setup and a hold arc against its own clock pin, and
  every output a clock-to-output arc from its clock pin, as a table over the
  output load. The setup and hold arcs are single values, taken with an ideal
  transition at the pins.
* Each clock pin has ``min_clock_tree_path`` and ``max_clock_tree_path``
  arcs, the insertion to its earliest and latest sink.
* The arcs contain no OCV derate and no clock uncertainty. Apply your own
  uncertainty as usual. For the block's 5% derates, take the figure of the
  derate column below off the slack of the block's port paths (as extra
  setup and hold uncertainty on them, for example). Derating the block's
  instance with ``set_timing_derate -cell_delay`` covers the clock-to-output
  and insertion arcs, but not the setup and hold values.
* The clock-to-output table is the latest arrival. The model has no earliest
  arrival, so for hold at the top take the earliest output figure from the
  table below. In run r21 at ff_n40C_1v95 the earliest ``clk_core`` output
  (``dec_data[48]``) comes 1.553 ns after the edge at the pin, about 0.39 ns
  after the mean insertion, and the earliest ``tx_out`` bit (``tx_out[12]``)
  0.933 ns after the edge at its pin.
* In mode ``shift`` the setup figures are negative (at most -2.683 ns at ss
  in run r21, at ``dec_ready``), because the ``scan_clk`` tree is longer
  than the paths from the inputs to their registers. Such an input may arrive
  up to that long after the edge at the pin.
* In mode ``shift`` only ``scan_in``, ``dec_ready`` and the reset pins have
  input arcs. The other 284 data inputs reach only the scan flops' D inputs,
  which mode ``shift`` does not time, so the models give them no arc. Every
  output has a clock-to-output arc in both modes.
* The reset pins carry the 4.0 ns bound as a setup arc (see Resets).
* In mode ``func`` ``scan_in`` and ``scan_out`` have arcs against the clock of
  their chain's domain. ``scan_out`` is false-pathed in the block's
  constraints there, so its arcs are no budget. Time the scan ports with the
  ``shift`` models.

The model check of run r21 finds no port path through an SRAM in mode
``func``, so those port arcs do not rest on the SRAMs' typical-only Liberty
views. In mode ``shift`` one path does, the hold of ``dec_ready`` through
``u_deskew_ram0``, so its figure at ss and ff is an estimate. The insertion
of ``clk_core`` includes the load of the six SRAMs' clock pins, taken from
those views at every corner. Every path through an SRAM inside the block, and
the power and IR figures, rest on the typical views at ss and ff as well, so
they are estimates.

Model check
~~~~~~~~~~~

``scripts/check_timing_model.py`` runs after each model is written. It times
every port path twice in OpenSTA: once on the flat routed netlist with the
corner's SPEF and the mode's constraints, and once on the model alone. Both
sides take the same clocks without uncertainty, an input delay of zero at
each input against its clock at the pin, an output delay of zero and 15 fF at
each output. The flat side is timed with the constraints' derates and again
without them, and the model is compared with the second. A port of the
netlist that has no arc in the model is timed in the flat block against the
mode's clocks. The check fails on a missing file, a port without an arc from
which the flat block has a path, a clock of the mode without arcs, a port
path that one side lacks, and any disagreement beyond the margins:

* Setup and hold, 10 ps. Both sides come from the same timer on the same
  netlist, parasitics and constraints, so they differ only by the model's
  rounding to 0.01 ps. A model error counts in full against the hold
  uncertainty of 50 ps that the specification gives, and the margin keeps it
  to a fifth of that.
* Clock to output, 150 ps. The model replaces the output net by the delay
  table of its driving cell, shifted to the arrival at the pin, and gives the
  pin a capacitance that your timer adds to your load. The wire between the
  driver and the pin is therefore lumped, and the error grows with the length
  of that wire. The margin is half of the smallest setup uncertainty of an
  output clock (3% of 10.0 ns on ``clk_tx``), so that a model error cannot
  take more than half of the uncertainty that the budget already holds.

On run r24 every model agrees with the flat block within the margins, with 903
port paths compared in mode ``func`` and 347 in mode ``shift`` at each of the
three corners. In mode ``shift`` 284 data ports have no arc, and none of them
has a path in the flat block. The worst disagreement is 0.0 ps on setup and
hold and 92.0 ps on clock to output, at ss. The tables below give the results
of ``make handoff`` on run r24. For each clock and check they give the largest
value in the model at each corner (the smallest for the earliest output), the
worst disagreement with the flat block at any corner, and how much the block's
own derates take from the slack at ss. Setup and hold are the requirements at
the block's pin against the clock at its pin, and clock to output is the
arrival at 15 fF. The largest ``clk_core`` clock to output at ss is 6.635 ns
in run r24. In run r21 it was 6.633 ns, at ``cfg_out_valid``, which left that
sign-off run 1.72 ns of output setup slack.

.. include:: integration_timing.rst

Power and supplies
------------------

The block draws 138.7 mW on the testbench's workload at the ``clk_core``
period of 11.111 ns, at tt_025C_1v80 in run r24 (sign-off's power check; run
r21: 138.5 mW). Sign-off counts 57.0 mW in the macros, with the
specification's 5 mW for each SRAM, and 21.6 mW in the clock trees. The figure is an estimate, because the
SRAMs have typical views only and their power is a budget. The activity comes
from a simulation without cell delays, so glitch power is left out. At
1.80 V the block draws 76.9 mA on each rail in run r21.

The IR-drop limit is 3% per rail from the top's supply to every cell, and the
drops of the top and the block add. Sign-off measures 0.050% (0.89 mV) on
``VDD`` and 0.097% (1.75 mV) on ``VSS`` inside the block in run r21, and
0.097% (1.751 mV) on the worse rail in run r24, with
every met5 strap held at the supply along its whole length. Met5 is the top
metal, so you can feed the straps only at their ends, at the west and east
edges of the block. A strap fed at both ends with its current drawn evenly
drops I R / 8 at its middle. With 76.9 mA over 51 straps (1.51 mA each) and
1,308 squares of met5 at 0.0285 ohm per square (37.3 ohm), that is 7.0 mV,
or 0.39%. This level therefore takes about 0.49% of ``VSS`` and 0.44% of
``VDD``, a hand estimate on run r21's figures that no IR run has checked.
Count 0.6% of each rail for the block, which leaves 2.4% for the top's own
drop up to the strap ends, and connect every strap at both ends.

Gray pointer report
-------------------

The eight Gray pointer buses between the lane clocks and ``clk_core`` must
each arrive within 4.0 ns with a bit-to-bit spread within 1.0 ns.
``scripts/gray_report.py`` measures them on the routed layout with propagated
clocks. In the hand-off (``gannat_cpr_gray.txt``) it uses the slow corner's
SPEF. The delay is the longest data path from the launching clock pin. The
spread is taken over the bus's bits on the launch clock arrival plus the data
path less the capture clock arrival, for both edges. On run r24 every bus
passes, as ``make handoff`` reported it::

    bus          from      to         delay  launch capture   path earliest  latest  spread  result
    lane0 write  rxl_clk0  clk_core   0.919   0.025   0.001  0.202   -0.802  -0.599   0.202  ok
    lane0 read   clk_core  rxl_clk0   1.267   0.038   0.001  0.304    2.512   2.779   0.267  ok
    lane1 write  rxl_clk1  clk_core   1.031   0.038   0.169  0.316   -0.644  -0.239   0.405  ok
    lane1 read   clk_core  rxl_clk1   1.153   0.074   0.017  0.199    2.335   2.541   0.206  ok
    lane2 write  rxl_clk2  clk_core   0.952   0.005   0.073  0.286   -0.913  -0.600   0.313  ok
    lane2 read   clk_core  rxl_clk2   0.988   0.073   0.002  0.143    2.417   2.604   0.188  ok
    lane3 write  rxl_clk3  clk_core   0.962   0.007   0.025  0.258   -0.536  -0.297   0.239  ok
    lane3 read   clk_core  rxl_clk3   1.004   0.137   0.004  0.048    2.111   2.238   0.127  ok

The worst delay is 1.267 ns, on lane 0's read pointer, and the worst spread
0.405 ns, on lane 1's write pointer (run r21: 1.130 and 0.405 ns). ``make
eco-checks`` uses the final stage's own extraction, and on the same layout it
gave 1.233 ns and 0.393 ns on the same buses. The buses run inside the block,
so the report is for your information. It changes only with the block's own layout.

What was not checked
--------------------

The abstract's pin access was not tried with a top-level router. The timing
models were compared with the flat block at the block's pins only, with an
ideal transition at the inputs, and no flat run of the top with the block's
netlist has been made. The strap-end IR drop above is a hand estimate, and
power and IR drop were not measured at the slow corner on runs r21 and r24.
The four-state simulation passes on the RTL and was not run on a routed
netlist. Figures of run r21 that the text still gives (the port register
skew, the earliest outputs, the shift budgets, the clock report on the
hand-off SPEFs) were not measured again on run r24, and why the ``-j 3``
build of run r16 failed its check once was not found.
