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

![Layout of run r21, routed with no router marker (not signed off)](runs/r21-routed.png)

The design is not signed off. Every result that stands is listed with its run below, and every open item with its figure in `signoff/pending`.

The RTL of commit c65f859 carries three fixes that change what the ports show, each with the model, the documents and a test that failed before it:

- The decoder port has a third entry, so a single cycle with `dec_ready` low costs one lock-step read, and a train of one-cycle stalls within the stall bound no longer overruns a lane (bench run `stall_bound`).
- Every restart of the marker search drops the words that the lane FIFOs hold, so a search after an overrun cannot lock across the lost words (bench run `overrun_restart`).
- The loops take the pilots as the reference in the preamble of every frame, also in TRACK, the taps adapt on the pilots from the first acquisition, and the differential-mode integrator holds outside TRACK. At 256-QAM with crosstalk of three streams at -20 dB, paths that start 2.4 rad apart no longer lock a quarter or half turn off (datapath loop check, 22 cases).

Mode shift no longer times the D inputs of the scan flops, which scan_en switches off, so the hold repair of mode shift stays off the functional paths (commit 2681c39).

Run r21 lays out that RTL with the flow of commit 618f59f (`runs/r21-data-faults.rst`). Its whole `signoff run` (a tree of commit cd8a1e7, -j 12) ends in `SIGNOFF OPEN`. 24 groups pass, routing, DRC and LVS among them. Setup in mode func misses by 0.703 ns at ss on 36 endpoints, from the pilot RAM read registers into the detectors, and hold is met in both modes at every corner. Antenna (450 nets), clocks (slew at tt, 185 ps on 106 pins), electrical and goals are open. A repair on r21's routed layout (run r22) timed worse once routed and was not kept (`runs/r22-routed-repair.rst`). The hand-off views and the integration notes (`doc/integration.rst`) are those of run r21.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| die area | at most 2,780,000 um2 | 2,993,411 um2 (2,112.3 x 1,417.1 um), 7.7% over; 2,775,545 um2 in runs r06 to r10, which did not route | r11 floorplan, kept since |
| starting utilization | 45% | 39.2% (flops at their scan twins' area, taps left out), open, in the floorplan kept since r11; 45.3% in runs r06 to r10 | r21, `make check-floorplan` |
| setup, mode func, ss_100C_1v60, 5% OCV | no negative slack | r21 sign-off: -0.703 ns on 36 of 13,813 endpoints (TNS -9.618 ns), from the pilot RAM read registers into the detectors; r19 sign-off: -1.407 ns on 336 | r21 `signoff run` |
| hold, modes func and shift | no negative slack | r21 sign-off: met in both modes at every corner (worst +0.030 ns at ff) | r21 `signoff run` |
| routing, DRC, LVS, antennas | clean | r21: routing, DRC and LVS pass (0 router markers; DRC density not checked); 450 antenna nets | r21 `signoff run` |
| global routing overflow | none before detailed routing | 0 at every step in runs r11 to r21 | r21 |
| clk_core skew, insertion | 0.6 ns, 3.5 ns | r21 extracted: 3.113 to 3.993 ns at ss, skew 0.880, open (tt 0.556, ff 0.367, within); r17: 2.960 to 4.260 ns, skew 1.300 | r21 `make clock-report` on the hand-off SPEFs |
| lane clock skew, insertion | 0.5 ns, 3.0 ns | r21 extracted: at most 0.126 ns and 2.118 ns at ss | r21 `make clock-report` |
| clk_tx insertion | 3.0 ns | r21 extracted: 2.232 to 2.845 ns at ss | r21 `make clock-report` |
| Gray bus spread and delay | 1.0 ns, 4.0 ns per bus | r21: at most 0.389 ns (lane 1 write) and 1.121 ns (lane 0 read) on all eight buses, the spread counted from launch clock arrival plus data path less capture clock arrival; r19: 0.657 and 3.599 ns, with two hold cells of the shift session on lane 1's read pointer | r21 and r19, `make gray-report` on the final extraction |
| phase loop latency, decision to rotation | at most 9 cycles | 7 | bench run workload |
| phase loop round trip | 9 in the plan | 9 | bench run workload |
| throughput while a backlog drains | 1,000 words per 1,000 cycles | 1,000 | bench run workload |
| throughput with one-cycle stalls | one symbol per stream per cycle | 60 stalls, one in every ten cycles, at 500 symbols of skew: every arriving word taken, no overrun | bench run stall_bound |
| power | measured on the bench's workload | 138.5 mW at 11.111 ns, tt (an estimate: typical-only SRAM views) | r21 `signoff run` |
| static IR drop | 3% per rail | 0.097% on VSS (1.75 mV), 0.050% on VDD (0.89 mV) | r21 `signoff run` |
| synthesized cells | 78,000 planned (locked), estimate 39,000 | 80,805 with the RTL of c65f859 (the sign-off's size check counts 77,175, buffers and ties aside) | r21 synthesis, r21 `signoff run` |
| coverage | 90% of lines and branches | 99.77% and 99.68% | r21 `signoff run` (RTL of c65f859) |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20; the survivor needs a preamble past 16,384 symbols and is caught by the datapath unit case `long_preamble` | same run; `tests/unit/datapath/run_datapath.py` |

## Status

Closed: the specification, the interface and the review tables; the bit-exact and cycle-exact reference model; the full-size RTL; the self-checking testbench with twelve runs, which all pass against the model and carry checks of their own that do not use it (register fields, the order of noise-free decisions, the throughput of a stall train, one symbol on all four streams); the datapath unit testbench and loop check (`tests/unit/datapath`, outside CI and the sign-off), whose 15 bit-exact cases, four-state check and 22 loop-check cases pass; the control and front unit benches (`tests/unit/control`, `tests/unit/front`, outside CI), which pass; the constraints of modes `func` and `shift`; the flow from synthesis to the GDS. On run r21's routed layout the scan shift simulation (every data port changing while the chains shift, 10,872 bits) and the Gray bus report pass, and the floorplan check passes every item but the starting utilization. The four-state simulation (`make xcheck`) passes on the RTL of c65f859.

Open, each with its figure in `signoff/pending` and the run records:

- Die area and starting utilization: the floorplan sizes the core at 38% (2,993,411 um2, 7.7% over the goal), because the band of the 45% outline cannot carry its east-west nets (run r10: 706 overflow at the best global route, 90,830 router markers after two iterations).
- Setup in mode func at ss: run r21's sign-off run misses by 0.703 ns on 36 endpoints, from the pilot RAM read registers into the detectors. The read data nets beyond the pilot RAM rows run through full rows, and their routed wires are longer than the estimates that global routing's repair sized them for.
- Antennas: 450 nets in run r21. Global routing's repair gives no second diode to a net that has one (GRT-0243), and the diode rounds after detailed routing run only after a second round with no marker, which r21's did not reach (80 markers). The diode stage (`make diodes`, one diode beside each violating gate) left 166 nets on r21's layout with a clean route (run r23), but that route sent one net into detector 1 round a 0.888 pF detour, and the fill stage read -3.162 ns of setup, so it is not part of `make route` either.
- Clocks: `clk_core` skew 0.880 ns and insertion 3.993 ns at ss (run r21, extracted; limits 0.6 and 3.5 ns) and clock slew 185.08 ps at tt on 106 pins (limit 150 ps, run r21 sign-off). The port register skew passes in every domain.
- Electrical: in run r21, slew over 1 ns at 1,983 pins at ss (worst `u_deskew_ram3` `addr1[2]`, 2.289 ns) and 6 at tt, and capacitance over the limit at 14 pins (the pilot RAM read data pins, worst 40.65 fF against 27.56 fF).
- The repair on the routed layout (`make repair`, `make diodes`, run r22) is not part of `make route`. On run r21's layout it estimated setup at +0.023 ns after 341 changes, but its route, timed on its own extraction, read -1.486 ns on 561 endpoints and -0.335 ns of hold at ff, because the nets it resized were routed longer than its placement estimates (`runs/r22-routed-repair.rst`). The older ECO stage (`make eco ECO=on`) is off too, since its route did not converge on run r16. With both off, the routed layout gets the orientation check and the hold chains of mode shift (`flow/route_hold_find.tcl`, `flow/route_hold.tcl`).
- The tree stage's scan clock balance adds at most one `clkdlybuf4s50_1` per domain in each of its four rounds, which leaves the lane registers 1.0 to 1.2 ns earlier on `scan_clk` than the transmit registers in run r21. The hold repairs that follow meet shift hold at every corner in r21's sign-off run.
- The hand-off views are built from run r21's layout (`make handoff HANDOFF_RUN=r21`). Every timing model agrees with the flat block at every corner (903 port paths in mode func and 347 in mode shift, whose 284 data ports that load only scan flops' D inputs have no arc and no flat path), and the Gray report passes. Run r21 is not signed off, so the views serve to build and test the integration, not to tape out.
- The SRAMs have a typical-corner Liberty view only, so every figure through them, and the power and IR drop, are estimates.
- Tests: the mutant draw of the sign-off leaves one survivor, bit 14 of the preamble count in TRACK, which only a preamble of more than 16,384 symbols reaches; the bench has its twelve runs and 40 s, so the datapath unit case `long_preamble` (20,932 cycles) catches it outside the sign-off. Run `overrun_restart` exposes the FIFO fault only for stall starts in a window about 15 symbols wide, and holds the LMS off, because four equal streams make every aggressor equal its victim. Run `stall_bound`'s throughput window allows 3 words, a margin reasoned from the backlog, not measured. The loop figures are measured on a phase kick in ACQUIRE, where the LMS now adapts too, which moves the samples by about 10 LSB against the case's 30 LSB limit. In the first frame's data a victim whose taps lag can still see decision errors, which a sweep of 24 start phases (not committed) saw gone by the end of the second preamble. With `ACQ_LENGTH` 0 the loops use no pilots and can slip as before.
- Continuous integration passed with an empty HOME on a clean clone of 17b3ab3 in 952 s (15.9 minutes) on an otherwise idle machine, and on c96f216 in 1,094 s beside a 14-thread routing session. Global placement is most of it.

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
| `make repair`, `make diodes` | the repair on the routed layout (extraction at each corner with the kit's rules; clock transitions at tt, electrical and setup repair, hold repair if needed; legalization of the changed cells, the route of their nets and its timing), then one diode beside each gate that breaks an antenna rule, with the route of those nets; neither is part of `make route`, since on runs r22 and r23 each route timed worse than the layout it started from (`runs/r22-routed-repair.rst`) |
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
