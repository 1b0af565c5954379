`verilator_config

// only the sources under rtl/ are held to the full warning set
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*tb/unit/*"

// scan is stitched after synthesis, and CONFIG ignores its unused write bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/fec_decoder.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fec_decoder.sv" -match "*scan_en*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/apb_registers.sv" -match "*apb_wdata*"
