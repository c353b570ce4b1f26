Gannat-CPR integration notes
============================

``gannat_cpr`` reaches the modem's top level as one hard macro. It takes the
four lanes from the fronthaul PHY on the west edge, hands the decoder stream
out on the east edge, takes configuration packets, ``clk_core`` and
``rst_core_n`` on the south edge, and passes the 144-bit transmit bus from
the south edge to the north edge through two ``clk_tx`` stages.

Every figure here comes from run r05, the first routed layout. That run is not
signed off. It misses setup at the slow corner and is not routed clean (see
``runs/r05-first-routed-pass.rst``), so its views serve to build and test the
integration, not to tape out. The next routed run replaces the
figures, and each table names the run that made it so that you can tell which
ones are current.

Hand-off views
--------------

You build the views from the routed results of the flow (``make route gds``
leaves them in ``build/flow``) with::

    make -j 2 handoff

The target only reads ``build/flow`` and writes into ``build/handoff``
(``FLOW_DIR`` and ``HANDOFF_DIR`` choose other folders). It fails when a view
cannot be built or a timing model disagrees with the flat block. On run r05
it took about 15 minutes with two jobs: 6 minutes for the extraction, the
abstract and the six models, 1 minute for the Gray report and 8 minutes for
the six model checks. ``SHA256SUMS`` in the folder lists every view.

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
     - the signed-off constraints of both modes
   * - ``gannat_cpr_pins.rst``
     - the pin table below
   * - ``gannat_cpr_gray.txt``
     - the per-bus Gray pointer report

The SPEF of a corner is extracted with the kit's rules for it (maximum RC at
ss, nominal at tt, minimum at ff) and the kit's via resistances, as sign-off
extracts. For run r05 the ss file is identical to sign-off's apart from its
date line. The constraints source ``/opt/signoff/sdc.tcl`` for the port
budgets against the mean clock arrival. You need that helper only to time the
block flat.

Outline and pins
----------------

The block is a rectangle of 2,097.6 um by 1,408.96 um in run r05, with its
long side east-west. The pin table holds for orientation N, in which the
lanes face the PHY on the west and the decoder stream faces east.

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
   * - south, at x = 709 to 776 um
     - met2, 0.92 um pitch
     - configuration stream, ``clk_core``, ``rst_core_n``
   * - south, east end
     - met2, 0.92 um pitch
     - ``tx_in``, ``clk_tx``, ``rst_tx_n``
   * - north, at x = 731 to 755 um
     - met2, 0.92 um pitch
     - ``scan_in``, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_out``
   * - north, east end
     - met2, 0.92 um pitch
     - ``tx_out``, with bit k straight above ``tx_in`` bit k

The abstract obstructs li1 and met1 to met4 over the whole outline, so you
route to the pins from outside it. Met5 belongs to the top. The block uses it
only for its supply pins, 51 horizontal straps of ``VDD`` and 51 of ``VSS``,
1.6 um wide at a pitch of 27.2 um, running from x = 10.12 um to
x = 2,087.48 um. You can route met5 between them. The flow's
``flow/handoff_lef.tcl`` checks this on every abstract it writes.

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
sinks, so the spread between earliest and latest sink is small, and the modulator's launching and capturing
flops should see their ``clk_tx`` edge at the block's mean insertion. The
``clk_core`` tree spreads by about 1.4 ns at the slow corner, which is above
the specification's 0.6 ns of skew in run r05 (see ``signoff/pending``).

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
arrival is given.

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

Timing model
------------

Each model is one cell, ``gannat_cpr``, written by OpenROAD's
``write_timing_model`` from the routed netlist with the SPEF of its corner, in
a session that has only that corner loaded. With several corners loaded, the
fast model would get the slow corner's clock-to-output and hide hold misses at
the top. The models are written from the signed-off SDC without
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
  table below. At ff_n40C_1v95 the earliest ``clk_core`` output comes
  1.86 ns after the edge at the pin, about 0.3 ns after the mean insertion,
  and the earliest ``tx_out`` bit 1.25 ns after the edge at its pin.
