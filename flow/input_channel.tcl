# Global placement's partial blockage over the input channel (PRE_GLOBAL_PLACE_TCL), which
# flow/global_place.tcl removes again after global placement.
#
# The placer filled the channel between the input banks to the density of the core (52% in
# flow7 and flow8), with cells whose nets leave it to the north and south. No routing layer
# runs upright over a bank, so those nets must go round through the channel's east end; in
# flow8 and flow9 global routing sent 25 to 43 of them across the banks instead, on gcells of
# no capacity, and stopped with GRT-0116. The blockage keeps the channel's density low while
# leaving room for the input registers at the banks' pins. It lives only through global
# placement: the row cutter at the floorplan and the detailed placer both take any blockage
# that is not soft as a hard one, and would leave the channel without rows or push the input
# registers out of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^(u_input[01])[./]} [$inst getName] -> wrapper]} {
    dict set banks $wrapper [$inst getBBox]
  }
}
if {[lsort [dict keys $banks]] ne {u_input0 u_input1}} {
  error "input_channel: input banks found: [dict keys $banks]"
}
set upper [dict get $banks u_input0]
set lower [dict get $banks u_input1]
if {[$upper yMin] <= [$lower yMax]} {
  error "input_channel: u_input0 does not lie above u_input1"
}
set channel_box [list [expr {min([$upper xMin], [$lower xMin]) / double($dbu)}] \
  [expr {[$lower yMax] / double($dbu) + $halo}] \
  [expr {max([$upper xMax], [$lower xMax]) / double($dbu) + $halo}] \
  [expr {[$upper yMin] / double($dbu) - $halo}]]
create_blockage -region $channel_box -max_density $::env(INPUT_CHANNEL_DENSITY)
puts [format "input_channel: placement density at most %s%% over %.2f %.2f %.2f %.2f" \
  $::env(INPUT_CHANNEL_DENSITY) {*}$channel_box]
