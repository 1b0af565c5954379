include = "signoff/fec_decoder.limits.toml"
design = "design.json"
patience = 4

# the flow's work folder, as make's BUILD
[vars]
build = "build/flow"

[files]
synth = "$build/results/ihp-sg13g2/fec_decoder/base/1_2_yosys.v"
odb = "$build/results/ihp-sg13g2/fec_decoder/base/6_final.odb"
gds = "$build/results/ihp-sg13g2/fec_decoder/base/6_final.gds"

# one SDC serves both modes; sign-off sets SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/fec_decoder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_decoder.sdc"]

# clock and reset pins come from the chip's buffers like the data ports
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

# the scan ports stay constrained in functional mode as in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# the functional ports keep their budgets in shift mode, where the SDC still times them
[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 40

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; scan_en and scan_mode are 0 in functional mode"
