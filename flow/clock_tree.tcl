# Port budgets follow the mean arrival of the built tree, so the constraints are read
# again before timing repair.
set ::clock_tree_built 1
source $::env(FEC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

repair_timing_helper
# antenna diodes at the SRAMs' pins, before the legalizer (flow/macro_diodes.tcl)
source [file join [file dirname [info script]] macro_diodes.tcl]
fec_macro_diodes macro_diode
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
