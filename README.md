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

![Layout of run r24, run r21's routed layout with the RTL change (not signed off)](runs/r24-routed.png)

The design is not signed off. Every result that stands is listed with its run below, and every open item with its figure in `signoff/pending`.

The block as it stands is run r24. Run r21 laid out the RTL of commit c65f859, and run r24 puts an RTL change into its routed database. The frozen sources of run r21 (`rtl/`, `model/`, `tb/`, `tests/` and the flow, as at commit 2315f30) stay as they are, so that make rebuilds that database, and the change is the patch `eco/r24-stall-flush.patch`, which make applies to a copy in `build/eco/src`. The patched copy is the design that the change's sign-off configuration (`signoff/gannat_cpr_eco.toml`) checks, and what the specification and the interface document describe.

The RTL carries five fixes that change what the ports show, each with the model, the documents and a bench run that failed before it:

- A lock-step read needs only `advance_next`, so a cycle with `dec_ready` low costs one read slot however close the stalls come, and a stall pattern within the stall bound takes every arriving word (bench run `stall_bound`, four one-cycle stalls two cycles apart in every 36 cycles; the patch).
- A lane FIFO drops its oldest word in a flush cycle too, so restarts that come in nearly every cycle while several lanes overrun cannot keep the FIFOs full, and the block locks on the markers that follow an overrun (bench run `overrun_restart`; the patch).
- The decoder port has a third entry, which takes the word that arrives in a stalled cycle (commit c65f859).
- Every restart of the marker search drops the words that the lane FIFOs hold, so a search after an overrun cannot lock across the lost words (commit c65f859).
- The loops take the pilots as the reference in the preamble of every frame, also in TRACK, the taps adapt on the pilots from the first acquisition, and the differential-mode integrator holds outside TRACK. At 256-QAM with crosstalk of three streams at -20 dB, paths that start 2.4 rad apart no longer lock a quarter or half turn off (datapath loop check, 22 cases; commit c65f859).

Run r24 (`runs/r24-rtl-change.rst`) puts the change into run r21's routed database with `flow/rtl_change.tcl`: 435 edits, 144 cells added or replaced, and 312 nets routed again to no router marker. Its whole sign-off run (`signoff run signoff/gannat_cpr_eco.toml -j 12` on commit c0bcbcc) ends in `SIGNOFF OPEN`. 25 groups pass, among them frozen (no cell moved, 4 removed, 144 added), equivalence with the patched RTL's synthesis, rtl, gatesim, the bench, coverage and mutants, routing, DRC and LVS. Setup in mode func misses by 0.703 ns at ss on 43 endpoints, on run r21's worst path from the pilot RAM read registers into the detectors, and hold is met in both modes at every corner. Antenna (455 nets), clocks (slew at tt, 185 ps on 106 pins), electrical and the die area are open, as in run r21. The project's own checks of the changed layout (`make eco-checks`) pass but for the starting utilization and the `clk_core` tree at ss, and the hand-off views and the integration notes (`doc/integration.rst`) are those of run r24.

Run r21 laid out the RTL of c65f859 with the flow of commit 618f59f (`runs/r21-data-faults.rst`). Its whole `signoff run` (a tree of commit cd8a1e7, -j 12) ends in `SIGNOFF OPEN`. 24 groups pass, routing, DRC and LVS among them. Setup in mode func misses by 0.703 ns at ss on 36 endpoints, from the pilot RAM read registers into the detectors, and hold is met in both modes at every corner. Antenna (450 nets), clocks (slew at tt, 185 ps on 106 pins), electrical and goals are open. A repair on r21's routed layout (run r22) timed worse once routed and was not kept (`runs/r22-routed-repair.rst`).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| die area | at most 2,780,000 um2 | 2,993,411 um2 (2,112.3 x 1,417.1 um), 7.7% over; 2,775,545 um2 in runs r06 to r10, which did not route | r11 floorplan, kept since |
| starting utilization | 45% | 39.2% (flops at their scan twins' area, taps left out), open, in the floorplan kept since r11; 45.3% in runs r06 to r10 | r24, `make eco-checks` |
| setup, mode func, ss_100C_1v60, 5% OCV | no negative slack | r24 sign-off: -0.703 ns on 43 of 13,843 endpoints (TNS -10.63 ns), run r21's worst path from the pilot RAM read registers into the detectors; r21: -0.703 ns on 36 of 13,813 (TNS -9.618 ns); r19: -1.407 ns on 336 | r24 `signoff run` of c0bcbcc; r21 `signoff run` |
| hold, modes func and shift | no negative slack | r24 sign-off: met in both modes at every corner (worst +0.030 ns at ff in mode func, +0.062 ns in mode shift) | r24 `signoff run` |
| routing, DRC, LVS, antennas | clean | r24: routing, DRC and LVS pass (0 router markers; DRC density not checked); 455 antenna nets (r21: 450) | r24 `signoff run` |
| global routing overflow | none before detailed routing | 0 at every step in runs r11 to r21 | r21 |
| clk_core skew, insertion | 0.6 ns, 3.5 ns | r24 extracted: 3.043 to 3.925 ns at ss, skew 0.882, open (tt 0.572, ff 0.400, within); r21 on the hand-off SPEFs: 3.113 to 3.993 ns, skew 0.880 | r24 `make eco-checks` on the final extraction; r21 `make clock-report` |
| lane clock skew, insertion | 0.5 ns, 3.0 ns | r24 extracted: at most 0.122 ns and 2.080 ns at ss | r24 `make eco-checks` |
| clk_tx insertion | 3.0 ns | r24 extracted: 2.137 to 2.697 ns at ss | r24 `make eco-checks` |
| Gray bus spread and delay | 1.0 ns, 4.0 ns per bus | r24: at most 0.393 ns (lane 1 write) and 1.233 ns (lane 0 read) on all eight buses, the spread counted from launch clock arrival plus data path less capture clock arrival; r21: 0.389 and 1.121 ns | r24 `make eco-checks`, r21 `make gray-report`, both on the final extraction |
| phase loop latency, decision to rotation | at most 9 cycles | 7 | bench run workload |
| phase loop round trip | 9 in the plan | 9 | bench run workload |
| throughput while a backlog drains | 1,000 words per 1,000 cycles | 1,000 | bench run workload |
| throughput with one-cycle stalls | one symbol per stream per cycle | at 500 symbols of skew, 60 stalls one in every ten cycles, then four stalls two cycles apart in every 36 cycles 40 times: every arriving word taken, no overrun | bench run stall_bound (patched copy) |
| relock after stalls past the bound | on the markers that follow an overrun | locked on the first markers after the overrun, after a 900-cycle stall at 300 symbols of skew and after three stalls past the bound within five symbols of skew | bench run overrun_restart (patched copy) |
| power | measured on the bench's workload | 138.7 mW at 11.111 ns, tt (an estimate: typical-only SRAM views); r21: 138.5 mW | r24 `signoff run` |
| static IR drop | 3% per rail | 0.097% (1.751 mV) on the worse rail; r21: 0.097% on VSS (1.75 mV), 0.050% on VDD (0.89 mV) | r24 `signoff run` |
| synthesized cells | 78,000 planned (locked), estimate 39,000 | 80,958 with the patched RTL (the sign-off's size check counts 77,351, buffers and ties aside); 80,805 with the RTL of c65f859 | r24 `signoff run`; r21 synthesis |
| coverage | 90% of lines and branches | 99.77% and 99.68% with the patched RTL | r24 `signoff run` |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20; the survivor needs a preamble past 16,384 symbols and is caught by the datapath unit case `long_preamble` | r24 `signoff run`; `tests/unit/datapath/run_datapath.py` |

## Status

Closed: the specification, the interface and the review tables; the bit-exact and cycle-exact reference model; the full-size RTL; the self-checking testbench with twelve runs, which all pass against the model and carry checks of their own that do not use it (register fields, the order of noise-free decisions, the throughput of a stall train, one symbol on all four streams); the datapath unit testbench and loop check (`tests/unit/datapath`, outside CI and the sign-off), whose 15 bit-exact cases, four-state check and 22 loop-check cases pass; the control and front unit benches (`tests/unit/control`, `tests/unit/front`, outside CI), which pass; the constraints of modes `func` and `shift`; the flow from synthesis to the GDS. On run r24's layout (`make eco-checks`) the scan shift simulation (every data port changing while the chains shift, 11,040 bits through 12 chains with the 15 new scan flops) and the Gray bus report pass, the floorplan check passes every item but the starting utilization (6,666 scan flops, none plain), and the clock report misses only on `clk_core` at ss. The four-state simulation passes on the RTL of c65f859 (`make xcheck`) and on the patched copy (in `make ci-bench`).

Open, each with its figure in `signoff/pending` and the run records:

- Die area and starting utilization: the floorplan sizes the core at 38% (2,993,411 um2, 7.7% over the goal), because the band of the 45% outline cannot carry its east-west nets (run r10: 706 overflow at the best global route, 90,830 router markers after two iterations).
- Setup in mode func at ss: run r24's sign-off run misses by 0.703 ns on 43 endpoints and run r21's on 36, both from the pilot RAM read registers into the detectors. The read data nets beyond the pilot RAM rows run through full rows, and their routed wires are longer than the estimates that global routing's repair sized them for.
- Antennas: 455 nets in run r24 and 450 in run r21. Global routing's repair gives no second diode to a net that has one (GRT-0243), and the diode rounds after detailed routing run only after a second round with no marker, which r21's did not reach (80 markers). The diode stage (`make diodes`, one diode beside each violating gate) left 166 nets on r21's layout with a clean route (run r23), but that route sent one net into detector 1 round a 0.888 pF detour, and the fill stage read -3.162 ns of setup, so it is not part of `make route` either.
- Clocks: `clk_core` skew 0.880 ns and insertion 3.993 ns at ss (run r21, extracted; limits 0.6 and 3.5 ns) and clock slew 185.08 ps at tt on 106 pins (limit 150 ps, runs r21 and r24 sign-off). On run r24's own extraction the `clk_core` tree reads 3.043 to 3.925 ns and a skew of 0.882 ns at ss (`make eco-checks`). The port register skew passes in every domain.
- Electrical: slew over 1 ns at 2,018 pins at ss in run r24, with the same worst pin and the same capacitance misses as run r21. In run r21, slew over 1 ns at 1,983 pins at ss (worst `u_deskew_ram3` `addr1[2]`, 2.289 ns) and 6 at tt, and capacitance over the limit at 14 pins (the pilot RAM read data pins, worst 40.65 fF against 27.56 fF).
- The repair on the routed layout (`make repair`, `make diodes`, run r22) is not part of `make route`. Like the older ECO stage below, it stays in the tree outside the build and CI, and runs at this commit, as at 2315f30, on run r21's routed layout in `build/flow`. On run r21's layout it estimated setup at +0.023 ns after 341 changes, but its route, timed on its own extraction, read -1.486 ns on 561 endpoints and -0.335 ns of hold at ff, because the nets it resized were routed longer than its placement estimates (`runs/r22-routed-repair.rst`). The older ECO stage (`make eco ECO=on`) is off too, since its route did not converge on run r16. With both off, the routed layout gets the orientation check and the hold chains of mode shift (`flow/route_hold_find.tcl`, `flow/route_hold.tcl`).
- The tree stage's scan clock balance adds at most one `clkdlybuf4s50_1` per domain in each of its four rounds, which leaves the lane registers 1.0 to 1.2 ns earlier on `scan_clk` than the transmit registers in run r21. The hold repairs that follow meet shift hold at every corner in r21's sign-off run.
- The hand-off views are built from run r24's layout (`make handoff ROUTED=$PWD/build/eco HANDOFF_RUN=r24`, 814 s with three threads beside a sign-off run). Every timing model agrees with the flat block at every corner (903 port paths in mode func and 347 in mode shift, whose 284 data ports that load only scan flops' D inputs have no arc and no flat path), and the Gray report passes. Run r24 is not signed off, so the views serve to build and test the integration, not to tape out. Some figures in the integration notes are still run r21's, and the notes say which.
- The frozen flow's GDS rule (`mk/route.mk`) counts the technology file's LEF paths from the link side of `build/`, so `make gds` of run r21's layout can lose its vias where `build/` is a link to a folder at another depth, as the change's first GDS did. It was not tried on this machine, and the rule stays as run r21 built it. The change's own rule counts the paths between the real folders.
- The SRAMs have a typical-corner Liberty view only, so every figure through them, and the power and IR drop, are estimates.
- Tests: the mutant draw of the sign-off leaves one survivor, bit 14 of the preamble count in TRACK, which only a preamble of more than 16,384 symbols reaches; the bench has its twelve runs and 40 s, so the datapath unit case `long_preamble` (20,932 cycles) catches it outside the sign-off. Run `overrun_restart` exposes the FIFO fault only for stall starts in a window about 15 symbols wide, and holds the LMS off, because four equal streams make every aggressor equal its victim. Run `stall_bound`'s throughput window allows 3 words, a margin reasoned from the backlog, not measured. Its close train of four stalls in every 36 cycles sits at the formula's limit, with each period adding about 0.003 word to the backlog. Random stall patterns and zero skew are not in the bench, and no run checks directly that a lane which a stall did not overrun shows no overrun bit. The patched bench's runs total 90,200 cycles, 17% more than before. The loop figures are measured on a phase kick in ACQUIRE, where the LMS now adapts too, which moves the samples by about 10 LSB against the case's 30 LSB limit. In the first frame's data a victim whose taps lag can still see decision errors, which a sweep of 24 start phases (not committed) saw gone by the end of the second preamble. With `ACQ_LENGTH` 0 the loops use no pilots and can slip as before.
- Continuous integration, which now runs the patched bench with coverage and mutants and its four-state simulation too, passed with an empty HOME on a clean clone of ade3777 in 1,759 s (29.3 minutes) on an otherwise idle machine, over the 20-minute aim. On 17b3ab3, before the patched bench and on an earlier machine, it took 952 s. Global placement is most of it, and this machine's detailed route of run r21 also took about 40% longer than run r21's. A try on 856e43b, niced beside the 14-thread detailed route, failed in the four-state simulation, which ran past its limit of 120 s (30 s otherwise), and was stopped.

## Using the repository

The design is signed off by the installed `signoff` command, which the project
needs together with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3.11 and the sky130A PDK in `$PDK_ROOT`. Only
`SIGNOFF PASS` from `signoff run signoff/gannat_cpr_eco.toml`, the
configuration of the block as it stands, together with the project's own
checks, counts as signed off. `signoff/gannat_cpr.toml` signs off the frozen
layout of run r21.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, as continuous integration runs it |
| `make vectors` | stimulus and expected results of every bench run, from `tests/cases` and the model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the bench against the drawn mutants |
| `make place` | synthesis, floorplan, power grid, scan flops and placement |
| `make cts`, `make route`, `make gds`, `make route-image`, `make congestion-image` | scan stitching and the clock trees; routing, fill and extraction; the GDS; the picture of the routed layout; the picture of the global-route congestion |
| `make signoff` | every result from the checkout to the GDS, then `signoff run` and the project's own checks, first of the frozen layout and then of the RTL change (`make eco-signoff`) |
| `make eco-layout` | the patched copy of the sources in `build/eco/src`, its synthesis, the RTL change on the routed database of the hold-chain stage, its route, the final stage, the GDS and the picture, in `build/eco` |
| `make eco-bench`, `make eco-checks` | the patched copy's bench with coverage and mutants; the project's own checks of the changed layout |
| `make eco-signoff` | `make route` and `make eco-layout`, then `signoff run signoff/gannat_cpr_eco.toml` and `make eco-checks` |
| `make ci` | vectors; bench, coverage and mutants and the four-state simulation, of the frozen sources and then of the patched copy, beside the flow through detailed placement, the floorplan check, scan stitching and `signoff run --early` |
| `make eco ECO=on` | the engineering change on the routed database (extraction, clock balance, repair in mode func, antenna diodes, incremental routing); off by default, since its route did not converge on run r16; with it off, the routed cells' orientation is checked and the hold misses of mode shift get chains of delay cells before the final stage |
| `make repair`, `make diodes` | the repair on the routed layout (extraction at each corner with the kit's rules; clock transitions at tt, electrical and setup repair, hold repair if needed; legalization of the changed cells, the route of their nets and its timing), then one diode beside each gate that breaks an antenna rule, with the route of those nets; neither is part of `make route`, since on runs r22 and r23 each route timed worse than the layout it started from (`runs/r22-routed-repair.rst`) |
| `make handoff` | the hand-off views from the routed results, with the check of the timing models (`ROUTED=$PWD/build/eco` for the changed layout) |
| `make stage-report`, `make gray-report`, `make clock-report`, `make scan-sim`, `make xcheck` | the worst path of every loop stage, the Gray pointer buses, the clock trees, the scan shift simulation, the four-state simulation |

Build results go to `build/`, which is not part of the repository.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, arithmetic |
| `eco/` | the RTL and test changes of the RTL change on run r21's layout, as a patch |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the bit-exact and cycle-exact reference model |
| `tb/`, `tests/` | the top-level testbench, its stimulus generator and cases, unit harnesses |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/`, `mk/`, `scripts/` | the flow scripts, make rules and own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |
