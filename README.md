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

![Placed layout, run r06](runs/r06-placed.png)

The design is not signed off. The last full `signoff run` is that of run r05, whose verdict is `SIGNOFF OPEN` with nine failing checks. Since run r06 the design sits in the outline of the specification's 45% starting utilization (2.776 mm2). Global routing in that outline leaves about 10,000 overflow (runs r07 to r09), two thirds of it over the pilot and deskew RAMs, because 243 nets must cross each macro row through the 99.8 um of channel at the east end. Repair at global routing doubles it. Run r08 started detailed routing from such a route to see how the router fares: 198,385 markers after the first iteration, 160,282 after the second and 148,129 after the third, so it was stopped (see its record). Every open item is listed with its figure in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| die area | at most 2,780,000 um2 | 2,775,545 um2 (2,032.7 x 1,365.4 um) | r09, floorplan (r06's outline) |
| starting utilization | 45% | 45.3% (scan flops counted, no taps) | r09, floorplan; `make check-floorplan` in CI on f8ce10c |
| setup, mode func, ss_100C_1v60, 5% OCV | no negative slack | -4.20 ns extracted (r05); r09: -1.51 ns after the clock tree with placement wires; r08: -2.36 ns after repair at global routing | r05 `signoff run`; r08, r09 flow logs |
| hold, modes func and shift | no negative slack | +0.033 ns in func, -2.51 ns in shift (r05); r09: +0.04 ns after the clock tree; r08: -0.41 ns after repair at global routing | r05 `signoff run`; r08, r09 flow logs |
| routing, DRC, LVS, antennas | clean | r05: 29,328 router markers, 8,406 deck violations, 1,334 shorts, 520 antenna nets; r06 not routed | r05 `signoff run` |
| global routing overflow | none before detailed routing | 9,934 at the first global route, 21,880 at the end of the stage after repair (r09); r08: 10,489 and 18,286 | r09, r08 |
| clk_core skew, insertion | 0.6 ns, 3.5 ns | r09 with placement wires: 3.043 to 3.512 ns at ss, skew 0.469 (12 ps over); r05 extracted: 3.81 to 5.08 ns | r09, r05 `make clock-report` |
| lane clock skew, insertion | 0.5 ns, 3.0 ns | at most 0.13 ns and 2.04 ns at ss with placement wires | r09, `make clock-report` |
| clk_tx insertion | 3.0 ns | 2.84 ns at ss with placement wires | r09, `make clock-report` |
| Gray bus spread and delay | 1.0 ns, 4.0 ns per bus | at most 0.25 ns and 1.04 ns on all eight buses, extracted wires | r05, `make gray-report` |
| phase loop latency, decision to rotation | at most 9 cycles | 7 | bench run workload |
| phase loop round trip | 9 in the plan | 9 | bench run workload |
| throughput while a backlog drains | 1,000 words per 1,000 cycles | 1,000 | bench run workload |
| power | measured on the bench's workload | 131.3 mW at 11.111 ns (an estimate: typical-only SRAM views, 5 mW per SRAM) | r05, `signoff run` |
| static IR drop | 3% per rail | 0.05% on each rail | r05, `signoff run` |
| synthesized cells | 78,000 planned (locked), estimate 39,000 | 79,938 (0.497 mm2) | r08, synthesis |
| coverage | 90% of lines and branches | 99.6% and 99.5% | bench of commit c513043, `signoff run --only coverage` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 caught or proved equivalent | commit c513043, `signoff run --only mutants` |

## Status

Closed: the specification, the interface and the review tables; the bit-exact and cycle-exact reference model; the full-size RTL with the configuration port registered at its pins; the self-checking testbench with ten runs, which all pass against the model, with 99.6% line coverage and no surviving mutant; the constraints of modes `func` and `shift`, with every port budgeted in both; the flow from synthesis to the GDS with an ECO stage between detailed routing and the final stage; the hand-off views (`make handoff`) with the check of the timing models against the flat block; the scan shift simulation, the four-state simulation and the Gray bus report, which pass on r05's routed design.

Open, each with its figure and cause in `signoff/pending` and the run records:

- Routing: global routing in the fixed outline leaves about 10,000 overflow at the east end of the macro rows, where the transmit bus, the pilot RAMs' port 0 nets and the transmit stages' rows share the pilot gap and the transmit channel (runs r08 and r09). Repair at global routing doubles the overflow, and run r08's detailed routing from such a route was stopped at 148,129 markers after its third iteration.
- Setup misses at the slow corner: -1.51 ns after the clock tree (r09), worst through the canceller's stage 5; -2.36 ns after repair at global routing (r08).
- `clk_core` misses its insertion limit by 12 ps at ss with placement wires (r09: 3.043 to 3.512 ns, skew 0.469 ns).
- Hold in mode `shift`, clock slew, slew and capacitance, antennas, DRC and LVS are open from r05 and wait for a routed run.
- The ECO stage has not yet run on a routed database to its end.
- The SRAMs have a typical-corner Liberty view only, so every figure through them, and the power and IR drop, are estimates.
- Continuous integration took 32.4 minutes on a clean clone of 87fd90e with an empty HOME on an idle machine (aim 20). On f8ce10c it took 44 minutes on a machine that was running two flows beside it, with synthesis 5, global placement 30 and detailed placement 6.5 minutes; the bench, coverage, mutants and the four-state simulation (4 minutes) and the early sign-off run (2 minutes) run beside the flow. Global placement, whose timing-driven repair runs on one thread, is most of it.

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
| `make cts`, `make route`, `make gds`, `make route-image` | scan stitching and the clock trees; routing, fill and extraction; the GDS; the picture of the routed layout |
| `make signoff` | every result from the checkout to the GDS, then `signoff run` and the project's own checks |
| `make ci` | vectors; bench, coverage and mutants beside the flow through detailed placement, the floorplan check, scan stitching, `signoff run --early` and the four-state simulation |
| `make eco` | the engineering change on the routed database (repair in both modes, incremental routing) |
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
