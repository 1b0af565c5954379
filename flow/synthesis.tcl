source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Registers keep the RTL's names and encoding, so that sign-off can pair each register of
# the final netlist with the RTL's. Synthesis had widened the shift-register arrays of
# these three modules into a few wide words (stage 3 bit 9 of u_ldpc.tokens became
# tokens[0][105]), re-encoded state registers, and merged registers that compute the same
# value; the rtl check then found 4,303 of 12,662 registers unpaired or differing.
yosys proc
memory -nowiden ldpc_decoder* ldpc_output* turbo_llr*
setattr -set keep 1 t:\$*dff*

# generic synthesis, flat
# The generic abc pass inside synth flattens the Kogge-Stone carries into ripple chains, so
# only the timing-driven mapping below runs abc.
synth -flatten -noabc -nofsm -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# keep register names for the loop report and the equivalence checks
renames -wire
opt -purge
techmap -map $::env(LATCH_MAP_FILE)

# clock gates for enable registers
set gates_before [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)]
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
set gates_after [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)]

# scan_en opens every inferred gate during shift, like the gates that the RTL instantiates
yosys cd $::env(DESIGN_NAME)
set inferred 0
foreach gate [split [string trim $gates_after] "\n"] {
  if {$gate in [split [string trim $gates_before] "\n"]} {
    continue
  }
  connect -port [lindex [split $gate /] end] SCE scan_en
  incr inferred
}
yosys cd ..
puts "inferred clock gates: $inferred"

# cell mapping
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
