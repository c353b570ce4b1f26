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

![Placed layout, run r04](runs/r04-placed.png)

The design is not signed off. It has been carried through scan stitching, the designed clock tree and global routing (run r04). Detailed routing, the GDS and a full `signoff run` come next.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, mode func, ss_100C_1v60, 5% OCV | no negative slack | -0.15 ns after the clock tree with placement wires; -4.85 ns with global-route parasitics before timing repair | r04 |
| hold at ss and ff | no negative slack | +0.04 ns after the clock tree (both corners, placement wires) | r04 |
| clk_core skew, insertion | 0.6 ns, 3.5 ns | 0.78 ns, 4.00 ns at ss (0.48 and 2.32 ns at tt) | r04, `make clock-report` |
| lane clock skew, insertion | 0.5 ns, 3.0 ns | 0.15 ns, 1.84 ns at ss | r04 |
| clk_tx insertion | 3.0 ns | 1.65 ns at ss | r04 |
| Gray bus spread and delay | 1.0 ns, 4.0 ns per bus | lane 3 write bus 1.84 ns spread and 2.45 ns delay (miss); the other seven at most 0.23 ns and 0.89 ns; placement wires, ideal clocks, after the tree | r04, `make gray-report` |
| phase loop latency, decision to rotation | at most 9 cycles | 7 | bench run workload |
| phase loop round trip | 9 in the plan | 9 | bench run workload |
| throughput while a backlog drains | 1,000 words per 1,000 cycles | 1,000 | bench run workload |
| static IR drop | 3% per rail | not run | |
| starting utilization | 45% | 37.6% with taps (36.2% without), the macro row sets the width | r04 |
| synthesized cells | 78,000 planned (locked), estimate 39,000 | 80,318 | r04 |
| coverage | 90% of lines and branches | 99.5% and 99.4% | `signoff run --only coverage` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 caught or proved equivalent | `make mutants` |

## Status

Closed: the specification, the interface and the review table; the bit-exact and cycle-exact reference model; the full-size RTL; the self-checking testbench with ten runs, which all pass against the model, with 99.5% line coverage and no surviving mutant; the constraints of modes `func` and `shift`; the flow from synthesis through scan stitching, the designed clock tree and global routing; the scan shift simulation, the four-state simulation, the Gray bus and clock reports.

Open, each with its cause in `runs/` or `signoff/pending`:

- Detailed routing, fill, the GDS, the full `signoff run` and the project's checks on the routed design have not run yet (run r04 stopped before detailed routing).
- Setup fails by 4.85 ns with global-route parasitics before timing repair (run r04). The global-route stage's own setup and hold repair reached -2.39 ns in a first attempt.
- `clk_core` misses its insertion and skew limits at the slow corner (4.00 and 0.78 ns against 3.5 and 0.6 ns).
- The lane 3 write pointer bus misses its spread limit (1.84 ns), because its bit 2 flop ended scan chain 10 and drove the wire to `scan_out[10]` at the north edge. The stitching stage now keeps such flops off the chain ends; the design has not been rerun since.
- The starting utilization is 37.6% with taps, because the macro row with its channels is wider than 45% at 1.5:1 allows.
- The SRAMs have a typical-corner Liberty view only, so every figure through them is an estimate.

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
| `make cts`, `make route`, `make gds` | scan stitching and the clock trees; routing, fill and extraction; the GDS |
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
