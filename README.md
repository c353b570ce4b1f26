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

![Layout of run r16 after the second detailed-routing stage, with 98 router markers left (not clean)](runs/r16-routed.png)

The design is not signed off. The last whole `signoff run` is that of run r16's routed layout without the ECO (`SIGNOFF FAIL`): setup in func misses by 0.212 ns at ss on 22 endpoints, hold in shift by 0.282 ns, and routing, DRC and LVS fail at the router's markers (4 shorts, 3 spacing faults, 2 LVS shorts), with 436 antenna nets, clock slew at tt on 56 pins, slew and capacitance at 1,210 and 55 pins, and the die area open. In the outline of the specification's 45% starting utilization (2.776 mm2, runs r06 to r10) the band between the macro rows is 467 um high, and its met1 and met3 tracks cannot carry the band's east-west nets: run r10's best global route left 706 overflow, and the detailed router 90,830 markers after two iterations. Since run r11 the floorplan sizes the core at 38% (2.993 mm2, 7.7% over the die area goal, an open item), and global routing leaves no overflow. Run r16 (the RTL of run r15 with a split clock trunk and a clock balance on the first global route) ends global routing at -0.384 ns with no overflow, its detailed routing at 98 markers, and its extracted layout at -0.178 ns before the ECO (run r14: -1.222 ns in the sign-off run). Diodes placed between the two detailed-routing rounds stalled the router near 13,400 markers, and the ECO's route, with its own diodes, repair and the markers' cells moved apart, fell from 49,958 to 13,977 markers in seven iterations and was stopped, so no routed layout carries the ECO yet. The RTL of run r17 on main shortens the LMS error rotation and the detectors by about 1 ns; its global routing meets setup everywhere except 30 endpoints from the pilot RAM 0 read register into detector 0 (-1.944 ns), where cells outside the band were given back their former sizes. Every open item is listed with its figure in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| die area | at most 2,780,000 um2 | 2,993,451 um2 (2,112.3 x 1,417.1 um), 7.7% over; 2,775,545 um2 in runs r06 to r10, which did not route | r11, floorplan |
| starting utilization | 45% | 38.3% (scan flops counted, no taps), open; 45.3% in runs r06 to r10 | r11, floorplan and `make check-floorplan` |
| setup, mode func, ss_100C_1v60, 5% OCV | no negative slack | r16 routed layout without the ECO: -0.212 ns, 22 of 13,306 endpoints (1.907 ns in all); -0.178 ns in the ECO's own extraction, +0.072 ns after its repair (estimated, not routed); r14: -1.222 ns, 280 endpoints | r16 `signoff run` in a tree of `r16-flow`, `eco.rpt` |
| hold, modes func and shift | no negative slack | r16 routed layout: func met at every corner; shift -0.282 (ss, `tx_in[81]`), -0.187 (tt), -0.188 ns (ff, lane 1 read pointer synchronizer); r14: shift -0.524 ns at ss | r16 `signoff run` |
| routing, DRC, LVS, antennas | clean | r16 without the ECO: 4 shorts, 2 met1 spacing and 1 mcon cut spacing faults (ct.2 and m1.2 in DRC, 2 LVS shorts), all at the router's markers, of 98; 436 antenna nets; r14: routing, DRC and LVS clean with 22 markers, 465 antenna nets | r16 `signoff run`; r14 `signoff run` |
| global routing overflow | none before detailed routing | r16 and r17's second attempt: 0 at the first route, after repair, after the diodes and at the end; r10 (45% outline): 706 and 2,082 | r16, r17, r10 trial k |
| clk_core skew, insertion | 0.6 ns, 3.5 ns | r16 extracted: 3.113 to 4.073 ns at ss, skew 0.961 (tt 0.612, ff 0.421, within); r14: 2.961 to 4.089, skew 1.128 | r16 and r14 `make clock-report` on the nominal extraction |
| lane clock skew, insertion | 0.5 ns, 3.0 ns | r16 extracted: at most 0.226 ns and 2.083 ns at ss | r16 `make clock-report` |
| clk_tx insertion | 3.0 ns | r16 extracted: 2.362 to 2.447 ns at ss | r16 `make clock-report` |
| Gray bus spread and delay | 1.0 ns, 4.0 ns per bus | at most 0.379 ns and 1.093 ns on all eight buses, nominal extraction | r16, `make gray-report` |
| phase loop latency, decision to rotation | at most 9 cycles | 7 | bench run workload |
| phase loop round trip | 9 in the plan | 9 | bench run workload |
| throughput while a backlog drains | 1,000 words per 1,000 cycles | 1,000 | bench run workload |
| power | measured on the bench's workload | 137.9 mW at 11.111 ns (an estimate: typical-only SRAM views, 5 mW per SRAM) | r16, `signoff run` |
| static IR drop | 3% per rail | 0.122% (2.195 mV) | r16, `signoff run` |
| synthesized cells | 78,000 planned (locked), estimate 39,000 | 79,383 (0.499 mm2) with the RTL of r17; 78,029 (0.493 mm2) in r16 | r17 and r16, synthesis |
| coverage | 90% of lines and branches | 99.8% and 99.7% | RTL of aa09d6d with bench run `loop_gains`, `signoff run --only coverage -j 1` (42 s) |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 (one other proved equivalent) and 20 of 20 | RTL of aa09d6d with bench run `loop_gains`, `signoff run --only mutants -j 1` (254 s) |

