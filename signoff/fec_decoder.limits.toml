kind = "block"
kit = "ihp-sg13g2"
cells = 190000                 # twice the planned 95,000 synthesized logic cells, corrected at trial synthesis from the first estimate of 32,000 placed cells

[limits]
ir_drop_pct = 3                # whole budget at this level

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# functional and scan shift clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_apb"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# port budgets
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 40

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained throughput
[[goal]]
figure = "bench_ldpc_cycles_per_codeword"
max = 11500

[[goal]]
figure = "bench_turbo_cycles_per_codeword"
max = 18000

# outline fixed at RTL freeze: 2235.84 x 1719.90 um at 1.3:1 and 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3845422
