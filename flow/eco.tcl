# A timing ECO round on the routed database, run by make through the flow's environment. It
# repairs against the flow's own constraints, which leave scan free so that shift paths get
# hold repair too, and then routes only what changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
# Parasitics come from the final SPEF, because extract_parasitics rewrites the router's
# wires into shapes that the detailed router then rejects (DRT-1010).
read_spef $::env(RESULTS_DIR)/6_final.spef

# cells before the repair, with their places and nets
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] \
    [lmap term [$inst getITerms] {expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]}}]]
}

remove_fillers
global_route -start_incremental
# long nets first: slew and capacitance, then setup and hold
repair_design -verbose
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

# The router reuses old wires as they are, so every net of a new, moved, resized or removed
# cell loses its wire and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set now [list [$inst getLocation] [[$inst getMaster] getName] \
    [lmap term [$inst getITerms] {expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]}}]]
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend touched {*}[lindex $now 2]
    if {[dict exists $before $name]} {
      lappend touched {*}[lindex [dict get $before $name] 2]
    }
  }
  dict unset before $name
}
dict for {name record} $before {
  lappend touched {*}[lindex $record 2]
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_eco.odb
write_verilog $::env(RESULTS_DIR)/6_eco.v
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
