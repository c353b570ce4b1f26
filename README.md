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

![Routed layout, run r05](runs/r05-routed.png)

The design is not signed off. Run r05 carried it to the GDS and through a full `signoff run` in both modes, whose verdict is `SIGNOFF OPEN`: nine checks fail, each listed in `signoff/pending`: the layout is not routed clean (35,598 markers after four iterations of detailed routing), and setup misses by 4.20 ns at the slow corner.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, mode func, ss_100C_1v60, 5% OCV | no negative slack | -4.20 ns extracted (986 endpoints, TNS -891.6 ns); -2.57 ns at global routing after repair | r05, `signoff run` |
| hold, modes func and shift | no negative slack | +0.033 ns in func; -2.51 ns in shift at ss (133 endpoints) | r05, `signoff run` |
| routing, DRC, LVS, antennas | clean | 29,328 router markers, 8,406 deck violations, 1,334 shorts, 520 antenna nets | r05, `signoff run` |
| clk_core skew, insertion | 0.6 ns, 3.5 ns | 1.27 ns, 5.08 ns at ss with extracted wires (0.85 ns skew at tt, 0.67 ns at ff) | r05, `make clock-report` |
| lane clock skew, insertion | 0.5 ns, 3.0 ns | 0.15 ns, 1.93 ns at ss | r05, `make clock-report` |
| clk_tx insertion | 3.0 ns | 1.90 ns at ss | r05, `make clock-report` |
| Gray bus spread and delay | 1.0 ns, 4.0 ns per bus | at most 0.25 ns and 1.04 ns on all eight buses, extracted wires | r05, `make gray-report` |
| phase loop latency, decision to rotation | at most 9 cycles | 7 | bench run workload |
| phase loop round trip | 9 in the plan | 9 | bench run workload |
| throughput while a backlog drains | 1,000 words per 1,000 cycles | 1,000 | bench run workload |
| power | measured on the bench's workload | 131.3 mW at 11.111 ns (an estimate: typical-only SRAM views, 5 mW per SRAM) | r05, `signoff run` |
| static IR drop | 3% per rail | 0.05% on each rail | r05, `signoff run` |
| starting utilization | 45% | 37.6% with taps (36.2% without), the macro row sets the width; 48.6% placed | r04, r05 |
| synthesized cells | 78,000 planned (locked), estimate 39,000 | 80,312 (sign-off's count) | r05 |
| coverage | 90% of lines and branches | 99.5% and 99.4% | r05, `signoff run` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 caught or proved equivalent | r05, `signoff run` |

## Status

Closed: the specification, the interface and the review table; the bit-exact and cycle-exact reference model; the full-size RTL; the self-checking testbench with ten runs, which all pass against the model, with 99.5% line coverage and no surviving mutant; the constraints of modes `func` and `shift`; the flow from synthesis to the GDS; the scan shift simulation, the four-state simulation and the Gray bus report, which pass on the routed design. In run r05 the sign-off passes the bench, coverage, mutants, the gate-level runs on the synthesized and the final netlist, equivalence, the RTL comparison, structure, crossings, placement, macros, grid, power, IR drop, corners, parasitics and the SDC checks.

Open, each with its figure and cause in `signoff/pending` and `runs/r05-first-routed-pass.rst`:

- Detailed routing stops after four iterations with 35,598 markers, mostly met1 shorts and spacing spread over the band, so routing, DRC, LVS and antennas fail (no antenna round runs on an unclean route).
- Setup misses by 4.20 ns at the slow corner with extracted wires; the worst paths run from the configuration port's count-zero flop over long wires, and through the detector's compare.
- Hold in mode `shift` misses by 2.51 ns at the lane FIFOs' core-side synchronizers, and `scan_out[8]` by 0.54 ns: the flow does not repair hold in shift.
- `clk_core` misses its insertion and skew limits (5.08 and 1.27 ns at the slow corner), and the clock slew limit at tt on 165 clock pins.
- Slew and capacitance limits fail at many pins; `scan_in` and `scan_out` have no port budgets in `func`.
- The starting utilization is 37.6% with taps, because the macro row with its channels is wider than 45% at 1.5:1 allows.
- The SRAMs have a typical-corner Liberty view only, so every figure through them, and the power and IR drop, are estimates.
- Continuous integration took 32 minutes on a clean clone of bb4f2e1 with an empty HOME (aim 20); global placement of 81,000 cells takes about 19 of them.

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
| `make ci` | vectors, bench, coverage, mutants, the flow through detailed placement with the floorplan check, scan stitching, `signoff run --early` and the four-state simulation |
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
