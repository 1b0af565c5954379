include = "signoff/fec_decoder.limits.toml"
design = "design.json"
patience = 4

# the flow's work folder, as make's BUILD, and the flow variant of the final block: eco3, the
# routed block after the third ECO round; eco2 and eco after the second and first; base, the
# routed block before them
[vars]
build = "build/flow"
variant = "eco3"

[files]
synth = "$build/results/ihp-sg13g2/fec_decoder/base/1_2_yosys.v"
odb = "$build/results/ihp-sg13g2/fec_decoder/$variant/6_final.odb"
gds = "$build/results/ihp-sg13g2/fec_decoder/$variant/6_final.gds"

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

# clock-domain crossings, all through toggle handshakes between clk_core and clk_apb
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.clear_request", "u_apb_registers.config_request", "u_apb_registers.snapshot_acknowledge", "u_config_receiver.clear_acknowledge", "u_config_receiver.config_acknowledge", "u_config_receiver.snapshot_request"]
reason = "request and acknowledge toggles of the CONFIG, CLEAR and counter-snapshot handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_reset_apb.stage1", "u_core_reset_apb.stage2"]
reason = "the core reset is asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_apb_n"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2", "u_apb_reset_core.stage1", "u_apb_reset_core.stage2"]
reason = "the APB reset is asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.config_word"]
to = ["u_config_receiver.config_code", "u_config_receiver.config_early_stop", "u_config_receiver.config_ldpc_iter", "u_config_receiver.config_turbo_iter"]
reason = "the CONFIG word is held until its acknowledge returns and is taken in clk_core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_receiver.snapshot_length_errors", "u_config_receiver.snapshot_iterations", "u_config_receiver.snapshot_converged", "u_config_receiver.snapshot_codewords"]
to = ["u_apb_registers.length_errors", "u_apb_registers.iterations", "u_apb_registers.converged", "u_apb_registers.codewords"]
reason = "the counter snapshot is held until its acknowledge returns and is taken in clk_apb on the synchronized request"

# structure
[[allow]]
what = "unread_input"
names = ["apb_wdata[2]", "apb_wdata[3]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "reserved bits of CONFIG, the only writable register, which writes ignore"
