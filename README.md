# fec_decoder

`fec_decoder` is the CCSDS telemetry decoder of a ground-receiver chip, for the turbo code (k=1784, rate 1/2) and the AR4JA LDPC codes (k=1024, rates 1/2, 2/3 and 4/5). It is a hard macro on IHP SG13G2 with a 137.5 MHz core clock and seven SRAM macros, planned at about 32,000 placed cells.

![Routed layout of flow3, the frozen RTL](runs/route_flow3.png)

The block is not signed off. The RTL is frozen (commit 545956d) and passes its testbench bit-exact on every code with both throughput goals met. The outline is fixed at 2235.84 x 1719.90 um. Flow3 routed the frozen design with no DRC or antenna violation and wrote its GDS and hand-off views. Sign-off on it passes LVS, routing, antennas, the grid, static drop, power, equivalence, gate-level simulation, crossings and the constraints, and fails on setup, slew and clock slew from long nets that still need a repair round on the routed database. The RTL comparison is open and the DRC deck had not finished when this state was recorded (`runs/flow3.rst`). Open items are in `signoff/pending`.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 137.5 MHz at slow, 1.08 V, 125 C with OCV; hold also at fast | routed, extracted: setup -1.356 ns at slow (112 endpoints, unbuffered long nets), hold -0.090 ns at slow and -0.061 ns at fast; not met | flow3, signoff |
| APB clock | 50 MHz, asynchronous to the core | in the same sign-off timing | flow3, signoff |
| Clock uncertainty | setup 220 ps, hold 50 ps | applied in every timing run | all |
| Port budgets | symbols 2.9 ns, decoded stream 3.3 ns, APB 10 ns | signoff `sdc` and `constrained`: pass | flow3, signoff |
| Modes | functional, and scan shift at 25 MHz | both timed by signoff from the one SDC | flow3, signoff |
| Scan and clock gating | full scan, clock gating | 8 chains, 12,861 of 12,861 flops, each traced and shifted through the routed netlist by `tb/scan/run_scan.sh`: pass; 218 clock gates | flow3 |
| Clock tree | one tree a clock, fanout 8, SRAM clocks balanced against their capture registers | clk_core insertion 3.44 to 4.48 ns and skew 1.044 ns at slow (0.551 ns at fast); SRAM clocks 0.30 ns before to 0.46 ns after their capture registers; clock slew 254 ps at 16 pins against 150 | flow3, extracted |
| Outline | 1.3:1, 56% starting utilization, fixed at RTL freeze | 2235.84 x 1719.90 um die, core 2215.68 x 1697.22 um, 55.96%; frozen | flow3 |
| Pin edges | symbols west, decoded data east, APB and scan north | `scripts/measure_targets.tcl` on the routed block: pass | flow3 |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routed on Metal2 to Metal5 | flow3 |
| Static IR drop | 3% per rail | signoff `ir`: pass (the flow's own estimate 0.30% on VDD, 0.17% on VSS) | flow3, signoff |
| Placed cells | about 32,000 | 115,207 after the clock tree (94,704 logic cells in the synthesized netlist) | flow3 |
| LDPC rate 1/2, 10 iterations | 11,500 cycles a codeword | 10,429 | bench `workload`, 545956d |
| Turbo, 8 iterations | 18,000 cycles a codeword | 17,877 (source at 20 cycles a beat; 17,169 decoder-limited) | bench `workload`, 545956d |
| Recursion loops | positive slack at both corners | all positive on the routed block; worst turbo_backward +0.206 ns at slow | flow3 loop report |
| Bit-exact against the model | every code and rate | 12 of 12 runs pass on the RTL and on both netlists (signoff `bench`, `gatesim`); coverage 99.0% of lines, 98.3% of branches | flow3, signoff |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, the units' own benches in `tb/unit/`, the scan shift check in `tb/scan/` and the four-state reset check in `tb/reset_x/` |
| `model/` | bit-exact reference models, schedule models and case generators |
| `tests/cases/` | generated test cases (by `model/gen_ldpc_cases.py` and `model/gen_turbo_cases.py`) |
| `constraints/` | the SDC of both modes |
| `flow/` | flow scripts over OpenROAD-flow-scripts, driven by the `Makefile` |
| `scripts/` | loop report, placed timing, floorplan check, target measurement, layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, arithmetic, units, integration notes, design review |
| `runs/` | run table and run records |

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/`; only its SIGNOFF PASS signs the block off
- OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in)
- Verilator, and Icarus Verilog for the four-state checks
- KLayout and its Python module
- Python 3 with numpy

## Test

```
bash .ci/run
```

It runs `signoff run signoff/fec_decoder.toml --only lock,design,bench,coverage,mutants`, the flow through legal placement with its checks (`make ci-flow`), `signoff run --early` on that placement (`make early`) and the floorplan and scan check with the frozen outline (`make check-floorplan`). A clean clone with an empty HOME passed it in 35 minutes while a routing run shared the machine.

`make signoff` builds the block from synthesis to GDS and then runs `signoff` and the project's own checks: the hand-off views (`make views`), the loop report, the scan shift check, the four-state reset check and the target measurement. It takes several hours. `make bad-inputs` runs each of the project's own checks on a planted fault, which it must fail.
