set hook_folder [file dirname [info script]]
source $hook_folder/scan_chains.tcl
source $hook_folder/ties.tcl
