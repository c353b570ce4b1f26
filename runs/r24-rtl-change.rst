The stall and flush faults, as an RTL change on run r21's routed layout
=======================================================================

Run r24 puts two RTL fixes into the routed layout of run r21 by an RTL
change on its database, with a sign-off configuration of its own
(``signoff/gannat_cpr_eco.toml``). The layout of run r21 is rebuilt from the
frozen sources of commit 2315f30, and the RTL and test changes are the patch
``eco/r24-stall-flush.patch``, which make applies to a copy in
``build/eco/src``. Figures are at ss_100C_1v60 in mode func unless noted.

The two faults
--------------

A lock-step read needed both ``advance`` and ``advance_next``, and
``advance`` is registered. A stalled cycle in which the arriving word filled
the last entry of the decoder port therefore cost two read slots, the one of
the stalled cycle and the one of the next, in which ``dec_ready`` was high
again. While a backlog drains the port holds two words after every stall,
so stalls closer together than the pipeline is long each lost an extra slot
and the lanes overran within the stall bound. Bench run ``stall_bound``
(four one-cycle stalls two cycles apart in every 36 cycles, 40 times, at 500
symbols of skew) took 258 of 1,216 words and read ``STATUS`` 0x110.

The read now needs only ``advance_next``. The cycle in which the pipeline
holds always follows a cycle without a read, so stage 6 is empty then and
the read fills it. Stage 6's valid bit loads in every cycle, the NCOs step
on every read, and an error's proportional step is added only in a cycle
that advances. That gate uses ``advance_copy_q``, a copy of ``advance_next``
beside the NCOs, because ``advance_q`` sits at the decoder port.

Every overrun toggle raised a restart, and every restart flushed the lane
FIFOs, which read nothing in the flush cycle. With several lanes overrun the
restarts came in nearly every cycle, the FIFOs stayed full and kept
toggling, and the block stayed unlocked for thousands of cycles after
``dec_ready`` rose. Bench run ``overrun_restart`` (a 900-cycle stall at 300
symbols of skew, then three stalls past the bound within five symbols of
skew) read ``STATUS`` 0x00000F00 200 cycles after the next markers. A FIFO
now drops its oldest word in a flush cycle as well.

With the patch both runs pass, and so do the other ten, with the loop round
trip of 9 cycles, the latency of 7 and the drain of 1,000 words per 1,000
cycles.

The change on the routed database
---------------------------------

``flow/rtl_change.tcl`` reads the routed database of the hold-chain stage
(``build/flow/eco.odb``), and ``scripts/rtl_change.py`` finds the logic by
register names and Liberty functions and writes the edits:

* the NAND2 of ``read_ready_q`` and ``advance`` becomes an inverter;
* ``valid_s6_q`` moves to the nearest ``clk_core`` leaf without a gate;
* the 82 registers of the proportional steps feed the NCOs through AND
  gates, driven by 15 copies of ``advance_copy_q`` (scan flops, six gates
  each, stitched into the ``clk_core`` chain ahead of the nearest flop), and
  three buffers that drove a single load become AND gates a size larger;
* each lane FIFO's pointers count on a new pop, ``rd_take`` or a flush with
  the FIFO not empty, built from the pointers and from a buffered copy of the
  restart that already serves the lane.

The new cells are legalized with every other cell held in place, and the
nets whose pins changed or moved are routed again by the incremental router.
From ``build/eco/rtl_change.rpt``::

    RTL change on the routed layout (build/flow/eco.odb): 435 edits
    144 cells added or replaced
    312 nets made again for the router, wires of 172 nets destroyed
    Routed: 0 routing violations, 455 nets over an antenna ratio

The detailed route (14 threads) went from 1,335 markers after its first
iteration through 583, 559, 173, 115 and 19 to none, in 196 s.

Two earlier forms of the change were routed and not kept. Gating the steps
with ``advance_q`` itself put 0.307 pF of wire on it and took the NCO paths
to -4.883 ns in the fill stage's timing (457 endpoints). Hanging the four
lanes' flush gates on ``restart_q``'s own output took it to 0.194 pF and a
1.79 ns transition, and the path into lane 3's deskew count read -0.532 ns.

The fill stage
--------------

