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

![Layout of run r14 after detailed routing, with 22 router markers left (not clean)](runs/r14-routed.png)

The design is not signed off. The last whole `signoff run` is that of run r14's routed layout without the ECO: its routing, DRC and LVS checks pass, and antennas (465 nets), setup, shift hold, clock slew, slew and capacitance and the die area are open (`SIGNOFF FAIL`, because five pending rows named nothing that failed and `runs/signoff.csv` still holds run r05's figures). In the outline of the specification's 45% starting utilization (2.776 mm2, runs r06 to r10) the band between the macro rows is 467 um high, and its met1 and met3 tracks cannot carry the band's east-west nets: run r10's best global route left 706 overflow, and the detailed router 90,830 markers after two iterations. Since run r11 the floorplan sizes the core at 38% (2.993 mm2, 7.7% over the die area goal, an open item), the band is 518.8 um high, and global routing leaves no overflow before and after repair. Run r14 routes globally resistance-aware; its detailed routing ended with 22 markers and 465 antenna nets, and its layout measures -1.222 ns of setup and 1.128 ns of core clock skew at ss. Its ECO stopped first on wires that the extractor had reordered (DRT-1010) and, with the extraction in a session of its own, was stopped after nine iterations with 5,525 markers. The RTL of run r15 selects `dec_ready` at the last gate and shortens the loop and canceller arithmetic without changing any port, and run r16 takes it, with a split clock trunk and a clock balance on the first global route, to the end of global routing at -0.384 ns (TNS -5.49 ns, 39 endpoints) with no overflow. Its first round of detailed routing left 60 markers after iteration 20 (r14: 22). The second stage, which puts the antenna diodes on those wires (2,342 for 436 nets), stopped on a reset pin without an access point (DRT-1231) and now retries after destroying the nets that the router names; it had not ended when this was written. The RTL of run r17 (merged after r16 was placed) shortens the two classes that r16 left, the LMS error rotation and the detectors, by about 1 ns on the synthesized netlist; no layout has been made from it. Every open item is listed with its figure in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| die area | at most 2,780,000 um2 | 2,993,451 um2 (2,112.3 x 1,417.1 um), 7.7% over; 2,775,545 um2 in runs r06 to r10, which did not route | r11, floorplan |
| starting utilization | 45% | 38.3% (scan flops counted, no taps), open; 45.3% in runs r06 to r10 | r11, floorplan and `make check-floorplan` |
| setup, mode func, ss_100C_1v60, 5% OCV | no negative slack | r16: -0.384 ns (39 endpoints) at the end of global routing; r14: -1.222 ns, 280 endpoints, on the routed layout (22 markers) without the ECO, -0.698 ns after the ECO's repair (estimated) | r16 `global_route_timing.rpt`; r14 `signoff run --only` in a scratch folder and `eco.rpt` |
| hold, modes func and shift | no negative slack | r14 routed layout: func met at every corner; shift -0.524 (ss), -0.258 (tt), -0.161 ns (ff), worst `tx_in[61]`; r16: +0.255 ns at ss and -0.002 ns at ff (one endpoint) at the end of global routing | r14 `signoff run`; r16 `global_route_timing.rpt` |
| routing, DRC, LVS, antennas | clean | r14 whole sign-off run: routing, DRC (236 rules, density not checked) and LVS clean with the router's 22 markers, 465 antenna nets; its ECO was stopped at 5,525 markers after iteration 9; r16: detailed routing not ended | r14 `signoff run` in the run's tree, `eco_route.log` |
| global routing overflow | none before detailed routing | r16: 0 at the first route, 0 after repair, 0 after the diodes and at the end of the stage; r10 (45% outline): 706 and 2,082 | r16, r10 trial k |
| clk_core skew, insertion | 0.6 ns, 3.5 ns | r14 extracted: 2.961 to 4.089 ns at ss, skew 1.128 (tt 0.682, ff 0.474, within); r13: skew 1.842 at ss | r14 and r13 `make clock-report` on a scratch extraction |
| lane clock skew, insertion | 0.5 ns, 3.0 ns | r14 extracted: at most 0.121 ns and 2.065 ns at ss | r14 `make clock-report` |
| clk_tx insertion | 3.0 ns | r14 extracted: 2.424 to 2.577 ns at ss | r14 `make clock-report` |
| Gray bus spread and delay | 1.0 ns, 4.0 ns per bus | at most 0.25 ns and 1.04 ns on all eight buses, extracted wires | r05, `make gray-report` |
| phase loop latency, decision to rotation | at most 9 cycles | 7 | bench run workload |
| phase loop round trip | 9 in the plan | 9 | bench run workload |
| throughput while a backlog drains | 1,000 words per 1,000 cycles | 1,000 | bench run workload |
| power | measured on the bench's workload | 139 mW at 11.111 ns (an estimate: typical-only SRAM views, 5 mW per SRAM) | r14, `signoff run` |
| static IR drop | 3% per rail | 0.055% (VDD) and 0.105% (VSS) | r14, `signoff run` |
| synthesized cells | 78,000 planned (locked), estimate 39,000 | 79,383 (0.499 mm2) with the RTL of r17; 78,029 (0.493 mm2) in r16 | r17 and r16, synthesis |
| coverage | 90% of lines and branches | 99.8% and 99.7% | RTL of aa09d6d with bench run `loop_gains`, `signoff run --only coverage -j 1` (42 s) |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 (one other proved equivalent) and 20 of 20 | RTL of aa09d6d with bench run `loop_gains`, `signoff run --only mutants -j 1` (254 s) |

