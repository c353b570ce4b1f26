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

The design is not signed off. The last full `signoff run` is that of run r05, whose verdict is `SIGNOFF OPEN` with nine failing checks. Run r06 moved the design into the outline of the specification's 45% starting utilization (2.776 mm2) and carried it to global routing, which leaves overflow in the narrower band and channels, so detailed routing was not started. Every open item is listed with its figure in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| die area | at most 2,780,000 um2 | 2,775,545 um2 (2,032.7 x 1,365.4 um) | r06, floorplan |
| starting utilization | 45% | 45.3% (scan flops counted, no taps) | r06, `make check-floorplan` |
| setup, mode func, ss_100C_1v60, 5% OCV | no negative slack | -4.20 ns extracted (r05); r06: -7.04 ns after the clock tree with placement wires (-3.72 ns before a 470 um legalization move) | r05 `signoff run`; r06 flow log |
| hold, modes func and shift | no negative slack | +0.033 ns in func, -2.51 ns in shift (r05); r06: +0.05 ns after the clock tree | r05 `signoff run`; r06 flow log |
| routing, DRC, LVS, antennas | clean | r05: 29,328 router markers, 8,406 deck violations, 1,334 shorts, 520 antenna nets; r06 not routed | r05 `signoff run` |
| global routing overflow | none before detailed routing | 73,215 after global routing (three quarters over the macros; rows at 70%) | r06 |
| clk_core skew, insertion | 0.6 ns, 3.5 ns | r06 with placement wires: 3.48 to 5.28 ns at ss (skew 1.80; 99% of sinks by 3.97 ns); r05 extracted: 3.81 to 5.08 ns | r06, r05 `make clock-report` |
| lane clock skew, insertion | 0.5 ns, 3.0 ns | 0.17 ns, 1.97 ns at ss with placement wires | r06, `make clock-report` |
| clk_tx insertion | 3.0 ns | 2.98 ns at ss with placement wires | r06, `make clock-report` |
| Gray bus spread and delay | 1.0 ns, 4.0 ns per bus | at most 0.25 ns and 1.04 ns on all eight buses, extracted wires | r05, `make gray-report` |
| phase loop latency, decision to rotation | at most 9 cycles | 7 | bench run workload |
| phase loop round trip | 9 in the plan | 9 | bench run workload |
| throughput while a backlog drains | 1,000 words per 1,000 cycles | 1,000 | bench run workload |
| power | measured on the bench's workload | 131.3 mW at 11.111 ns (an estimate: typical-only SRAM views, 5 mW per SRAM) | r05, `signoff run` |
| static IR drop | 3% per rail | 0.05% on each rail | r05, `signoff run` |
| synthesized cells | 78,000 planned (locked), estimate 39,000 | 79,938 (0.497 mm2) | r06, synthesis |
| coverage | 90% of lines and branches | 99.6% and 99.5% | bench of commit c513043, `signoff run --only coverage` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 caught or proved equivalent | commit c513043, `signoff run --only mutants` |

## Status

Closed: the specification, the interface and the review tables; the bit-exact and cycle-exact reference model; the full-size RTL with the configuration port registered at its pins; the self-checking testbench with ten runs, which all pass against the model, with 99.6% line coverage and no surviving mutant; the constraints of modes `func` and `shift`, with every port budgeted in both; the flow from synthesis to the GDS with an ECO stage between detailed routing and the final stage; the hand-off views (`make handoff`) with the check of the timing models against the flat block; the scan shift simulation, the four-state simulation and the Gray bus report, which pass on r05's routed design.

Open, each with its figure and cause in `signoff/pending` and the run records:

- Routing: in the fixed outline the band's rows run at 70% after placement, and global routing leaves overflow; detailed routing waits for a global route without overflow (run r06).
- Setup misses at the slow corner: the worst paths of r06 run from `dec_ready` through the stall signal to the deskew read addresses at the far end of the band, into the clock gate copies' enables, and through the canceller's stage 5 (-1.56 ns at placement).
- `clk_core` misses its insertion and skew limits (r06 with placement wires: 3.48 to 5.28 ns at ss), because the port 0 read registers beyond the pilot RAMs and the configuration pin registers lie far from the taps.
- Hold in mode `shift`, clock slew, slew and capacitance, antennas, DRC and LVS are open from r05 and wait for a routed run.
- The ECO stage has not yet run on a routed database to its end.
- The SRAMs have a typical-corner Liberty view only, so every figure through them, and the power and IR drop, are estimates.
- Continuous integration took 32.4 minutes on a clean clone of 87fd90e with an empty HOME and the machine otherwise idle (aim 20). The bench, coverage and mutants now run beside the flow and take about 5 minutes; global placement, whose timing-driven repair runs on one thread and buffers more with the realistic wire estimate, takes about 20 (1,145 s of placement, then 3 minutes of repair at detailed placement).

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
