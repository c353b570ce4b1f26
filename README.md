# Gannat-CPR

Gannat-CPR is the carrier phase recovery and crosstalk compensation block of a
2x2 dual-polarized line-of-sight MIMO backhaul modem, in sky130hd. It takes
four lanes on their own recovered clocks into a 90 MHz core clock, aligns
them, removes the carrier phase of each stream with a common-mode and a
differential-mode phase loop, cancels the crosstalk between the four streams
with adaptive taps, slices up to 256-QAM and hands four equalized samples and
four decisions per symbol to the LDPC decoder. A 144-bit transmit bus passes
through on its own clock. The block is one flat level, `gannat_cpr`, with six
SRAM macros.

![Layout of run r17, routed with no router marker and no DRC or LVS fault (not signed off)](runs/r17-routed.png)

The design is not signed off. The last whole `signoff run` is that of run r19 (commit 36b9631, four rows beyond each pilot RAM and hold chains on the routed layout): `SIGNOFF OPEN`, 23 groups pass, routing, DRC and LVS among them, and antenna, slack, clocks, electrical and goals are open; setup in func misses by 1.407 ns at ss (336 endpoints) through a hold buffer that the shift session put on `dec_ready`, hold is met in both modes at every corner, and `clk_core`'s port register skew (0.541 ns) fails (`runs/r19-read-rows.rst`). The whole `signoff run` before it is that of run r17's routed layout (the RTL of commit b43218c, routed with the ECO off; sign-off run on commit 5bc6c79): routing, DRC and LVS pass for the first time since run r14, with no router marker left, and the run ends `SIGNOFF FAIL` only because the pending rows of those three checks were still listed (they are removed since). The `--release` run on the same results (commit 504804e, rows removed) fails exactly the pending items: antenna, slack, clocks, electrical and goals. No release is made until the design is signed off. What stays open: setup in func misses by 0.773 ns at ss on 71 endpoints, at the pilot RAM 1 read multiplexer beyond the macro, whose cells global routing gave back their former sizes (run r16: -0.212 ns on 22); hold in shift misses by 0.121 ns at ss and 0.013 ns at ff (r16: -0.282 ns); 447 nets break an antenna ratio; clock slew at tt on 100 pins; slew and capacitance at 1,596 and 66 pins; `clk_core` skew 1.300 ns at ss; and the die area. In the outline of the specification's 45% starting utilization (2.776 mm2, runs r06 to r10) the band between the macro rows is 467 um high, and its met1 and met3 tracks cannot carry the band's east-west nets: run r10's best global route left 706 overflow, and the detailed router 90,830 markers after two iterations. Since run r11 the floorplan sizes the core at 38% (2.993 mm2, 7.7% over the die area goal, an open item), and global routing leaves no overflow. Run r17's detailed routing left 42 markers, and 52 cells in the pin rows beyond the pilot RAMs had been left in another row's orientation by global routing's legalization (fixed since commit f13f800, not yet run); the stage that turns such cells and reroutes their 104 nets ended with no marker. Every open item is listed with its figure in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| die area | at most 2,780,000 um2 | 2,993,451 um2 (2,112.3 x 1,417.1 um), 7.7% over; 2,775,545 um2 in runs r06 to r10, which did not route | r11, floorplan |
| starting utilization | 45% | 38.3% (scan flops counted, no taps), open; 45.3% in runs r06 to r10 | r11, floorplan and `make check-floorplan` |
| setup, mode func, ss_100C_1v60, 5% OCV | no negative slack | r17 routed layout: -0.773 ns, 71 of 13,485 endpoints (9.849 ns in all), at the pilot RAM 1 read mux; best r16: -0.212 ns, 22 endpoints; r16's ECO: +0.072 ns after its repair (estimated, not routed) | r17 `signoff run`, r16 `signoff run` |
| hold, modes func and shift | no negative slack | r17 routed layout: func met at every corner; shift -0.121 ns at ss (4 endpoints, lane 0 write pointer synchronizer), -0.013 ns at ff (`scan_in[8]`), met at tt; r16: shift -0.282, -0.187, -0.188 ns | r17 `signoff run` |
| routing, DRC, LVS, antennas | clean | r17: routing, DRC and LVS pass (0 router markers; DRC density not checked); 447 antenna nets; r16: 4 shorts, 3 spacing faults, 2 LVS shorts, 436 antenna nets | r17 `signoff run` |
| global routing overflow | none before detailed routing | r16 and r17: 0 at the first route, after repair, after the diodes, at the end and in the shift session; r10 (45% outline): 706 and 2,082 | r17, r16, r10 trial k |
| clk_core skew, insertion | 0.6 ns, 3.5 ns | r17 extracted: 2.960 to 4.260 ns at ss, skew 1.300 (tt 0.690, ff 0.466, within); best r16: 3.113 to 4.073, skew 0.961 | r17 and r16 `make clock-report` on the nominal extraction |
| lane clock skew, insertion | 0.5 ns, 3.0 ns | r17 extracted: at most 0.217 ns and 2.036 ns at ss | r17 `make clock-report` |
| clk_tx insertion | 3.0 ns | r17 extracted: 2.431 to 2.607 ns at ss | r17 `make clock-report` |
| Gray bus spread and delay | 1.0 ns, 4.0 ns per bus | r17: at most 0.653 ns and 2.602 ns on all eight buses (nominal extraction) | r17, `make gray-report` |
| phase loop latency, decision to rotation | at most 9 cycles | 7 | bench run workload |
| phase loop round trip | 9 in the plan | 9 | bench run workload |
| throughput while a backlog drains | 1,000 words per 1,000 cycles | 1,000 | bench run workload |
| power | measured on the bench's workload | 137.5 mW at 11.111 ns (an estimate: typical-only SRAM views, 5 mW per SRAM); r16: 137.9 mW | r17, `signoff run` |
| static IR drop | 3% per rail | 0.13% on VSS (2.29 mV), 0.07% on VDD (1.17 mV) | r17, `signoff run` |
| synthesized cells | 78,000 planned (locked), estimate 39,000 | 79,377 with the RTL of r17; 78,023 in r16 | r17 and r16 `signoff run` |
| coverage | 90% of lines and branches | 99.8% and 99.7% | RTL of aa09d6d with bench run `loop_gains`, `signoff run --only coverage -j 1` (42 s) |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 (one other proved equivalent) and 20 of 20 | RTL of aa09d6d with bench run `loop_gains`, `signoff run --only mutants -j 1` (254 s) |

