Gannat-CPR integration notes
============================

``gannat_cpr`` reaches the modem's top level as one hard macro. It takes the
four lanes from the fronthaul PHY on the west edge, hands the decoder stream
out on the east edge, takes configuration packets, ``clk_core`` and
``rst_core_n`` on the south edge, and passes the 144-bit transmit bus from
the south edge to the north edge through two ``clk_tx`` stages.

Every figure here comes from run r16, whose routed layout the hand-off views
are built from, and each table names the run that made it. Run r16's layout is
not signed off. Its last whole sign-off run ended in ``SIGNOFF FAIL``. Setup in
mode ``func`` misses by 0.212 ns at ss on 22 endpoints and hold in mode
``shift`` by 0.282 ns at ss. The router left 4 shorts and 3 spacing faults at
its markers, 436 nets break an antenna rule, and the die area is over its goal.
The views therefore serve to build and test the integration, not to tape out.
The ECO of run r16 did not reach a routed layout, so the views carry none of
it. The run record "Layout of the late-path RTL, with a split trunk and a
balanced clock" gives the sign-off figures in its section "Sign-off of the
layout without the ECO", and ``signoff/pending`` lists every open item.

Hand-off views
--------------

You build the views from the routed results of the flow (``make route gds``
leaves them in ``build/flow``) with::

    make handoff HANDOFF_RUN=r16

Build the views without ``-j``. On run r16 a build with ``make -j 3`` failed
the check of mode ``func`` at ss once, without a message that names the
cause, and the same check passed when it ran alone. The cause was not found.
``HANDOFF_RUN`` names the run in the pin table. None of the views is kept in
the repository.

The target only reads ``build/flow`` and writes into ``build/handoff``
(``FLOW_DIR`` and ``HANDOFF_DIR`` choose other folders). It fails when a view
cannot be built or a timing model disagrees with the flat block. On run r16
each extraction took 28 to 29 s, each timing model 10 to 12 s, the Gray
report's OpenROAD session 23 s and each model check 51 to 81 s, nearly all of
it in timing the flat block. The time of the whole build was not measured.
``SHA256SUMS`` in the folder lists every view.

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
extracts. The views of run r16 are those of the layout that its sign-off run
checked. The GDS, the netlist and both SDC files have the checksums of that
run's inputs, and the SPEF of every corner is identical to sign-off's apart
from its date line. The constraints source ``/opt/signoff/sdc.tcl`` for the port
budgets against the mean clock arrival. You need that helper only to time the
block flat.

Outline and pins
----------------

The block is a rectangle of 2,112.32 um by 1,417.12 um in run r16, with its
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

The abstract of run r16 has 633 signal pins and obstructs li1 and met1 to
met4 over the whole outline, so you route to the pins from outside it. Met5
belongs to the top. The block uses it only for its supply pins, 51 horizontal
straps of ``VDD`` and 51 of ``VSS``, 1.6 um wide at a pitch of 27.2 um,
running from x = 10.12 um to x = 2,102.2 um. You can route met5 between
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
registers and not from the clock pin. Your clock tree must therefore reach each clock pin of
the block early by the block's insertion delay, so that the block's registers
and the top's registers on the same clock see the same edge. The table gives
the insertion from the pin to the earliest and the latest sink, as the timing
models state it (``min_clock_tree_path`` and ``max_clock_tree_path``, rising
edge, without derates). Balance to the mean of the two.

.. include:: integration_clocks.rst

The ``clk_tx`` insertion is the one to match to the transmit modulator's
flops. The two pass-through stages and their reset synchronizer are its only
sinks, so the spread between earliest and latest sink is small (91 ps at ss
in run r16), and the modulator's launching and capturing flops should see
their ``clk_tx`` edge at the block's mean insertion.

