set hook_folder [file dirname [info script]]

# The input channel's partial blockage (flow/input_channel.tcl) serves global placement only.
set partial 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr partial
  }
}
if {$partial != 1} {
  error "global_place: expected the input channel's partial blockage, found $partial"
}
puts "global_place: removed the input channel's partial blockage"
source $hook_folder/scan_chains.tcl
source $hook_folder/ties.tcl
