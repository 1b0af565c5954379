# fec_decoder

`fec_decoder` is the CCSDS telemetry decoder of a ground-receiver chip, for the turbo code (k=1784, rate 1/2) and the AR4JA LDPC codes (k=1024, rates 1/2, 2/3 and 4/5). It is a hard macro on IHP SG13G2 with a 137.5 MHz core clock and seven SRAM macros, planned at 95,000 synthesized logic cells (first estimated at 32,000 placed cells).

![Routed layout of flow17, main's block with antenna diodes at the SRAM pins, to which sign-off gave SIGNOFF PASS](runs/route_flow17.png)

Flow17, `make signoff BUILD=build/flow NUM_CORES=12 SIGNOFF_FLAGS=--record` in a clean clone of commit 5872811, brought to commit d60cda3 before the tree stage and to commit 13bce61 before sign-off, gave SIGNOFF PASS for `fec_decoder` on main's RTL with an antenna diode beside every SRAM input and every gate that an SRAM output drives (29 checks pass, `lock` among them, none open, and `frozen`, `rebuilt`, `levels`, `faults` and `record` do not apply), passed the hand-off views with their checks, the scan shift, the four-state reset check, the target measurement and the stricter antenna check on the final GDS (0 items) in a second session's run of 3 h 25 min, and ended with exit status 0 (`runs/flow17.rst`). The later commits change no input of a stage before sign-off (the content stamps held), only the stricter antenna check's verdict on a via ratio and the records. The session that began it ended during sign-off's `drc`; the next one ran `make signoff` again in the same build folder, which reran sign-off and the project's own checks on the same final block. Flow16's block, of the same RTL without those diodes, broke the antenna rule in its GDS at `u_post0.u_macro/A_ADDR[6]` (232 on Metal4 against 200, read with the stricter check) while sign-off's antenna check passed it, so it is not fit for hand-off (`runs/flow16.rst`). Since flow12, the LDPC decoder stops after the first iteration whose hard decisions have a zero syndrome and reports that syndrome as `syndrome_ok`, the APB counter copies keep their values over an APB reset and their last snapshot during a core reset, and no register loads from the pulse that one domain's reset makes in the other domain's handshake (specification, LDPC mode; interface, Registers). The ECO script takes every pin within 1% of its slew or capacitance limit from the timer's worst pins, because the timer's violator list leaves out a pin less than about 1 fF over its limit, which kept flow15's final block from passing `electrical` (`runs/flow15.rst`). Two misses stand in the pending list. The RTL's parity bits raise the starting utilization in the outline fixed at RTL freeze to 61.0%, against the specification's 56%, and the clock-tree aims are missed (see below and the pending row `clock_tree_aims`), so the block does not meet those aims. Sign-off's antenna check sees an SRAM only through its LEF, so the stricter check stands in for it at the SRAM pins (pending row `sram_pin_antennas`). Every figure in the table below is flow17's unless its row names another run.

Release 1.0 (tag `v1.0`, flow7, `runs/flow7.rst`, `doc/release.rst`) is the frozen RTL with the stock clock tree, and its hand-off views are the ones described in `doc/integration.rst`. Main's block differs from it by the RTL changes above and by four changes made in flow10 and flow12:

- Post-freeze RTL (specification, Changes after freeze): every register sits behind at most one clock gate, since the decoders run on `clk` with the pass and decode enables folded into the registers' own enables, and the turbo pass enables, recompute taps and LDPC lane enables are replicated for each group of registers that they drive.
- An own clk_core tree (`flow/clock_trunk.tcl`, `runs/cts_trunk.rst`): an H-tree of buf_16 from the north pin to 64 taps, two cluster levels, each gate in place of a cluster stage, SRAM branches ahead of their capture registers, and no delay chains. Sign-off reads a mean clk_core arrival of 2.18 ns at slow on flow17's block, against 4.14 ns in release 1.0.
- Per-layer wire resistance and capacitance fitted to sign-off's extraction (`runs/rc_calibration.rst`), with 0.1 ns of setup margin at global route. Flow12's routed block read +0.015 ns of setup in sign-off before any ECO round, against -0.021 ns in the flow's own estimate at global route.
- A partial placement blockage over the input banks' channel for global placement (`flow/input_channel.tcl`), after flow8 and flow9 stopped in global route with nets across the banks, and the north pins on Metal4, as the specification places them.

The clock-tree aims are a clk_core insertion of at most 2.5 ns at slow over every register and SRAM clock pin and a register skew of at most 0.35 ns, with the SRAMs at a stated offset ahead. On flow17's final block, `scripts/measure_targets.tcl` with the flow's extraction reads a latest pin of 2.794 ns and a register skew of 0.952 ns at slow, and on flow16's 2.853 ns and 1.062 ns. On flow16's block, 99% of the pins arrive by 2.374 ns, and the latest are in the west, around the channel between the input banks (x 279 to 373 um): two of the input banks' read registers, and LDPC registers on gated leaf nets, eleven of them lane 1's `updated` and `updated_late` (a scratch OpenSTA session on the same database and extraction, `runs/flow16.rst`). Flow12's block, of the earlier RTL, read 2.594 ns and 0.863 ns, with its latest 25 pins on the input registers in that channel, whose tap's nets detour round the banks (`runs/flow12.rst`). Three trunk designs have missed the insertion aim at the tree stage, each with the cause that the next one addressed (`runs/cts_trunk.rst`): main's trunk (flow12, 2.623 ns and 0.504 ns), the trunk with each larger gate on its own copy of the H-tree (h6 on flow12's placement, 2.578 ns and 0.416 ns), and that trunk with split runs for the gates at the centre and buf_1 in the sizing pass (h7b, 2.536 ns and 0.348 ns, and 2.927 ns and 1.021 ns once routed, with 98% of its pins within 0.22 ns). The h6 and h7 scripts were kept on branches outside main, which this checkout does not hold. On routed wires every one of them is late at one tap, the one that clocks the input registers in the channel between the input banks, whose nets detour round the banks where the tree script's Steiner estimate sees none. The insertion also carries 1,657 um of trunk from the pin at x 1,932 um to the centre (about 0.94 ns), which a pin nearer the north edge's west end would shorten by about 0.3 ns (an estimate, not built).

