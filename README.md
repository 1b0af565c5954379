# fec_decoder

`fec_decoder` is the CCSDS telemetry decoder of a ground-receiver chip, for the turbo code (k=1784, rate 1/2) and the AR4JA LDPC codes (k=1024, rates 1/2, 2/3 and 4/5). It is a hard macro on IHP SG13G2 with a 137.5 MHz core clock and seven SRAM macros, planned at 95,000 synthesized logic cells (first estimated at 32,000 placed cells).

![Routed layout of flow10, the block of record on main](runs/route_flow10.png)

The block on main is signed off. Flow10, `make signoff` from clean clones with 8 threads, gave SIGNOFF PASS for `fec_decoder` (29 checks pass, none open, 5 not applicable) on the final block `eco3`. The figures in this README come from that run unless a row names another (`runs/flow10.rst`). Flow10 built a clean clone of commit caab65f through its second ECO round, whose sign-off extraction missed hold by 0.030 ns at one SRAM data input. Commit 7c88591 then added a third round to the ECO stage and changed no stamped input of the flow, and `make signoff` in a clean clone of it, given flow10's build folder, found every stage through the second round done and ran the third round, sign-off and the project's own checks. Later commits add records, documents and the mutant proofs, none of which the flow reads.

Release 1.0 (tag `v1.0`, flow7, `runs/flow7.rst`, `doc/release.rst`) is the frozen RTL with the stock clock tree, and its hand-off views are the ones described in `doc/integration.rst`. Main differs from it by four changes, all in flow10:

- Post-freeze RTL (specification, Changes after freeze): every register sits behind at most one clock gate, since the decoders run on `clk` with the pass and decode enables folded into the registers' own enables, and the turbo pass enables, recompute taps and LDPC lane enables are replicated for each group of registers that they drive. A new survivor of the first mutant run (the LDPC `kill_tag` mutant) is killed by the new `early_stop` test. The sby harnesses of `runs/mutants.rst` take this RTL and its six survivors: the `start_code` mutant is proved equivalent, and the other five, among them the new `backward_enable && backward_read` stuck at 1, are undecided after 1800 s each (PDR frames 11 to 43), so they stay as argued.
- An own clk_core tree (`flow/clock_trunk.tcl`, `runs/cts_trunk.rst`): an H-tree of buf_16 from the north pin to 64 taps, two cluster levels, each gate in place of a cluster stage, SRAM branches ahead of their capture registers, and no delay chains. Sign-off reads a mean clk_core arrival of 2.07 ns at slow, against 4.14 ns in release 1.0.
- Per-layer wire resistance and capacitance fitted to sign-off's extraction (`runs/rc_calibration.rst`), with 0.1 ns of setup margin at global route. Flow10's routed block read +0.015 ns of setup in sign-off before any ECO round, against -0.021 ns in the flow's own estimate at global route.
- A partial placement blockage over the input banks' channel for global placement (`flow/input_channel.tcl`), after flow8 and flow9 stopped in global route with nets across the banks, and the north pins on Metal4, as the specification places them.

The closure issue's clock aims are not met on flow10's tree: {AIMS}. Tree h6f on flow11's placement (branch `tree-h6`, not in main's flow) came within 0.07 ns of the insertion aim and met the spread aim at the tree stage; it has not been routed in full (`runs/cts_trunk.rst`). The pending list keeps this as the row `clock_tree_aims`.

