The stall and flush faults, as an RTL change on run r21's routed layout
======================================================================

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

    edits 435, cells added or replaced 144, nets made again 312
    routing: 583 markers after the first iteration, 0 after the last, 435 s
    antenna nets after the route: 455

Two earlier forms of the change were routed and not kept. Gating the steps
with ``advance_q`` itself put 0.307 pF of wire on it and took the NCO paths
to -4.883 ns in the fill stage's timing (457 endpoints). Hanging the four
lanes' flush gates on ``restart_q``'s own output took it to 0.194 pF and a
1.79 ns transition, and the path into lane 3's deskew count read -0.532 ns.

Results
-------

The fill stage's timing on the nominal extraction, against run r21::

                                   r21                           r24
    setup in func, ss              -0.514 ns, TNS -4.826 (25)    -0.514 ns, TNS -4.924 (27)
    hold, ss / ff                  +0.204 / +0.016 ns            +0.204 / +0.016 ns
    worst NCO path, ss             +0.156 ns                     +0.072 ns

The worst path is run r21's, from the pilot RAM read registers into the
detectors. The NCOs' path through the new AND gates lost 0.08 ns and stays
positive.

The first sign-off run of these edits was made on commit 534ce55, with the
15 copies as plain flops and the sign-off configuration of the frozen
design. It ended in ``SIGNOFF OPEN``::

    PASS  routing, drc (1,578 s), lvs, equiv, rtl, gatesim and 18 more
    FAIL  slack        -0.703 ns on 43 of 13,828 endpoints, TNS -10.41 ns
    FAIL  antenna      453 nets
    FAIL  electrical   slew over 1 ns at 2,012 pins at ss, capacitance at 14
    FAIL  clocks       185.08 ps at tt on 106 of 6,666 clock pins
    hold               +0.073 ns (ff, func), +0.060 ns (ff, shift)
    power              138.68 mW at tt;  IR drop 0.097% (1.751 mV) on VSS

The floorplan check then failed on the 15 plain flops, because every flop
of the block must be a scan flop, and the copies became scan flops stitched
into the chains. The sign-off run of the change's own configuration
(``signoff/gannat_cpr_eco.toml``, commit 26a569d, -j 12) was stopped by a
restart of the machine after these groups::

    PASS  lock, design, size, bench, grid, structure, crossings, parasitics,
          macros, corners, placement, equiv, mutants
    FAIL  slack        -0.703 ns on 43 of 13,843 endpoints, TNS -10.63 ns
    FAIL  antenna      455 nets
    FAIL  electrical   slew over 1 ns at 2,018 pins at ss

Both runs took the layout of run r21 as it was built before the restart.
Run r21's layout was then rebuilt from the frozen sources, and its detailed
routing repeated run r21's marker counts iteration by iteration.

Open
----

The setup miss, the antennas, the clock slew, the electrical items and the
die area are run r21's, with five more antenna nets and 35 more pins over
the slew limit, all of them listed in ``signoff/pending``. The frozen,
DRC, LVS, clock and gate-level checks of the change's own configuration,
the project's own checks of the changed layout (``make eco-checks``) and the
hand-off views of run r24 were not seen before the restart. Random stall
patterns and zero skew are not in the bench, and no run checks the overrun
bits of the lanes that a stall did not overrun.
