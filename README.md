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

![Placed layout, run r03](runs/r03-placed.png)

The design is not signed off. It has been carried through placement. The clock trees, routing, GDS and a full `signoff run` come next.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, mode func, ss_100C_1v60, 5% OCV | no negative slack | -0.377 ns at placement with ideal clocks (the goal at placement is 5% of the period, -0.55 ns) | r03 |
| hold at ss and ff, mode shift | no negative slack | not yet timed (no clock tree) | |
| clk_core skew, insertion | 0.6 ns, 3.5 ns | no clock tree yet | |
| lane clock skew, insertion | 0.5 ns, 3.0 ns | no clock tree yet | |
| clk_tx insertion | 3.0 ns | no clock tree yet | |
| Gray bus spread and delay | 1.0 ns, 4.0 ns per bus | 0.255 ns and 0.933 ns worst of the eight buses, placement wires, ideal clocks | r02, `make gray-report` |
| phase loop latency, decision to rotation | at most 9 cycles | 7 | bench run workload |
| phase loop round trip | 9 in the plan | 9 | bench run workload |
| throughput while a backlog drains | 1,000 words per 1,000 cycles | 1,000 | bench run workload |
| static IR drop | 3% per rail | not run | |
| starting utilization | 45% | 40.8% with taps (39.3% without), the macro row sets the width | r03 |
| synthesized cells | 78,000 planned (locked), estimate 39,000 | 79,501 | r02 |
| coverage | 90% of lines and branches | 99.5% and 99.4% | `signoff run --only coverage` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 caught or proved equivalent | `make mutants` |

## Status

Closed: the specification, the interface and the review table; the bit-exact and cycle-exact reference model; the full-size RTL; the self-checking testbench with ten runs, which all pass against the model, with 99.5% line coverage and no surviving mutant; the constraints of modes `func` and `shift`; the flow from synthesis through detailed placement on the designed floorplan; the four-state simulation and the Gray bus report.

Open, each with its cause in `runs/` or `signoff/pending`:

- clk_core misses by 0.38 ns at placement (run r03), within the 5% of the period that placement needs. The worst path is the detector's reference select from the acquisition length.
- The starting utilization is 40.8% with taps, because the macro row with its channels is wider than 45% at 1.5:1 allows.
- Scan chains are not stitched, no clock tree is built, and nothing is routed, so the clock, hold, IR drop, DRC, LVS and full sign-off figures do not exist yet.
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
| `make ci` | vectors, bench, mutants, the flow through detailed placement with the floorplan check, `signoff run --early` and the four-state simulation |
| `make stage-report`, `make gray-report`, `make clock-report`, `make xcheck` | the worst path of every loop stage, the Gray pointer buses, the clock trees, the four-state simulation |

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