CI passed on a clean clone of commit cfeda33, with an empty HOME, in 1,738 s while flow12 was routing on 8 of the machine's 15 cores; the commits after it change only records and documents.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 137.5 MHz at slow, 1.08 V, 125 C with OCV; hold also at fast | setup +0.154 ns at slow, hold +0.047 ns at fast over 56,351 endpoints (signoff `slack`: pass) | flow7 eco2, signoff |
| APB clock | 50 MHz, asynchronous to the core | in the same sign-off timing: pass | flow7 eco2, signoff |
| Clock uncertainty | setup 220 ps, hold 50 ps | applied in every timing run | all |
| Port budgets | symbols 2.9 ns, decoded stream 3.3 ns, APB 10 ns | signoff `sdc`, `constrained` and `clocks`: pass; clk_core port skew 0.475 ns against 0.5 | flow7 eco2, signoff |
| Modes | functional, and scan shift at 25 MHz | both timed by signoff from the one SDC; the shipped SDC of each mode gives sign-off's slack at every endpoint within 1 ps in OpenSTA | flow7 eco2, signoff, `make views` |
| Scan and clock gating | full scan, clock gating | 8 chains, 12,930 of 12,930 flops, traced and shifted through the final netlist by `tb/scan/run_scan.sh`; 218 clock gates | flow7 eco2 |
| Clock tree | one tree a clock, fanout 8, SRAM clocks balanced against their capture registers | signoff `clocks`: pass, clock slew 129.6 ps at most against 150; clk_core latency 4.138 ns at slow (1.727 ns at fast), spread 0.811 ns over register and SRAM clock pins, extracted | flow7 eco2, signoff |
| Outline | 1.3:1, 56% starting utilization, fixed at RTL freeze | 2235.84 x 1719.90 um die (3,845,421 um2, goal at most 3,845,422: pass), core 2215.68 x 1697.22 um, 55.96% | flow7, signoff `goals` |
| Pin edges | symbols west, decoded data east, APB and scan north | `scripts/measure_targets.tcl` on the final block: pass. The north pins are on Metal2, where the specification places them on Metal4 | flow7 eco2 |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routed on Metal2 to Metal5 (6,413,455 um of wire), DRC and LVS clean | flow7 eco2, signoff |
| Static IR drop | 3% per rail | signoff `ir`: 0.067% (0.80 mV), pass | flow7 eco2, signoff |
| Cells | first estimate about 32,000 placed cells; corrected plan 95,000 synthesized logic cells, ceiling 190,000 (the first estimate was low by a factor of three: the turbo decoder alone is two thirds of the logic, and the lane count, kept at eight, moves a tenth of it) | 117,220 placed cells in the final block, 93,372 logic cells by sign-off's count | flow7 eco2, signoff `size` |
| LDPC rate 1/2, 10 iterations | 11,500 cycles a codeword | 10,429 | flow7 signoff `bench` |
| Turbo, 8 iterations | 18,000 cycles a codeword | 17,877 (source at 20 cycles a beat; 17,969 paced) | flow7 signoff `bench` |
| Recursion loops | positive slack at both corners | all positive on the final block; worst turbo_recompute +0.224 ns at slow | flow7 eco2 loop report |
| Bit-exact against the model | every code and rate | 12 of 12 runs pass on the RTL and on both netlists (signoff `bench`, `gatesim`: pass); coverage 99.1% of lines, 98.4% of branches; mutants 90% (control logic 85%), with six survivors, one of them proved equivalent with sby (`runs/mutants.rst`) | flow7, signoff |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, the units' own benches in `tb/unit/`, the scan shift check in `tb/scan/`, the four-state reset check in `tb/reset_x/` and the equivalence proofs of surviving mutants in `tb/formal/` |
| `model/` | bit-exact reference models, schedule models and case generators |
| `tests/cases/` | generated test cases (by `model/gen_ldpc_cases.py` and `model/gen_turbo_cases.py`) |
| `constraints/` | the SDC of both modes |
| `flow/` | flow scripts over OpenROAD-flow-scripts, driven by the `Makefile` |
| `scripts/` | loop report, placed timing, floorplan check, target measurement, hand-off view checks, layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, arithmetic, units, integration notes, design review |
| `runs/` | run table and run records |

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/`; only its SIGNOFF PASS signs the block off
- OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in)
- OpenSTA (`sta`), which reads the shipped constraints with the views alone
- Verilator, and Icarus Verilog for the four-state checks
- KLayout and its Python module
- Python 3 with numpy

## Test

```
bash .ci/run
```

It runs `signoff run signoff/fec_decoder.toml --only lock,design,bench,coverage,mutants`, the flow through legal placement with its checks (`make ci-flow`), the check that no register sits behind two clock gates on the synthesized netlist (`make clock-gates`), `signoff run --early` on that placement (`make early`) and the floorplan and scan check with the frozen outline (`make check-floorplan`). A clean clone of commit cfeda33 with an empty HOME passed it in 1,738 s beside a flow run (1,304 s on an idle machine at commit 78abb8f).

`make signoff` builds the block from synthesis to GDS, runs the ECO stage (`make eco`), and then runs `signoff` and the project's own checks on the final block: the hand-off views (`make views`: GDS, LEF, Liberty and SPEF by corner, netlist, one SDC a mode with literal figures, and the loop report, all from sign-off's extraction, with a check of the layout views and of each SDC against sign-off's slacks), the scan shift check, the four-state reset check and the target measurement. `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`. The ECO stage is three rounds on the routed database (`flow/eco.tcl` with `eco_ties.tcl`, `eco_limits.tcl` and `eco_clock_slew.tcl`); each starts from `signoff`'s own extraction of the block before it (`signoff run --only parasitics,slack,electrical,clocks`) and writes a flow variant, `eco`, `eco2` and then `eco3`, the final block. Flow10 and flow10b together took about 5 h 15 min at 8 threads from a clean clone to the end of sign-off (`runs/flow10.rst`); `signoff` with DRC needs about 20 GB. `make bad-inputs` runs each of the project's own checks on a planted fault, which it must fail. `make proofs` runs sby on the mutants that the bench leaves alive (`runs/mutants.rst`). `make rc-calibration` fits the flow's wire RC (`flow/parasitics.tcl`) to sign-off's extraction of the routed block and sets the flow's timing at global route beside sign-off's (`runs/rc_calibration.rst`).