## Status

Closed: the specification, the interface and the review tables; the bit-exact and cycle-exact reference model; the full-size RTL with the configuration port registered at its pins; the self-checking testbench with eleven runs, which all pass against the model, with 99.8% line coverage and no surviving mutant; the datapath unit testbench (`tests/unit/datapath`, outside CI and the sign-off), whose 14 cases and four-state check pass; the constraints of modes `func` and `shift`, with every port budgeted in both; the flow from synthesis to the GDS with an ECO stage between detailed routing and the final stage; the hand-off views (`make handoff`) with the check of the timing models against the flat block; the scan shift simulation, the four-state simulation and the Gray bus report, which pass on r05's routed design.

Open, each with its figure and cause in `signoff/pending` and the run records:

- Die area and starting utilization: the floorplan sizes the core at 38% (2,993,451 um2, 7.7% over the goal), because the band of the 45% outline cannot carry its east-west nets (r10: 706 overflow at the best global route, 90,830 router markers after two iterations). `make check-floorplan` reports the utilization as open.
- Routing: global routing leaves no overflow at any point (r12 to r17). Detailed routing is two stages: the first round to iteration 20, then a second round to iteration 24. Run r17 left 18 markers after the first round (7,303 s) and 42 after the second (1,772 s); with the ECO off, a stage on the routed database then turned 52 cells that global routing's legalization had left in another row's orientation, rerouted their 104 nets and ended with no marker (993 s), and the sign-off's routing, DRC and LVS checks pass. The legalization is fixed (commit f13f800) and global routing now stops on such a cell; runs r18 and r19 ran global routing with the fix and met no such cell. Run r19 (four rows beyond each pilot RAM) left 13 markers after the first round of detailed routing (iterations 0 to 20, against 18 in r17) and 138 after the second, so its antenna rounds did not run; the hold-chain stage's route of four new cells then reworked those regions and ended with no marker (`runs/r19-read-rows.rst`). Diodes placed on the first round's wires stalled run r16's second round near 13,400 markers, so the second round runs without diodes (commit fceb562), and the antennas (447 nets in r17) stay open.
- Setup at the slow corner: -0.773 ns on 71 endpoints in run r17's sign-off run, at the pilot RAM 1 read multiplexer beyond the macro: `_094559_` (o21ai_0, one of the cells that global routing gives back its former size when a larger one would move it or its neighbours more than 20 um) drives 0.052 pF at a 2.8 ns slew, and the detectors behind `rd_data_q` follow at -0.32 ns. Global routing ended at -0.080 ns on 7 endpoints of the same class; a scratch timing of mode func after the shift-mode session read -0.428 ns. Run r16 missed by 0.212 ns on 22 endpoints from the differential-mode sine lookup, a class that the RTL of run r17 shortens and that no longer appears. The pin cells filled the two rows beyond each pilot RAM to 80-84%, so run r19 keeps four (commit 545c3cd): at the end of global routing 8 resized cells there got their former sizes back instead of 39, and setup was -0.129 ns on 3 endpoints instead of -0.217 ns on 6 (run r18, same flow with two rows). On run r19's routed layout the final stage read -1.181 ns on 206 endpoints (nominal extraction), from the input `dec_ready` through `hold7690`, a 1.344 ns delay cell that the shift session's hold repair put behind its port buffer: no session times mode func after that repair. The repair has to keep mode func's setup; that is not done yet.
- `clk_core` misses its skew and insertion limits at ss after extraction (r17: 2.960 to 4.260 ns, skew 1.300 ns; tt 0.690 ns; ff 0.466 ns, within; best r16: 3.113 to 4.073 ns, skew 0.961 ns). The ECO balances the branches on extracted wires, which in run r16 moved setup from -0.178 to -0.361 ns before its repair, but its route did not converge, so it is off by default (`make eco ECO=on`).
- Hold misses in shift by 0.121 ns at ss (r17, lane 0 write pointer into its synchronizer) and by 0.013 ns at ff (`scan_in[8]` into lane 1's `mem_q[188]`), after global routing's shift-mode session took it from -0.137 and -0.243 ns to -0.043 and -0.104 ns on its own estimate (r16: -0.282 ns at ss); clock slew at tt misses by 53 ps on 100 pins, and slew and capacitance at 1,596 and 66 pins (worst at the pilot RAM 1 address pins, 3.878 ns); func hold is met at every corner. The ECO's repair on r16 left 93 slew and 35 capacitance violators with estimated wires. In run r19 the shift session left one endpoint at -0.983 ns at ss (`scan_in[8]` into lane 1's `mem_q[312]`), since its `repair_design` buffered the scan clock nets after the tree stage had balanced the scan clock's domains. With the ECO off, a stage after the orientation check now extracts the routed layout and puts chains of delay cells ahead of the endpoints that miss hold in mode shift, where mode func's setup allows (`flow/route_hold_find.tcl`, `flow/route_hold.tcl`, commit 42dbf00); on run r19's routed layout it built four cells at three scan inputs, -0.800 ns at ss the worst before.
- The ECO stage extracts in a session of its own (commit 1734016) and retries the router after DRT-1231 at a reset pin (f4c99c7). On run r16 it added or resized 2,728 cells, 2,287 of them diodes, and had 2,919 nets to route. The router met DRT-1231 again in its fifth iteration, lost those iterations in the retry, and fell from 49,958 to 13,977 markers in seven more, about 7% an iteration, so it was stopped. Since 7a5ee32 its hold buffers stay off the input port nets. Since commit a42d9ad the stage runs only with `ECO=on`; with it off, the final stage takes the routed database after the orientation check of `flow/route_orient.tcl`.
- The bench run `loop_gains` catches the last mutant of the drawn set only indirectly: the mutant's phase steps reach a decoder word once the 30 kHz carrier offset carries the phase across a lookup step, about 300 words after the gain write, so another seed or channel could move or weaken the kill. It is the only top-level run with a proportional shift other than 3, every top-level pilot table lies on the 256-QAM grid (so the detectors' low bits that off-grid pilots would set are never exercised), and the integrators' saturation in the loop filter and one branch of the datapath's top level are not covered.
- `make handoff` built every view from run r16's layout, and every timing model agreed with the flat block (903 port paths in func, 915 in shift, each corner). Under `make -j 3` the func check at ss failed once and passed alone, for a reason not found, so build it without `-j`. The views were not built from run r17's layout, and the integration notes still give run r16's figures.
- The SRAMs have a typical-corner Liberty view only, so every figure through them, and the power and IR drop, are estimates.
- Continuous integration passed in 1,575 s (26.3 minutes) on a clean clone of 6667b75 with an empty HOME, run at the lowest priority beside run r19's detailed routing on 14 threads, and in 1,392 s (23.2 minutes) on a clean clone of 9334e29 with an empty HOME, beside the `--release` sign-off run of run r17, and in 1,230 s (20.5 minutes) on a clean clone of b43218c with an empty HOME on a new machine of the same kind, beside the datapath synthesis report and the start of run r17's flow; it passed in 1,152 s (19.2 minutes) on a clean clone of 1eb5e40 with an empty HOME, beside the hand-off build, and in 1,059 s on a clean clone of fceb03b with an empty HOME, beside run r16's detailed routing and run r17's global routing, and in 1,157 s on aa09d6d (aim 20 minutes). The physical lane is the longest: synthesis 3 minutes, global placement about 23, detailed placement 4; the bench, coverage, mutants, the model's vectors and the four-state simulation, and the early sign-off run, run beside it. Global placement, whose timing-driven repair runs on one thread, is most of it.