* The reset pins carry the 4.0 ns bound as a setup arc (see Resets).
* In mode ``func`` ``scan_in`` and ``scan_out`` have arcs against the clock of
  their chain's domain. ``scan_out`` is false-pathed in the block's
  constraints there, so its arcs are no budget. Time the scan ports with the
  ``shift`` models.

No port path passes through an SRAM, so the port arcs do not rest on the
SRAMs' typical-only Liberty views. The insertion of ``clk_core`` includes the
load of the six SRAM clock pins, taken from those views at every corner.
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

The results on run r05 (``make handoff``) follow. For each clock and check
they give the largest value in the model at each corner (the smallest for the
earliest output), the worst disagreement with the flat block at any corner,
and how much the block's own derates take from the slack at ss. Setup and
hold are the requirements at the block's pin against the clock at its pin,
and clock to output is the arrival at 15 fF. The largest ``clk_core`` clock
to output at ss, 12.9 ns at ``cfg_in_ready``, is the output setup miss that
``signoff/pending`` lists for run r05.

.. include:: integration_timing.rst

Power and supplies
------------------

The block draws 131.3 mW on the testbench's workload at the ``clk_core``
period of 11.111 ns, at tt_025C_1v80 in run r05 (sign-off's power check).
Sign-off counts 57.1 mW in the macros, with the specification's 5 mW for each
SRAM, and 17.0 mW in the clock trees. The figure is an estimate, because the
SRAMs have typical views only and their power is a budget. At 1.80 V it is
73 mA on each rail.

The IR-drop limit is 3% per rail from the top's supply to every cell, and the
drops of the top and the block add. Sign-off measures 0.05% (0.90 mV) on each
rail inside the block in run r05, with every met5 strap held at the supply
along its whole length. Met5 is the top metal, so you can feed the straps
only at their ends, at the west and east edges of the block. A strap fed at
both ends with its current drawn evenly drops I R / 8 at its middle. With
73 mA over 51 straps (1.43 mA each) and 1,298 squares of met5 at
0.0285 ohm per square (37.0 ohm), that is 6.6 mV, or 0.37%. This level
therefore takes about 0.42% of each rail, a hand estimate that no IR run has
checked. Count 0.5% of each rail for the block, which leaves 2.5% for the
top's own drop up to the strap ends, and connect every strap at both ends.

Gray pointer report
-------------------

The eight Gray pointer buses between the lane clocks and ``clk_core`` must
each arrive within 4.0 ns with a bit-to-bit spread within 1.0 ns.
``scripts/gray_report.py`` measures them on the routed layout with the slow
corner's SPEF (``make gray-report`` in the flow, and ``gannat_cpr_gray.txt``
in the hand-off). On run r05 every bus passes, as ``make handoff`` reported
it::

    bus          from      to         earliest     delay    spread  result
    lane0 write  rxl_clk0  clk_core      0.723     0.913     0.190  ok
    lane0 read   clk_core  rxl_clk0      0.814     1.041     0.226  ok
    lane1 write  rxl_clk1  clk_core      0.739     1.000     0.261  ok
    lane1 read   clk_core  rxl_clk1      0.738     0.991     0.253  ok
    lane2 write  rxl_clk2  clk_core      0.682     0.909     0.227  ok
    lane2 read   clk_core  rxl_clk2      0.873     1.044     0.172  ok
    lane3 write  rxl_clk3  clk_core      0.715     0.952     0.237  ok
    lane3 read   clk_core  rxl_clk3      0.811     0.984     0.172  ok

The buses run inside the block, so the report is for your information. It
changes only with the block's own layout.

What was not checked
--------------------

The abstract's pin access was not tried with a top-level router. The timing
models were compared with the flat block at the block's pins only, with an
ideal transition at the inputs, and no flat run of the top with the block's
netlist has been made. The strap-end IR drop above is a hand estimate, and
power and IR drop were not repeated at the slow corner.