## Status

Closed: the specification, the interface and the review tables; the bit-exact and cycle-exact reference model; the full-size RTL with the configuration port registered at its pins; the self-checking testbench with eleven runs, which all pass against the model, with 99.8% line coverage and no surviving mutant; the datapath unit testbench (`tests/unit/datapath`, outside CI and the sign-off), whose 14 cases and four-state check pass; the constraints of modes `func` and `shift`, with every port budgeted in both; the flow from synthesis to the GDS with an ECO stage between detailed routing and the final stage; the hand-off views (`make handoff`) with the check of the timing models against the flat block; the scan shift simulation, the four-state simulation and the Gray bus report, which pass on r05's routed design.

Open, each with its figure and cause in `signoff/pending` and the run records:

- Die area and starting utilization: the floorplan sizes the core at 38% (2,993,451 um2, 7.7% over the goal), because the band of the 45% outline cannot carry its east-west nets (r10: 706 overflow at the best global route, 90,830 router markers after two iterations). `make check-floorplan` reports the utilization as open.
- Routing: global routing leaves no overflow at any point (r12 to r16). Run r14's detailed routing left 22 markers after iteration 20 (2 h 5 min) and after a second round to iteration 64. Detailed routing is now two stages: the first round to iteration 20, then one round of antenna diodes on its wires and the second round to the router's end (commit 1e14da1). Run r16's first round left 60 markers after iteration 20 (7,573 s). Its second stage stopped on DRT-1231 at a reset pin, as r14's ECO had, and runs again with the retry on the branch `r16-flow`.
- Setup at the slow corner: -0.384 ns (TNS -5.49 ns, 39 endpoints) at the end of run r16's global routing, against -1.293 ns in r14. The worst path now runs from the differential-mode sine lookup through the canceller's derotation and error into `error_q_s4_q`, about 45 gates in one cycle. r14's routed layout measured -1.222 ns in the sign-off subset.
- `clk_core` misses its skew and insertion limits at ss after extraction (r14: 2.961 to 4.089 ns, skew 1.128 ns; tt 0.682 ns; ff 0.474 ns, within). Run r16 splits the farthest columns' trunks and balances the branch delay cells on the first global route (sinks below them 2.900 to 3.585 ns, from 3.074 to 4.142 ns); no routed figure exists yet.
- Hold misses in shift by 0.524 ns at ss (r14, `tx_in[61]`, whose registers took `scan_clk` 1.12 ns after the core's), clock slew at tt by 19 ps on 93 pins, and slew and capacitance at 1,683 and 51 pins; func hold is met at every corner. Run r16 delays the core's scan input as well. Antennas (465 nets) wait for the diodes that now go in between the two rounds of detailed routing.
- The ECO stage extracts in a session of its own (commit 1734016), because the extractor reorders the wires in place and the router refused 85 of them (DRT-1010). On run r14's layout it then routed 6,379 nets, among them the 119 reset nets, whose wires it had destroyed after a router session found no access point at three reset pins (DRT-1231); it still had 5,525 markers after iteration 9 and was stopped. It now destroys only the nets that the router names.
- The bench run `loop_gains` catches the last mutant of the drawn set only indirectly: the mutant's phase steps reach a decoder word once the 30 kHz carrier offset carries the phase across a lookup step, about 300 words after the gain write, so another seed or channel could move or weaken the kill. It is the only top-level run with a proportional shift other than 3, every top-level pilot table lies on the 256-QAM grid (so the detectors' low bits that off-grid pilots would set are never exercised), and the integrators' saturation in the loop filter and one branch of the datapath's top level are not covered.
- The SRAMs have a typical-corner Liberty view only, so every figure through them, and the power and IR drop, are estimates.
- Continuous integration passed in 1,157 s (19.3 minutes) on a clean clone of aa09d6d with an empty HOME, beside a detailed routing session, and in 1,296 s on 1e14da1; it passed in 1,422 s at the landing of 2e35bcf and 1,971 s at that of 789710c; it took 36 minutes (2,180 s) on a clean clone of 05e910f with an empty HOME, on a machine whose cores a detailed route at 14 threads shared, and 31.5 minutes (1,892 s) on 2e60aee beside a global routing session (aim 20). The physical lane is the longest: synthesis 3 minutes, global placement about 23, detailed placement 4; the bench, coverage, mutants, the model's vectors and the four-state simulation, and the early sign-off run, run beside it. Global placement, whose timing-driven repair runs on one thread, is most of it.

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
| `make eco` | the engineering change on the routed database (extraction, clock balance, repair in mode func, antenna diodes, incremental routing) |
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