## Using the repository

The design is signed off by the installed `signoff` command, which the project
needs together with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3.11 and the sky130A PDK in `$PDK_ROOT`. Only
`SIGNOFF PASS` from `signoff run signoff/gannat_cpr.toml` counts as signed
off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, as continuous integration runs it |
| `make vectors` | stimulus and expected results of every bench run, from `tests/cases` and the model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the bench against the drawn mutants |
| `make place` | synthesis, floorplan, power grid, scan flops and placement |
| `make cts`, `make route`, `make gds`, `make route-image`, `make congestion-image` | scan stitching and the clock trees; routing, fill and extraction; the GDS; the picture of the routed layout; the picture of the global-route congestion |
| `make signoff` | every result from the checkout to the GDS, then `signoff run` and the project's own checks |
| `make ci` | vectors; bench, coverage and mutants beside the flow through detailed placement, the floorplan check, scan stitching, `signoff run --early` and the four-state simulation |
| `make eco ECO=on` | the engineering change on the routed database (extraction, clock balance, repair in mode func, antenna diodes, incremental routing); off by default, since its route did not converge on run r16; with it off, the routed cells' orientation is checked and the hold misses of mode shift get chains of delay cells before the final stage |
| `make handoff` | the hand-off views from the routed results, with the check of the timing models |
| `make stage-report`, `make gray-report`, `make clock-report`, `make scan-sim`, `make xcheck` | the worst path of every loop stage, the Gray pointer buses, the clock trees, the scan shift simulation, the four-state simulation |

Build results go to `build/`, which is not part of the repository.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, arithmetic |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the bit-exact and cycle-exact reference model |
| `tb/`, `tests/` | the top-level testbench, its stimulus generator and cases, unit harnesses |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/`, `mk/`, `scripts/` | the flow scripts, make rules and own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |
