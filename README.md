# fec_decoder

`fec_decoder` is the CCSDS telemetry decoder of a ground-receiver chip, for the turbo code (k=1784, rate 1/2) and the AR4JA LDPC codes (k=1024, rates 1/2, 2/3 and 4/5). It is a hard macro on IHP SG13G2 with a 137.5 MHz core clock and seven SRAM macros, planned at about 32,000 placed cells.

![Placed layout of flow3, the frozen RTL](runs/place_flow2.png)

The block is not signed off. The RTL is frozen (commit 545956d) and passes its testbench bit-exact on every code with both throughput goals met. The outline is fixed at 2235.84 x 1719.90 um. Flow3 carries the frozen RTL through placement, clock tree and global routing with no overflow, and detailed routing was still running when this state was recorded (see `runs/flow3.rst`), so no full sign-off verdict exists yet. Open items are in `signoff/pending`.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 137.5 MHz at slow, 1.08 V, 125 C with OCV; hold also at fast | after the clock tree and repair: setup -0.011 ns, hold +0.050 ns (placement parasitics); after global-route repair: setup 0.000 ns | flow3 |
| APB clock | 50 MHz, asynchronous to the core | in the same timing runs | flow3 |
| Clock uncertainty | setup 220 ps, hold 50 ps | applied in every timing run | all |
| Port budgets | symbols 2.9 ns, decoded stream 3.3 ns, APB 10 ns | held by `signoff run --early`: pass | flow3 placement |
| Modes | functional, and scan shift at 25 MHz | both modes in the one SDC; early sign-off passes | flow3 placement |
| Scan and clock gating | full scan, clock gating | 8 chains, 12,861 of 12,861 flops, each traced and shifted by `tb/scan/run_scan.sh` on the placed netlist; 218 clock gates | flow3 |
| Clock tree | one tree a clock, fanout 8, SRAM clocks balanced against their capture registers | clk_core insertion 3.99 to 4.57 ns, skew 0.575 ns (slow), 0.362 ns (fast); SRAM clocks 0.13 ns before to 0.42 ns after their capture registers | flow2 (same tree as flow3) |
| Outline | 1.3:1, 56% starting utilization, fixed at RTL freeze | 2235.84 x 1719.90 um die, core 2215.68 x 1697.22 um, 55.96%; frozen | flow2/flow3 |
| Pin edges | symbols west, decoded data east, APB and scan north | `scripts/measure_targets.tcl` and `scripts/check_floorplan.tcl`: pass | flow3 |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | set in the flow; global routing uses Metal2 to Metal5 | flow3 |
| Static IR drop | 3% per rail | not measured yet (no routed design) | |
| Placed cells | about 32,000 | 115,207 after the clock tree (94,704 logic cells in the synthesized netlist) | flow3 |
| LDPC rate 1/2, 10 iterations | 11,500 cycles a codeword | 10,429 | bench `workload`, 545956d |
| Turbo, 8 iterations | 18,000 cycles a codeword | 17,877 (source at 20 cycles a beat; 17,169 decoder-limited) | bench `workload`, 545956d |
| Recursion loops | positive slack at both corners | after the clock tree: all positive but turbo_backward, -0.002 ns at slow (placement parasitics) | flow2 loop report |
| Bit-exact against the model | every code and rate | 12 of 12 runs pass; coverage 99.0% of lines, 98.3% of branches | bench, 545956d |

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
