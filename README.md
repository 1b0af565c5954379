# fec_decoder

`fec_decoder` is the CCSDS telemetry decoder of a ground-receiver chip, for the turbo code (k=1784, rate 1/2) and the AR4JA LDPC codes (k=1024, rates 1/2, 2/3 and 4/5). It is a hard macro on IHP SG13G2 with a 137.5 MHz core clock and seven SRAM macros, planned at about 32,000 placed cells.

![Routed layout of flow4 after its second ECO round](runs/route_flow4.png)

The block is not signed off. The RTL is frozen (commit 545956d) and passes its testbench bit-exact on every code with both throughput goals met. The outline is fixed at 2235.84 x 1719.90 um. Flow4 rebuilt the frozen design from an empty work folder to GDS in 1 h 25 min, and two ECO rounds on the routed database, each against sign-off's own extraction, took its sign-off timing from -1.032 ns of setup and -0.114 ns of hold to -0.079 ns of setup on 4 endpoints and +0.047 ns of hold, and cleared every slew, capacitance and clock-slew miss. On the final block (flow4, second round) sign-off passes placement, routing, antennas, LVS, the grid, static drop, power, equivalence, gate-level simulation, crossings, macros, clocks, the electrical limits and the constraints; the whole run on the first round also passed the bench, coverage and mutants. Open: setup by 0.079 ns, the RTL comparison, and a whole sign-off run to a verdict, since this session's was killed for memory before DRC reported (`runs/flow4.rst`). Open items are in `signoff/pending`.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 137.5 MHz at slow, 1.08 V, 125 C with OCV; hold also at fast | routed, extracted, after two ECO rounds: setup -0.079 ns at slow (4 endpoints), hold +0.047 ns (fast); not met | flow4 eco2, signoff |
| APB clock | 50 MHz, asynchronous to the core | in the same sign-off timing | flow4 eco2, signoff |
| Clock uncertainty | setup 220 ps, hold 50 ps | applied in every timing run | all |
| Port budgets | symbols 2.9 ns, decoded stream 3.3 ns, APB 10 ns | signoff `sdc` and `constrained`: pass; port skew 0.264 ns against 0.5 | flow4 eco2, signoff |
| Modes | functional, and scan shift at 25 MHz | both timed by signoff from the one SDC | flow4 eco2, signoff |
| Scan and clock gating | full scan, clock gating | 8 chains, 12,861 of 12,861 flops, each traced and shifted through the final netlist by `tb/scan/run_scan.sh`: pass; 220 clock gates | flow4 eco2 |
| Clock tree | one tree a clock, fanout 8, SRAM clocks balanced against their capture registers | clk_core insertion 3.64 to 4.73 ns and skew 1.097 ns at slow (0.498 ns at fast), extracted; clock slew 127.5 ps at most against 150 (signoff `clocks`: pass) | flow4 eco2 |
| Outline | 1.3:1, 56% starting utilization, fixed at RTL freeze | 2235.84 x 1719.90 um die, core 2215.68 x 1697.22 um, 55.96%; frozen | flow4 |
| Pin edges | symbols west, decoded data east, APB and scan north | `scripts/measure_targets.tcl` on the final block: pass | flow4 eco2 |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routed on Metal2 to Metal5 (6,444,139 um of wire) | flow4 eco2 |
| Static IR drop | 3% per rail | signoff `ir`: 0.086% (1.04 mV), pass | flow4 eco2, signoff |
| Placed cells | about 32,000 | 118,253 standard cells in the final block (94,704 logic cells in the synthesized netlist) | flow4 eco2 |
| LDPC rate 1/2, 10 iterations | 11,500 cycles a codeword | 10,429 | bench `workload`, 545956d |
| Turbo, 8 iterations | 18,000 cycles a codeword | 17,877 (source at 20 cycles a beat; 17,169 decoder-limited) | bench `workload`, 545956d |
| Recursion loops | positive slack at both corners | all positive on the final block; worst turbo_recompute +0.454 ns at slow | flow4 eco2 loop report |
| Bit-exact against the model | every code and rate | 12 of 12 runs pass on the RTL and on both netlists (signoff `bench`, `gatesim`: pass); coverage 99.0% of lines, 98.3% of branches | flow4 eco whole run (pass); coverage figures from 545956d |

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

It runs `signoff run signoff/fec_decoder.toml --only lock,design,bench,coverage,mutants`, the flow through legal placement with its checks (`make ci-flow`), `signoff run --early` on that placement (`make early`) and the floorplan and scan check with the frozen outline (`make check-floorplan`). A clean clone with an empty HOME passed it in 18 minutes (commit 5180818) while sign-off's DRC ran on the machine.

`make signoff` builds the block from synthesis to GDS, runs the ECO stage (`make eco`), and then runs `signoff` and the project's own checks on the final block: the hand-off views (`make views`), the loop report, the scan shift check, the four-state reset check and the target measurement. The ECO stage is two rounds on the routed database (`flow/eco.tcl` with `eco_ties.tcl`, `eco_limits.tcl` and `eco_clock_slew.tcl`); each starts from `signoff`'s own extraction of the block before it (`signoff run --only parasitics,slack,electrical,clocks`) and writes a flow variant, `eco` and then `eco2`, the final block. A build to GDS takes about 1.5 hours at 12 threads, each ECO round about 45 minutes, and a whole `signoff` run well over an hour, most of it DRC; `signoff` with DRC needs about 20 GB beside a running flow. The two-round stage has not yet run from a clean checkout: flow5 ran `make signoff` from a clean clone with one round, up to `signoff`'s DRC (`runs/flow4.rst`). `make bad-inputs` runs each of the project's own checks on a planted fault, which it must fail.
