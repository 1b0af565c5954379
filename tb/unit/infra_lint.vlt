`verilator_config

// only the sources under rtl/ are held to the full warning set
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*tb/unit/*"

// scan is stitched after synthesis, and CONFIG ignores its unused write bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/fec_decoder.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fec_decoder.sv" -match "*scan_en*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/apb_registers.sv" -match "*apb_wdata*"

// the link reset also blocks loads that its own assertion could pulse
lint_off -rule SYNCASYNCNET -file "*rtl/apb_registers.sv" -match "*link_rst_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/config_receiver.sv" -match "*link_rst_n*"