## Status

Closed: the specification, the interface and the review tables; the bit-exact and cycle-exact reference model; the full-size RTL with the configuration port registered at its pins; the self-checking testbench with eleven runs, which all pass against the model, with 99.8% line coverage and no surviving mutant; the datapath unit testbench (`tests/unit/datapath`, outside CI and the sign-off), whose 14 cases and four-state check pass; the constraints of modes `func` and `shift`, with every port budgeted in both; the flow from synthesis to the GDS with an ECO stage between detailed routing and the final stage; the hand-off views (`make handoff`) with the check of the timing models against the flat block; the scan shift simulation, the four-state simulation and the Gray bus report, which pass on r05's routed design.

Open, each with its figure and cause in `signoff/pending` and the run records:

- Die area and starting utilization: the floorplan sizes the core at 38% (2,993,451 um2, 7.7% over the goal), because the band of the 45% outline cannot carry its east-west nets (r10: 706 overflow at the best global route, 90,830 router markers after two iterations). `make check-floorplan` reports the utilization as open.
- Routing: global routing leaves no overflow at any point (r12 to r17). Detailed routing is two stages: the first round to iteration 20, then a second round to iteration 24, where its markers stand (r14: 22 markers from iteration 20 to 64). Run r16 left 60 markers after the first round (7,573 s) and 98 after the second (3,684 s); seven of them are faults of the sign-off's routing, DRC and LVS checks. Diodes placed on the first round's wires stalled the second round near 13,400 markers, most of them on the 436 nets that took a diode, and a second round without them left 191 after its first iteration. Why the router does not find room again for those nets was not found, so the second round now runs without diodes (commit fceb562), and the antennas (436 nets) stay open.
- Setup at the slow corner: -0.212 ns on 22 endpoints in run r16's sign-off run, from the differential-mode sine lookup into the tap rotation, a class that the RTL of run r17 shortens. Run r17's global routing first missed by 4.535 ns at the configuration inputs, where hold repair had put delay cells ahead of the port buffers and legalization had placed them 450 um away (fixed in 7a5ee32), and then by 1.944 ns on 30 endpoints from the pilot RAM 0 read register into detector 0, behind cells outside the band that legalization gives back their former sizes. Marking those cells dont_touch for setup repair stopped the stage with RSZ-2008 and was dropped.
- `clk_core` misses its skew and insertion limits at ss after extraction (r16: 3.113 to 4.073 ns, skew 0.961 ns; tt 0.612 ns; ff 0.421 ns, within; r14: skew 1.128 ns). The ECO balances the branches on extracted wires, which in run r16 moved setup from -0.178 to -0.361 ns before its repair, but its route was stopped.
- Hold misses in shift by 0.282 ns at ss (r16, `tx_in[81]`) and by 0.187 and 0.188 ns at tt and ff at lane 1's read pointer synchronizer, clock slew at tt by 19 ps on 56 pins, and slew and capacitance at 1,210 and 55 pins (worst at the deskew RAM 3 address pins, 4.045 ns); func hold is met at every corner. The ECO's repair left 93 slew and 35 capacitance violators with estimated wires.
- The ECO stage extracts in a session of its own (commit 1734016) and retries the router after DRT-1231 at a reset pin (f4c99c7). On run r16 it added or resized 2,728 cells, 2,287 of them diodes, and had 2,919 nets to route. The router met DRT-1231 again in its fifth iteration, lost those iterations in the retry, and fell from 49,958 to 13,977 markers in seven more, about 7% an iteration, so it was stopped. Since 7a5ee32 its hold buffers stay off the input port nets.
- The bench run `loop_gains` catches the last mutant of the drawn set only indirectly: the mutant's phase steps reach a decoder word once the 30 kHz carrier offset carries the phase across a lookup step, about 300 words after the gain write, so another seed or channel could move or weaken the kill. It is the only top-level run with a proportional shift other than 3, every top-level pilot table lies on the 256-QAM grid (so the detectors' low bits that off-grid pilots would set are never exercised), and the integrators' saturation in the loop filter and one branch of the datapath's top level are not covered.
- `make handoff` built every view from run r16's layout, and every timing model agreed with the flat block (903 port paths in func, 915 in shift, each corner). Under `make -j 3` the func check at ss failed once and passed alone, for a reason not found, so build it without `-j`.
- The SRAMs have a typical-corner Liberty view only, so every figure through them, and the power and IR drop, are estimates.
- Continuous integration passed in 1,230 s (20.5 minutes) on a clean clone of b43218c with an empty HOME on a new machine of the same kind, beside the datapath synthesis report and the start of run r17's flow; it passed in 1,152 s (19.2 minutes) on a clean clone of 1eb5e40 with an empty HOME, beside the hand-off build, and in 1,059 s on a clean clone of fceb03b with an empty HOME, beside run r16's detailed routing and run r17's global routing, and in 1,157 s on aa09d6d (aim 20 minutes). The physical lane is the longest: synthesis 3 minutes, global placement about 23, detailed placement 4; the bench, coverage, mutants, the model's vectors and the four-state simulation, and the early sign-off run, run beside it. Global placement, whose timing-driven repair runs on one thread, is most of it.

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
| `make eco ECO=on` | the engineering change on the routed database (extraction, clock balance, repair in mode func, antenna diodes, incremental routing); off by default, since its route did not converge on run r16, and then the final stage takes the routed database unchanged |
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