In run r16's models the ``clk_core`` tree spreads by 0.907 ns at ss, which is
above the specification's 0.6 ns of skew, and its latest sink lies beyond the
3.5 ns insertion limit. The project's clock report times the same tree on the
flow's own extraction with the constraints' derates and input driver, and
gives 3.113 to 4.073 ns and a skew of 0.961 ns at ss (see
``signoff/pending``).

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
at the pin. Every input is driven by a
``sky130_fd_sc_hd__buf_4`` and every port carries 15 fF in the block's own
timing. Inputs are timed for hold from the clock edge where no earliest
arrival is given. In mode ``func`` sign-off holds the port registers of each
clock within 0.5 ns of their mean arrival, and in run r16 the worst is
0.387 ns (``clk_core`` at ss).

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
runs on ``scan_clk`` at 40 ns. ``scan_in`` and every other data input take
0.0 and 10.0 ns, and ``scan_out`` and every other output 10.0 ns, against the
mean ``scan_clk`` arrival. The functional clock pins are data in this mode.
Run r16 misses this hold budget at ``tx_in[81]`` by 0.282 ns at ss. The
``shift`` models give the requirement at that pin (hold 5.541 ns after the
``scan_clk`` edge at the pin at ss, without derates), so time ``tx_in`` in
mode ``shift`` against them.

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
  table below. In run r16 at ff_n40C_1v95 the earliest ``clk_core`` output
  (``dec_data[106]``) comes 1.479 ns after the edge at the pin, about 0.31 ns
  after the mean insertion, and the earliest ``tx_out`` bit (``tx_out[7]``)
  0.927 ns after the edge at its pin.
* In mode ``shift`` the setup figures are negative (down to -0.721 ns at ss
  in run r16), because the ``scan_clk`` tree is longer than the paths from
  the inputs to their registers. Such an input may arrive up to that long
  after the edge at the pin.
* The reset pins carry the 4.0 ns bound as a setup arc (see Resets).
* In mode ``func`` ``scan_in`` and ``scan_out`` have arcs against the clock of
  their chain's domain. ``scan_out`` is false-pathed in the block's
  constraints there, so its arcs are no budget. Time the scan ports with the
  ``shift`` models.

The model check of run r16 finds no port path through an SRAM, so the port
arcs do not rest on the SRAMs' typical-only Liberty views. The insertion of
``clk_core`` includes the load of the six SRAM clock pins, taken from those
views at every corner.
Every path through an SRAM inside the block, and the power and IR figures,
rest on the typical views at ss and ff as well, so they are estimates.

Model check
~~~~~~~~~~~

``scripts/check_timing_model.py`` runs after each model is written. It times
every port path twice in OpenSTA: once on the flat routed netlist with the
corner's SPEF and the mode's constraints, and once on the model alone. Both
sides take the same clocks without uncertainty, an input delay of zero at
each input against its clock at the pin, an output delay of zero and 15 fF at
each output. The flat side is timed with the constraints' derates and again
without them, and the model is compared with the second. The check fails on
a missing file, a port of the netlist that has no arc, a clock of the mode
without arcs, a port path that one side lacks, and any disagreement beyond
the margins:

* Setup and hold, 10 ps. Both sides come from the same timer on the same
  netlist, parasitics and constraints, so they differ only by the model's
  rounding to 0.01 ps. A model error counts in full against the hold
  uncertainty of 50 ps that the specification gives, and the margin keeps it
  to a fifth of that.
* Clock to output, 150 ps. The model replaces the output net by the delay
  table of its driving cell, shifted to the arrival at the pin, and gives the
  pin a capacitance that your timer adds to your load. The wire between the driver and the pin
  is therefore lumped, and the error grows with the length of that wire. The
  margin is half of the smallest setup uncertainty of an output clock (3% of
  10.0 ns on ``clk_tx``), so that a model error cannot take more than half of
  the uncertainty that the budget already holds.

