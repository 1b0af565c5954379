# fec_decoder

`fec_decoder` is the CCSDS telemetry decoder of a ground-receiver chip, for the turbo code (k=1784, rate 1/2) and the AR4JA LDPC codes (k=1024, rates 1/2, 2/3 and 4/5). It is a hard macro on IHP SG13G2 with a 137.5 MHz core clock and seven SRAM macros, planned at 95,000 synthesized logic cells (first estimated at 32,000 placed cells).

![Routed layout of flow6, the final block of make signoff from a clean clone](runs/route_flow6.png)

The block is not signed off. The RTL is frozen (commit 545956d) and passes its testbench bit-exact on every code with both throughput goals met. The outline is fixed at 2235.84 x 1719.90 um.

Flow6 ran `make signoff` from a clean clone (commit 6250b33, brought to ba9c66b before sign-off) with 11 threads: GDS in 1 h 34 min, two ECO rounds in 71 min, and the whole `signoff` run in 71 min, most of it DRC. Its verdict is SIGNOFF OPEN: 26 checks pass, among them DRC, LVS, antennas, the grid and static drop, equivalence, gate-level simulation, coverage, mutants and the electrical limits, and rtl, slack and clocks fail with their rows in `signoff/pending`. The project's own checks pass on it, and the whole `make signoff` took 4 h 15 min (`runs/flow6.rst`). Its setup misses by 0.496 ns, on a path through fanout buffers that the ECO rounds sized without parasitics, and its port skew by 0.064 ns. On flow4, a third ECO round with the same round script met setup (+0.017 ns) and hold (+0.048 ns) at sign-off, with the electrical limits and clocks (`runs/flow4.rst`). A third round on flow6, once repair_timing was kept from removing buffers, met hold and reached -0.388 ns of setup.

Since flow6, synthesis keeps the RTL's register names and encoding, and sign-off's rtl check passed on a floorplan netlist with it (`runs/rtl_trials.rst`), the Makefile fixes the frozen outline, and the ECO round removes no buffers. No routed block has been built with the new synthesis yet.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 137.5 MHz at slow, 1.08 V, 125 C with OCV; hold also at fast | setup -0.496 ns at slow (33 endpoints), hold -0.001 ns at fast (1 endpoint); not met. Flow4 after a third ECO round: setup +0.017 ns, hold +0.048 ns | flow6 eco2, signoff; flow4 eco3, signoff |
| APB clock | 50 MHz, asynchronous to the core | in the same sign-off timing; port skew 0.061 ns against 0.6 | flow6 eco2, signoff |
| Clock uncertainty | setup 220 ps, hold 50 ps | applied in every timing run | all |
| Port budgets | symbols 2.9 ns, decoded stream 3.3 ns, APB 10 ns | signoff `sdc` and `constrained`: pass; clk_core port skew 0.564 ns against 0.5, not met | flow6 eco2, signoff |
| Modes | functional, and scan shift at 25 MHz | both timed by signoff from the one SDC | flow6 eco2, signoff |
| Scan and clock gating | full scan, clock gating | 8 chains, 12,861 of 12,861 flops, each traced and shifted through the final netlist by `tb/scan/run_scan.sh`: pass; 220 clock gates | flow6 eco2 |
| Clock tree | one tree a clock, fanout 8, SRAM clocks balanced against their capture registers | clock slew 128.9 ps at most against 150 (signoff `clocks`); clk_core insertion 3.60 to 5.02 ns, skew 1.417 ns at slow (0.663 ns at fast), extracted | flow6 eco2 |
| Outline | 1.3:1, 56% starting utilization, fixed at RTL freeze | 2235.84 x 1719.90 um die, core 2215.68 x 1697.22 um, 55.96%; frozen | flow4, flow6 |
| Pin edges | symbols west, decoded data east, APB and scan north | `scripts/measure_targets.tcl` on the final block: pass | flow6 eco2 |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routed on Metal2 to Metal5 (6,469,693 um of wire), DRC clean | flow6 eco2, signoff |
| Static IR drop | 3% per rail | signoff `ir`: 0.088% (1.06 mV), pass | flow6 eco2, signoff |
| Cells | first estimate about 32,000 placed cells; corrected plan 95,000 synthesized logic cells, ceiling 190,000 (the first estimate was low by a factor of three: the turbo decoder alone is two thirds of the logic, and the lane count, kept at eight, moves a tenth of it) | 118,344 standard cells in the final block, 94,704 logic cells in the synthesized netlist | flow6 eco2 |
| LDPC rate 1/2, 10 iterations | 11,500 cycles a codeword | 10,429 | flow6 signoff `bench` |
| Turbo, 8 iterations | 18,000 cycles a codeword | 17,877 (source at 20 cycles a beat; 17,969 paced) | flow6 signoff `bench` |
| Recursion loops | positive slack at both corners | all positive on the final block; worst turbo_backward +0.443 ns at slow | flow6 eco2 loop report |
| Bit-exact against the model | every code and rate | 12 of 12 runs pass on the RTL and on both netlists (signoff `bench`, `gatesim`: pass); coverage 99.1% of lines, 98.4% of branches; mutants 90% (control logic 85%), with six survivors, one of them proved equivalent with sby (`runs/mutants.rst`) | flow6 eco2, signoff |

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

It runs `signoff run signoff/fec_decoder.toml --only lock,design,bench,coverage,mutants`, the flow through legal placement with its checks (`make ci-flow`), `signoff run --early` on that placement (`make early`) and the floorplan and scan check with the frozen outline (`make check-floorplan`). A clean clone with an empty HOME passed it in 1,060 s, with the synthesis and outline of commit 6069b84.

`make signoff` builds the block from synthesis to GDS, runs the ECO stage (`make eco`), and then runs `signoff` and the project's own checks on the final block: the hand-off views (`make views`: GDS, LEF, Liberty and SPEF by corner, netlist, one SDC a mode with literal figures, and the loop report, all from sign-off's extraction, with a check of the layout views and of each SDC against sign-off's slacks), the scan shift check, the four-state reset check and the target measurement. `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`. The ECO stage is two rounds on the routed database (`flow/eco.tcl` with `eco_ties.tcl`, `eco_limits.tcl` and `eco_clock_slew.tcl`); each starts from `signoff`'s own extraction of the block before it (`signoff run --only parasitics,slack,electrical,clocks`) and writes a flow variant, `eco` and then `eco2`, the final block. Flow6 took 4 h 15 min at 11 threads from a clean clone to the end of its own checks; `signoff` with DRC needs about 20 GB. `make bad-inputs` runs each of the project's own checks on a planted fault, which it must fail. `make proofs` runs sby on the mutants that the bench leaves alive (`runs/mutants.rst`). `make rc-calibration` fits the flow's wire RC (`flow/parasitics.tcl`) to sign-off's extraction of the routed block and sets the flow's timing at global route beside sign-off's (`runs/rc_calibration.rst`).
