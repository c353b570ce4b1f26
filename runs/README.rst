Runs
====

Each run that decided something has a record beside this table. Figures are
at ss_100C_1v60 with 5% derates and the specification's uncertainty unless
the record says otherwise. WNS and TNS are for ``clk_core`` in mode
``func``. Hold, overflow and DRC are given once the stage that produces them
has run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - r01
     - 17bf4aa
     - synthesis, 2 to 4 taps
     - +1.49 (no wires)
     -
     -
     -
     -
     - 0.69 at 3 taps
   * - r02
     - 5681a9e
     - detailed placement
     - -1.208 (-0.120 register to register)
     - -10.4
     -
     -
     -
     - 0.49 synthesized, 0.60 placed
   * - r03
     - 0c1c77a
     - detailed placement
     - -0.377
     - -4.4
     -
     -
     -
     - 0.60 placed
   * - r04
     - 68cd549
     - global routing
     - -0.15 after the tree (placement wires), -4.85 at global routing
     - -0.27 after the tree
     - +0.04 after the tree
     - 116, 0 after repair
     -
     - 0.49 synthesized
   * - r05
     - 813cbea
     - GDS and full sign-off
     - -2.57 at global routing, -4.20 extracted (sign-off)
     - -891.6 extracted
     - +0.033 in func, -2.51 in shift
     - 157 at the end of global routing
     - 35,598 router markers, 8,406 in the kit's deck
     - 0.49 synthesized, 0.64 placed
   * - r06 trial a
     - work tree before e4bf525, r05's netlist
     - global routing, no repair
     - -1.46 after the tree (met2 wire estimate)
     -
     - +0.04 after the tree
     - 123,986
     -
     - 0.59 placed
   * - r06 trial b
     - work tree before 29127de, with the registered configuration port and its first detector
     - global routing, no repair
     - -0.93 after the tree (met2 wire estimate)
     -
     - +0.04 after the tree
     - 12,397 (met2 derated 0.35), 5,132 (0.2)
     -
     - 0.51 synthesized, 0.61 placed
   * - r06
     - 19c96a3
     - global routing, no repair
     - -3.72 after the tree's repair, -7.04 after its legalization
     -
     - +0.05 after the tree
     - 73,215
     -
     - 0.50 synthesized, 0.66 placed
   * - r07
     - 8aa7c66, r06's netlist
     - clock tree; global routing in scratch sessions
     - -1.63 after the tree's second round (placement wires)
     - -177.8 after the tree
     - +0.04 after the tree
     - 44,489 (derating of r06), 10,350 (0.3, 0.1, 0.05, 0.05)
     -
     - 0.50 synthesized, 0.63 placed
   * - r07 trial b
     - 8aa7c66 with placement's buffers dropped, r06's netlist
     - global routing in a scratch session
     -
     -
     -
     - 156,578 (derating of r06)
     -
     - 0.50 synthesized
   * - r08
     - 5bf9436, r06's netlist, rebuilt from the checkout
     - detailed routing from 18,286 overflow, stopped after three iterations
     - -1.55 after the tree, -2.36 after global routing's repair
     - -118.6 after the tree, -309 after global routing's repair
     - +0.05 after the tree, -0.41 after global routing's repair
     - 10,489 first route, 18,286 at the end of the stage
     - 198,385 router markers after iteration 0, 160,282 after 1, 148,129 after 2
     - 0.50 synthesized, 0.64 placed
   * - r08 trial b
     - 5bf9436 with the routability mode
     - global placement
     -
     -
     -
     -
     -
     -
   * - r08 trial c
     - 0bc8bab's clock tree on r08's placement
     - clock tree balancing (stopped)
     -
     -
     -
     -
     -
     -
   * - r09
     - f8ce10c (r07's floorplan, trunk held beside the mux), 571a2f9's global routing
     - global routing, both sessions
     - -1.51 after the tree, -2.23 after global routing's repair
     - -153.7 after the tree, -222.1 after global routing's repair
     - +0.04 after the tree, -0.39 after global routing's repair
     - 9,934 first route, 21,880 at the end of the stage
     -
     - 0.50 synthesized, 0.63 placed
   * - r10
     - 0cafe4b (pilot RAMs face port 0 to the band), r09's flow otherwise
     - global routing, first session
     - -1.96 after the tree, -2.19 after global routing's repair
     - -103.9 after the tree, -169.4 after global routing's repair
     - +0.05 after the tree
     - 1,908 first route, 5,873 after repair
     -
     - 0.50 synthesized, 0.63 placed
   * - r10 trials b, c, g, h
     - transmit stages in the band (b), density 0.64 (c), port buffers held at their pins (g, h)
     - global routing (b, c), clock tree (g, h)
     - b: -1.06 after the tree
     -
     -
     - b: 1,637 first route, 7,504 after repair; c: 3,559; g, h: 2,338 and 2,730 (scratch routes)
     -
     -
   * - r10 trial f
     - r10's clock tree database, 6a8a192's legalization after repair
     - global routing, both sessions
     - -2.19 after global routing's repair
     - -169.4 after global routing's repair
     -
     - 1,908 first route, 3,478 after repair, 5,366 after the second session's full route
     -
     -
   * - r10 trial j
     - r10's clock tree database, 6a8a192 without setup repair
     - global routing, first session
     -
     -
     -
     - 1,908 first route, 3,290 after repair
     -
     -
   * - r10 trial k
     - r10's clock tree database, cf7489c (50 congestion iterations)
     - global routing (stopped at its end on a top-level return)
     - -1.87 after repair, -8.01 at the end of the stage
     - -134.1 after repair, -538.6 at the end of the stage
     - +0.24 at ss, +0.05 at ff at the end of the stage
     - 706 first route, 2,082 after repair
     -
     -
   * - r10 probe
     - r10's first global route with 50 congestion iterations (672 overflow, no repair)
     - detailed routing in a scratch session, stopped after two iterations
     -
     -
     -
     - 672
     - 112,600 and 90,830 router markers after iterations 0 and 1
     -
   * - r11
     - 172fd6b with the core at 38% starting utilization
     - detailed routing, stopped by the machine in iteration 11
     - -1.37 after the tree, -2.40 at global routing, -1.75 after repair, -4.41 at the end of the stage
     - -187.4 after repair, -394.8 at the end of the stage
     - +0.05 after the tree; +0.24 at ss, -0.001 at ff at the end of the stage
     - 0 first route, 0 after repair, 0 after diodes, 1 at the end
     - 99,833, 77,245, 72,639, 32,325, 15,624, 10,935, 8,273, 6,900, 5,963, 5,116 and 3,139 router markers after iterations 0 to 10
     - 0.50 synthesized, 0.56 placed in rows of 1.12 mm2
   * - r12
     - r11's tree with 39a6bed (one round of antenna diodes, setup repair after them, detailed routing in two rounds)
     - detailed routing, first round (not ended)
     - -2.40 at global routing, -1.75 after repair, -3.12 after the diode route, -1.835 at the end of the stage
     - -198.4 at the end of the stage
     - +0.23 at ss, +0.052 at ff at the end of the stage
     - 0 first route, 0 after repair, 0 after diodes, 0 at the end
     - 95,476, 72,665, 70,490, 29,989 and 13,643 router markers after iterations 0 to 4
     - 0.50 synthesized, 0.56 placed in rows of 1.12 mm2
   * - r13
     - 789710c, rebuilt from the checkout on a new machine
     - detailed routing, two rounds, not clean; scratch extraction and sign-off subset of the first round's layout
     - -1.37 after the tree, -2.40 at global routing, -1.835 at the end of the stage, -2.81 extracted (nominal), -3.78 in the sign-off subset (maximum RC)
     - -198.4 at the end of global routing, -197.1 extracted (nominal)
     - +0.23 at ss, +0.052 at ff at the end of global routing; extracted: func -0.031 (ss), -0.128 (tt), -0.036 (ff), shift -0.205 (ss)
     - 0 first route, 0 after repair, 0 after diodes, 0 at the end
     - 95,476, 72,665, 70,490, 29,989, 13,643, 8,116, 5,484 and 4,212 router markers after iterations 0 to 7; second round 8,428 to 5,870 after its iteration 7
     - 0.50 synthesized, 0.56 placed in rows of 1.12 mm2
   * - r14
     - 8400852 (resistance-aware global routing, first detailed routing round to iteration 20) on r13's clock tree database
     - detailed routing to the router's end, 22 markers left
     - -1.63 at global routing, -1.205 after repair, -1.546 after the diode route, -1.293 at the end of the stage
     - -289.6 at global routing, -131.4 at the end of the stage
     - +0.224 at ss, +0.056 at ff at the end of the stage
     - 0 first route, 0 after repair, 0 after diodes, 0 at the end
     - 93,997, 73,608, 68,937, 30,288, 13,998, 8,529, 5,607, 4,186, 3,197, 2,270, 1,071, 592, 491, 309, 240, 195, 166, 352, 195, 61 and 22 router markers after iterations 0 to 20 (first round, 7,511 s); second round from 44 to 22 at its iteration 64
     - 0.50 synthesized, 0.56 placed in rows of 1.12 mm2
   * - r15
     - a74ee71 (late select of ``dec_ready``, carry-save loop and LMS arithmetic)
     - synthesis only, compared with 2e35bcf
     - +1.02 (no wires)
     -
     -
     -
     -
     - 0.49 synthesized
   * - r16
     - a74ee71's RTL with the split trunk (deeb009), the shift clock delay (9dc8f7a) and the clock balance at global routing (1858f11)
     - whole sign-off run of the second stage's layout without the ECO (98 markers, 436 antenna nets); the ECO's route stopped at 13,977 markers
     - -0.19 after the tree, -0.744 at global routing, -0.384 at the end of the stage, -0.178 extracted, -0.212 in the sign-off run
     - -0.50 after the tree, -112.3 at global routing, -5.49 at the end of the stage, -1.907 in the sign-off run (22 endpoints)
     - func met at every corner; shift -0.282 (ss), -0.187 (tt), -0.188 (ff) in the sign-off run
     - 0 first route, 0 after repair, 0 after diodes, 0 at the end
     - first round 82,007 to 60 markers after iterations 0 to 20 (7,573 s); second round 191, 154, 156, 148 to 98 after iterations 0 to 24 (3,684 s, without diodes, which had stalled it near 13,400)
     - 0.49 synthesized
   * - r17
     - 3840344 (LMS error rotation from gated error rows and phasor copies, detector rows without correction rows, select and level copies); whole flow from b43218c, orientation stage 4019fa4, sign-off 5bc6c79
     - synthesis; global routing in five attempts (the fifth stopped with the machine); the whole flow on a new machine to the GDS, with the cells in another row's orientation turned and rerouted; whole sign-off run
     - +1.74 (no wires); -0.54 after the tree; -1.035 before repair and -0.080 at the end of global routing; -0.773 extracted (sign-off)
     - -41.7 before repair, -0.342 at the end of global routing, -9.849 extracted (71 endpoints)
     - func met at every corner; shift -0.121 at ss, -0.013 at ff (sign-off)
     - 1 after repair in the first attempt, 0 at every step since
     - 18 router markers after the first round, 42 after the second, 0 after the orientation stage; routing, DRC and LVS pass
     - 0.50 synthesized, 0.64 at sign-off
   * - r18
     - d4c59cb (RTL of b43218c; legalization keeps orientation)
     - global routing; detailed routing stopped in its second iteration
     - -0.54 after the tree; -1.035 before repair and -0.217 at the end of global routing
     - -41.7 before repair, -0.604 at the end of global routing (6 endpoints)
     - func +0.183 (ss), +0.051 (ff); shift -0.019 (ss), -0.083 (ff) after the shift session
     - 0 at every step
     - 83,376 router markers after iteration 0 (9 threads)
     - 0.50 synthesized
   * - r19
     - 545c3cd (four rows beyond each pilot RAM), ab2acbf (scan clock delay cells free in repair_design), RTL of b43218c
     - global routing (6 threads); detailed routing (14 threads); hold chains (42dbf00, 36b9631); whole sign-off run on 36b9631
     - +0.03 after the tree; -0.618 before repair and -0.129 at the end of global routing; -1.181 extracted in the final stage; -1.407 in the sign-off run
     - -18.661 before repair, -0.166 at the end of global routing (3 endpoints), -146.6 in the sign-off run (336 endpoints)
     - func +0.271 (ss), +0.053 (ff) at the end of global routing; shift -0.983 (ss) after the shift session; met in both modes at every corner in the sign-off run (+0.064 at ff)
     - 0 at every step
     - 88,232 to 13 router markers after iterations 0 to 20 (first round), 138 after the second, 0 after the hold chains' route; routing, DRC and LVS pass
     - 0.50 synthesized
   * - r20
     - 2681c39 (RTL with the decoder port's third entry and the FIFO drop, shift constraint without the D checks)
     - stopped in global placement when the datapath fix landed
     -
     -
     -
     -
     -
     -
   * - r21
     - RTL of c65f859 (the three data faults); flow of 618f59f (shift constraint, diodes legalized again)
     - global routing (8 threads); detailed routing (14 threads); hold chains; whole sign-off run on cd8a1e7, SIGNOFF OPEN, DRC passes
     - +0.01 after the tree; -0.800 before repair and -0.164 at the end of global routing's func sessions; -0.49 after the shift session (scratch); -0.514 extracted in the final stage; -0.703 in the sign-off run
     - -57.684 before repair, -1.521 at the end of the func sessions (19 endpoints), -7.16 after the shift session (scratch); -9.618 in the sign-off run (36 endpoints)
     - func +0.260 (ss), +0.051 (ff) at the end of global routing; shift -0.014 (ff) before and +0.355 (ss), +0.100 (ff) after the shift session (59 cells)
     - 0 at every step
     - first round: 84,959 to 10 router markers after iterations 0 to 20 (r19: 13); 80 after the second round; 0 after the hold chains' route; 450 antenna nets
     - 0.51 synthesized (80,805 cells)
   * - r22
     - r21's routed database after the hold chains; repair stage of 5459157 (``flow/route_repair*.tcl``), diode stage of 8ebba28 (not routed)
     - repair on the routed layout and its route (8 threads, 14 for detailed routing); stopped before the diode stage
     - -0.700 on r21's layout (own extraction at each corner); +0.023 estimated after the repair; -1.486 on the repaired route, own extraction
     - -10.636 before; -232.443 on the repaired route (561 endpoints)
     - +0.208 (ss), +0.029 (ff) before; -0.455 (ss), -0.335 (ff) on the repaired route
     - not run (incremental global routing only)
     - 14,728 to 7 router markers over 40 iterations of the repair's route (921 nets)
     - r21's, with 341 cells added or changed
   * - r23
     - r21's routed database after the hold chains; diode stage of a39b7e5 (``flow/route_diodes.tcl``)
     - diodes at the violating gates and their route (14 threads), fill and GDS; not signed off
     - -3.162 extracted in the fill stage (r21: -0.514), through a net that the diode route sent round a 0.888 pF detour
     - -50.097 (98 endpoints)
     - +0.204 (ss), +0.020 (ff) in the fill stage
     - not run (incremental global routing only)
     - 2,214 to 0 router markers in 902 s; 166 antenna nets left of 450 (426 diodes on 334 nets)
     - r21's, with 426 diodes
   * - r24
     - r21's routed database after the hold chains, rebuilt from 2315f30; RTL change of c0bcbcc (``eco/r24-stall-flush.patch``, ``flow/rtl_change.tcl``)
     - RTL change (435 edits, 144 cells) and the route of 312 nets (14 threads); fill, GDS; whole sign-off run of its own configuration on c0bcbcc, SIGNOFF OPEN, DRC passes
     - -0.514 extracted in the fill stage (r21: -0.514); -0.703 in the sign-off run
     - -4.924 in the fill stage (27 endpoints); -10.63 in the sign-off run (43 endpoints)
     - +0.204 (ss), +0.016 (ff) in the fill stage; met in both modes at every corner in the sign-off run (+0.030 at ff)
     - not run (incremental global routing only)
     - 1,335 to 0 router markers in 196 s; 455 antenna nets; routing, DRC and LVS pass
     - r21's, with 144 cells added and 4 removed (80,958 cells in the patched RTL's synthesis)