CI (`.ci/run`) passed on a clean clone of commit 13bce61 with an empty HOME in 1,552 s at low priority beside flow17's sign-off, and on a clean clone of commit b185102 in 893 s on an otherwise idle machine.

- Open from flow17: the diodes add capacitance at the SRAM data inputs. Its routed block read hold misses there and slew over the limit at `A_DIN` pins, which its ECO rounds repaired; `u_input1.u_macro/A_DIN[16]` needed all three rounds, and the final block's worst slew pin is `u_input0.u_macro/A_DIN[30]` at 0.5679 ns against 0.5952 at slow. A buffer placed at such a far pin (trial round `eco3b`, not committed) is not in the flow.
- Each ECO round adds a diode again on three nets (two gates on SRAM outputs and one tie net in flow17's third round): the legalizer sets the diode that the round before placed beyond its reach of its pin (15 um from a gate, the keep-out and 30 um from an SRAM input), so the next round adds another (`u_check0.macro_dout[51]` carries five). The diodes only add diffusion to those nets; the stricter check read no item on any block of flow17.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 137.5 MHz at slow, 1.08 V, 125 C with OCV; hold also at fast | setup +0.151 ns at slow, hold +0.041 ns at fast (+0.051 ns at slow) over 62,714 timed endpoints (signoff `slack`: pass) | flow17 eco3, signoff |
| APB clock | 50 MHz, asynchronous to the core | in the same sign-off timing: pass | flow17 eco3, signoff |
| Clock uncertainty | setup 220 ps, hold 50 ps | applied in every timing run | all |
| Port budgets | symbols 2.9 ns, decoded stream 3.3 ns, APB 10 ns | signoff `sdc`, `constrained` and `clocks`: pass; port skew at slow 0.232 ns for clk_core against 0.5 and 0.172 ns for clk_apb against 0.6, the worst over all corners and modes | flow17 eco3, signoff |
| Modes | functional, and scan shift at 25 MHz | both timed by signoff from the one SDC; the shipped SDC of each mode gives sign-off's worst setup and hold, and every endpoint's slack, within 4 ps at both corners in OpenSTA, over 62,561 endpoints in func and 61,060 in shift (`make views`) | flow17 eco3, signoff, `make views` |
| Scan and clock gating | full scan, clock gating | 8 chains, 14,537 flops (seven clk_core chains of 2,048 or 2,049 and one clk_apb chain of 199), each chain traced and shifted through the final netlist in Verilator and Icarus (`tb/scan/run_scan.sh`); 266 clock gates, at most one between a clock pin and any register (`make clock-gates` in CI) | flow17 eco3, CI |
| Clock tree | one tree a clock, fanout 8, SRAM clocks balanced against their capture registers | signoff `clocks`: pass, clock slew 66.3 ps at most against 150; clk_core mean latency 2.185 ns at slow in sign-off; `scripts/measure_targets.tcl` with the flow's extraction: clk_core 1.768 to 2.794 ns at slow (mean 2.104), 0.828 to 1.449 ns at fast, over register and SRAM clock pins; the SRAMs from 0.675 ns ahead of to 0.157 ns after their capture registers at slow | flow17 eco3, signoff, `make targets` |
| Clock-tree aims | insertion at most 2.5 ns at slow over register and SRAM clock pins, register skew at most 0.35 ns | latest pin 2.794 ns, register skew 0.952 ns: not met, pending row `clock_tree_aims` | flow17 eco3, `scripts/measure_targets.tcl` |
| Outline | 1.3:1, 56% starting utilization, fixed at RTL freeze | 2235.84 x 1719.90 um die (3,845,421 um2, goal at most 3,845,422: pass), core 2215.68 x 1697.22 um, 67.38% utilization in the final block | flow17, signoff `goals` |
| Starting utilization of main's RTL | 56% in the outline fixed at RTL freeze | 61.0% after scan replacement (1,730,290 um2 of cells): missed, pending rows `floorplan/outline/starting_utilization`, `floorplan/utilization/logic` and `targets/utilization/start` | flow14 floorplan, CI placement |
| Pin edges | symbols west, decoded data east, APB and scan north | `scripts/measure_targets.tcl` on the final block: pass, north pins on Metal4 | flow17 eco3 |
| Antennas | the kit's antenna rules, no DRC waiver | signoff `antenna` (check_antennas, which sees an SRAM only through its LEF): pass; the kit's deck with a diode or driver counted only from the metal that joins it (`make antenna-strict`) on the final GDS: 0 items, pass; 2,086 SRAM-pin diodes | flow17 eco3, signoff, `make antenna-strict` |
| Layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | routed on Metal2 to Metal5 (7,161,399 um of wire, 904,416 vias), DRC and LVS clean | flow17 eco3, signoff |
| Static IR drop | 3% per rail | signoff `ir`: 0.137% on VDD (1.65 mV), pass | flow17 eco3, signoff |
| Power | no limit; reported at the sustained workload's activity | 108.5 mW at the typical corner (signoff's figure) | flow17 eco3, signoff |
| Cells | first estimate about 32,000 placed cells; corrected plan 95,000 synthesized logic cells, ceiling 190,000 (the first estimate was low by a factor of three: the turbo decoder alone is two thirds of the logic, and the lane count, kept at eight, moves a tenth of it) | 216,767 synthesized cells, 128,897 placed cells in the final block, 104,571 logic cells and 14,732 registers by sign-off's count, 1,969,890 um2 of cells, 266 clock gates | flow17 eco3, signoff `size` |
| LDPC rate 1/2, 10 iterations | 11,500 cycles a codeword | 10,433, and 10,433 for codewords that never converge with early stopping on and off | flow17 and CI, signoff `bench` |
| Turbo, 8 iterations | 18,000 cycles a codeword | 17,877 (source at 20 cycles a beat; 17,969 paced) | flow17 and CI, signoff `bench` |
| Recursion loops | positive slack at both corners | all positive at both corners on the final block with sign-off's extraction; worst turbo_backward +0.191 ns at slow | flow17 eco3 loop report |
| Bit-exact against the model | every code and rate | signoff `bench` pass, coverage 99.51% of lines and 99.32% of branches, mutants 27 of 30 (control logic 15 of 20, and 3 more that sign-off proved equivalent) with eight survivors (`runs/mutants.rst`); `rtl` and `gatesim` pass on the final block | flow17 eco3, signoff; CI |