On run r16 every model agrees with the flat block within the margins: 903
port paths in mode ``func`` and 915 in mode ``shift`` at each of the three
corners. The worst disagreement is 0.0 ps on setup and hold and 100.8 ps on
clock to output, at ss. The tables below give the results of ``make
handoff`` on run r16. For each clock and check they give the largest value
in the model at each corner (the smallest for the earliest output), the worst
disagreement with the flat block at any corner, and how much the block's own
derates take from the slack at ss. Setup and hold are the requirements at the
block's pin against the clock at its pin, and clock to output is the arrival
at 15 fF. The largest ``clk_core`` clock to output at ss, 6.901 ns at
``cfg_out_data[2]``, leaves the sign-off run 1.543 ns of output setup slack
in run r16.

.. include:: integration_timing.rst

Power and supplies
------------------

The block draws 137.9 mW on the testbench's workload at the ``clk_core``
period of 11.111 ns, at tt_025C_1v80 in run r16 (sign-off's power check).
Sign-off counts 57.1 mW in the macros, with the specification's 5 mW for each
SRAM, and 22.5 mW in the clock trees. The figure is an estimate, because the
SRAMs have typical views only and their power is a budget. The activity comes
from a simulation without cell delays, so glitch power is left out. At
1.80 V the block draws 76.6 mA on each rail.

The IR-drop limit is 3% per rail from the top's supply to every cell, and the
drops of the top and the block add. Sign-off measures 0.063% (1.13 mV) on
``VDD`` and 0.122% (2.19 mV) on ``VSS`` inside the block in run r16, with
every met5 strap held at the supply along its whole length. Met5 is the top
metal, so you can feed the straps only at their ends, at the west and east
edges of the block. A strap fed at both ends with its current drawn evenly
drops I R / 8 at its middle. With 76.6 mA over 51 straps (1.50 mA each) and
1,308 squares of met5 at 0.0285 ohm per square (37.3 ohm), that is 7.0 mV,
or 0.39%. This level therefore takes about 0.51% of ``VSS`` and 0.45% of
``VDD``, a hand estimate on run r16's figures that no IR run has checked.
Count 0.6% of each rail for the block, which leaves 2.4% for the top's own
drop up to the strap ends, and connect every strap at both ends.

Gray pointer report
-------------------

The eight Gray pointer buses between the lane clocks and ``clk_core`` must
each arrive within 4.0 ns with a bit-to-bit spread within 1.0 ns.
``scripts/gray_report.py`` measures them on the routed layout with propagated
clocks. In the hand-off (``gannat_cpr_gray.txt``) it uses the slow corner's
SPEF. On run r16 every bus passes, as ``make handoff`` reported it::

    bus          from      to         earliest     delay    spread  result
    lane0 write  rxl_clk0  clk_core      0.719     1.096     0.377  ok
    lane0 read   clk_core  rxl_clk0      0.768     0.930     0.162  ok
    lane1 write  rxl_clk1  clk_core      0.697     0.901     0.204  ok
    lane1 read   clk_core  rxl_clk1      0.742     1.002     0.260  ok
    lane2 write  rxl_clk2  clk_core      0.711     0.938     0.228  ok
    lane2 read   clk_core  rxl_clk2      0.724     1.018     0.294  ok
    lane3 write  rxl_clk3  clk_core      0.729     0.918     0.189  ok
    lane3 read   clk_core  rxl_clk3      0.859     1.001     0.142  ok

The worst delay is 1.096 ns and the worst spread 0.377 ns, both on lane 0's
write pointer. ``make gray-report`` after the flow uses the flow's own
extraction, and on the same layout it gave 1.093 ns and 0.379 ns. The buses
run inside the block, so the report is for your information. It changes only
with the block's own layout.

What was not checked
--------------------

The abstract's pin access was not tried with a top-level router. The timing
models were compared with the flat block at the block's pins only, with an
ideal transition at the inputs, and no flat run of the top with the block's
netlist has been made. The strap-end IR drop above is a hand estimate, and
power and IR drop were not measured at the slow corner on run r16. The scan
shift simulation and the four-state simulation were not run on run r16's
layout. Why the ``-j 3`` build failed its check once was not found.