The fill stage's timing on the nominal extraction, against run r21::

                                   r21                           r24
    setup in func, ss              -0.514 ns, TNS -4.826 (25)    -0.514 ns, TNS -4.924 (27)
    hold, ss / ff                  +0.204 / +0.016 ns            +0.204 / +0.016 ns
    setup in func, ff              +2.956 ns                     +2.957 ns

The worst path is run r21's, from the pilot RAM read registers into the
detectors.

Sign-off run
------------

``signoff run signoff/gannat_cpr_eco.toml -j 12 --record`` on run r24's
results, in a tree of commit c0bcbcc::

    PASS  lock, design, size, bench, grid, structure, placement, parasitics,
          corners, macros, crossings, mutants, equiv, frozen, constrained,
          exceptions, sdc, coverage, routing, gatesim, power, ir, rtl, lvs,
          drc (1,588 s)
    OPEN  slack        -0.70273 ns, u_pilot_ram0.rd_data_q[30] to detector 1's
                       detect_s3_q[14]; 43 of 13843 endpoints miss, by 10.63 ns in all
    OPEN  antenna      455 nets break an antenna rule
    OPEN  electrical   slew: 2018 pins over at ss, 6 at tt; capacitance: 14 pins
    OPEN  clocks       slew 185.08 ps at tt, 106 of 6666 pins over
    OPEN  goals        die_area_um2 2.9934e+06 (at most 2.78e+06)
    SIGNOFF OPEN gannat_cpr_eco (not signed off): 25 passed

The frozen check counts 144 cells added, 4 removed, none moved or resized,
and 564 nets rerouted. Against run r21's sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure
     - r21
     - r24
   * - setup in func, ss
     - -0.703 ns, 36 of 13,813 endpoints, TNS -9.618 ns
     - -0.703 ns, 43 of 13,843 endpoints, TNS -10.63 ns
   * - hold, worst (ff, func)
     - +0.030 ns
     - +0.030 ns (shift: +0.062 ns)
   * - antenna nets
     - 450
     - 455
   * - slew over 1 ns at ss
     - 1,983 pins
     - 2,018 pins
   * - clock slew at tt
     - 185.08 ps on 106 pins
     - 185.08 ps on 106 of 6,666 pins
   * - power at tt
     - 138.5 mW
     - 138.7 mW
   * - synthesized cells
     - 80,805
     - 80,958

The project's own checks (``make eco-checks``) pass the scan shift
simulation (12 chains, 11,040 bits, with the 15 new scan flops), the Gray
report (worst 1.233 ns and a spread of 0.393 ns) and the four-state
simulation of the patched RTL. The floorplan check passes every item but
the starting utilization (39.2%, listed), with 6,666 scan flops and no plain
one. The clock report misses on ``clk_core`` at ss, 3.043 to 3.925 ns and a
skew of 0.882 ns (listed). The hand-off views were built from this layout,
and every timing model agrees with the flat block.

Two earlier sign-off runs of the same edits were made before the machine
was replaced. One, on commit 534ce55 with the copies as plain flops and the
frozen design's configuration, ended in ``SIGNOFF OPEN`` with the same open
items, after which the floorplan check failed on the 15 plain flops and the
copies became scan flops. The other, of the change's own configuration on
commit 26a569d, was stopped by a restart of the machine after 14 groups.
The layout of run r21 was then rebuilt from the frozen sources, and its
detailed routing and fill stage repeated run r21's figures (84,959 markers
after the first iteration, -0.514 ns at the fill stage). The first
configuration of the change's frozen table named decap and fill, which the
check does not count, and missed two of the three replaced buffers, and the
first GDS of the change lost its vias to LEF paths counted from the build
folder's link. Both were mended before the run above, and the run was
started again once after it had found no vectors for the patched bench.

.. image:: r24-routed.png
   :alt: Run r24's routed layout after the RTL change

Open
----

The setup miss, the antennas, the clock slew, the electrical items and the
die area are run r21's, with five more antenna nets and 35 more pins over
the slew limit, all listed in ``signoff/pending``. The change's
configuration has no targets beyond the frozen table and the limits that it
shares with the frozen design. Random stall patterns and zero skew are not
in the bench, and no run checks directly that a lane which a stall did not
overrun shows no overrun bit.