## Open items and weaknesses

- The clock-tree aims (pending row `clock_tree_aims`): flow17's block misses them (2.794 ns and 0.952 ns), as flow16's did by more than flow12's (2.853 ns and 1.062 ns against 2.594 ns and 0.863 ns), with its latest pins on gated leaf nets round the channel between the input banks, and the trunk from the clk_core pin to the centre is long. No tree change has been tried on main's RTL.
- The tree script and the ECO rounds time the nets that they change on Steiner estimates, which read optimistic on nets that detour round an SRAM. Flow10's second round missed hold by 0.030 ns at `u_input1` that way, which the third round mended (`runs/flow10.rst`).
- The flow's estimate at global route read flow14's `u_ldpc.g_lane[2].u_lane.updated[0]` at -0.274 ns, where sign-off's extraction read -0.017 ns: that lane straddles the input banks, and its nets detour round them where the estimate sees none.
- The starting utilization of main's RTL in the frozen outline is 61.0% against 56% (pending rows): an exact syndrome stop needs a state bit per check, more area than the outline's tolerance.
- Eight mutants that the bench leaves alive stand as argued (`runs/mutants.rst`): survivor 15 (`clear_acknowledge` never reset) is argued equivalent across two clocks, which the one-clock sby harnesses cannot express, and the proof of survivor 103 (`lane_enable[5]` stuck at 1 for `q1`) is undecided after 1,802 s. Sign-off's `rtl` check on flow17's block rests 18 of 45,839 compare points on 20,000 random cycles, as its note says.
- The unit bench of the handshake units (`make reset-skew`) delays one domain's reset on the synchronizer side only, and the bounds of the interface's handshake table rest on their derivation from the RTL and a zero-delay simulation; metastability is not simulated.
- The interface's turbo latency bound with a codeword behind it (18,176 cycles) rests on the schedule model and on scratch simulations of the RTL that are not committed. The project's bench does not measure it, and back-pressure on `dec_ready`, other clock ratios and gate level were not simulated for it.
- `doc/integration.rst` describes release 1.0's views. Main's views are made by `make views` and were checked in flow16 and flow17, but no release has been cut from main.
- Trunks h6, h7 and h7b were not taken through `make signoff`, and their scripts are not in this checkout (`runs/cts_trunk.rst` records them).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, the units' own benches in `tb/unit/`, the scan shift check in `tb/scan/`, the four-state reset check in `tb/reset_x/` and the equivalence proofs of surviving mutants in `tb/formal/` |
| `model/` | bit-exact reference models, schedule models and case generators |
| `tests/cases/` | generated test cases (by `model/gen_ldpc_cases.py` and `model/gen_turbo_cases.py`) |
| `constraints/` | the SDC of both modes |
| `flow/` | flow scripts over OpenROAD-flow-scripts, driven by the `Makefile` |
| `scripts/` | loop report, placed timing, floorplan check, target measurement, hand-off view checks, stricter antenna check, layout picture |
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

It runs `signoff run signoff/fec_decoder.toml --only lock,design,bench,coverage,mutants`, the unit bench of the two handshake units with one domain's reset reaching a synchronizer late (`make reset-skew`), the flow through legal placement with its checks (`make ci-flow`), the check that no register sits behind two clock gates on the synthesized netlist (`make clock-gates`), `signoff run --early` on that placement (`make early`), the floorplan and scan check with the frozen outline (`make check-floorplan`), which reports a miss that stands in `signoff/pending` as open, and the stricter antenna check on a small layout with planted faults (`make bad-antenna`), which must report them. A clean clone of commit 13bce61 with an empty HOME passed it in 1,552 s at low priority beside flow17's sign-off (1,304 s on an idle machine at commit 78abb8f). Its planted faults include a gate whose cumulative via ratio is 21.1 against the limit of 20, which the check must fail: only a cumulative metal ratio up to 220 against 200 may stand.

`make signoff` builds the block from synthesis to GDS, runs the ECO stage (`make eco`), and then runs `signoff` and the project's own checks on the final block: the hand-off views (`make views`: GDS, LEF, Liberty and SPEF by corner, netlist, one SDC a mode with literal figures, and the loop report, all from sign-off's extraction, with a check of the layout views and of each SDC against sign-off's slacks), the scan shift check, the four-state reset check, the target measurement and the kit's antenna rules on the final GDS with a diode or driver counted only from the metal that joins it (`make antenna-strict`, `scripts/antenna_strict.py`, which stands in for sign-off's antenna check at the SRAMs' pins: see the pending row `sram_pin_antennas`). `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`. The ECO stage is three rounds on the routed database (`flow/eco.tcl` with `eco_ties.tcl`, `eco_limits.tcl`, `eco_clock_slew.tcl` and `macro_diodes.tcl`); each starts from `signoff`'s own extraction of the block before it (`signoff run --only parasitics,slack,electrical,clocks`) and writes a flow variant, `eco`, `eco2` and then `eco3`, the final block. A round whose reading of the block before it passes those four checks has nothing to repair, and its variant is a copy of that block (`scripts/eco_reading_clean.sh`; any other reading, or one that the script can't read, runs the round). Flow16 took 2 h 51 min from a clean clone to the end of sign-off and 3 h 12 min to the end of its own checks, at 12 threads with one ECO round run and two copied, `drc` taking 57 min of it; flow17 took 4 h 41 min from a clean clone to its final block with three ECO rounds run, then 1 h 43 min of sign-off (`drc` alone about 1 h 40 min) and 1 h 42 min of own checks, the stricter antenna check 59 min of it (in a second session, since the first ended during `drc`); flow12 took 7 h 22 min at 8 threads with three rounds while other runs shared the machine (`runs/flow12.rst`). `signoff` with DRC needs about 20 GB. `make bad-inputs` runs each of the project's own checks on a planted fault, which it must fail. `make proofs` runs sby on the mutants that the bench leaves alive (`runs/mutants.rst`). `make rc-calibration` fits the flow's wire RC (`flow/parasitics.tcl`) to sign-off's extraction of the routed block and sets the flow's timing at global route beside sign-off's (`runs/rc_calibration.rst`).
