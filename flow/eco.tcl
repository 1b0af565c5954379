# A timing and electrical ECO round on the routed block (make stage eco).
#
# make runs it in the flow's environment as FLOW_VARIANT eco, with the corners slow, fast
# and typical, on a copy of the routed block (6_0_route.odb, the base variant's 6_final).
# The parasitics are sign-off's own extraction of that block, one SPEF for each corner
# (ECO_SPEF_DIR), so that the repair sees what sign-off judges: the flow's own extraction
# is nominal, while sign-off times the slow corner at maximum RC. Nets that the timing
# repair changes are estimated from Steiner trees, at the slow corner's scaled RC
# (flow/parasitics.tcl).
#
# The round first gives SRAM inputs on tie cells ties of their own (flow/eco_ties.tcl), then
# repairs slew and capacitance (repair_design, then flow/eco_limits.tcl for what the
# extraction still finds over a limit), the clock slew at the register pins (sign-off's
# limit of 150 ps at the typical corner), then setup and hold against the flow's
# constraints, which leave scan free so that shift paths get hold repair too, and gives
# SRAM pins on new nets their antenna diodes (flow/macro_diodes.tcl). Cells that
# the round does not touch stay where they are; every net of a new, moved, resized or
# removed cell loses its wires and is routed again. The result is 6_1_fill.odb of the eco
# variant, from which the flow's final report and GDS steps make the final block.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_route.odb 6_0_route.sdc
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# cells before the round, with their places, masters, nets and placement status
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  # filler cells are taken out and put back around the round, and carry no net
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] \
    [lmap term [$inst getITerms] {expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]}}] \
    [$inst getPlacementStatus]]
}

# SRAM tie groups first: the database changes before any parasitics are read, so that the
# estimator's state stays consistent (EST-0104 otherwise)
source [file join [file dirname [info script]] eco_ties.tcl]

# sign-off's corner names for the flow's corners
set ::eco_spef_names {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
foreach corner $::env(CORNERS) {
  set spef $::env(ECO_SPEF_DIR)/[dict get $::eco_spef_names $corner].spef
  if {![file exists $spef]} {
    error "eco: no sign-off parasitics for corner $corner: $spef"
  }
  read_spef -corner $corner $spef
}

set ::eco_setup_margin $::env(ECO_SETUP_MARGIN)

proc eco_report {title} {
  puts "eco: $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators -format slack_only
}

eco_report "before the round (the tie groups already changed)"

remove_fillers
global_route -start_incremental

# On a routed block the resizer takes detailed-routing parasitics (repair_timing selects them
# itself). A net that it then changes gets no estimate at all (EST-0027), so flow4's rounds
# read 0.13 to 0.15 ns better than sign-off, and flow6's repair_design fixed fanout with
# sg13g2_buf_1 cells that then drove 141 and 234 fF (1.36 ns on its worst path). Rebuffering
# also walks global routes rebuilt from the block's guides, which can miss a pin: flow4's
# third round stopped on RSZ-0074 ("found route to 1 pins, expected 2") on a net that it had
# not changed. For every repair of the round, repair_design included, the block therefore
# counts as unrouted, and the resizer estimates the nets that it changes from Steiner trees
# over their pins; the nets that it does not change keep sign-off's extraction.
rename design_is_routed eco_design_is_routed
proc design_is_routed {args} {
  return 0
}
est::set_parasitics_src placement

# slew and capacitance first, with the flow's margins
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
source [file join [file dirname [info script]] eco_limits.tcl]

source [file join [file dirname [info script]] eco_clock_slew.tcl]

# Every input port but the clocks meets a buffer before any logic (sign-off's port_buffers).
# The repair at global route may take a port's buffer away: flow4 lost the one of
# scan_in[0].
set port_fixes 0
foreach port [get_ports -filter "direction==input"] {
  set name [get_full_name $port]
  if {[string match clk_* $name]} {
    continue
  }
  set net [get_nets -quiet $name]
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  # an unread port (the reserved APB bits) has nothing to buffer
  if {[llength $loads] == 0} {
    continue
  }
  set unbuffered 0
  foreach load $loads {
    if {![regexp {^sg13g2_(buf|dlygate)} [get_property [$load instance] ref_name]]} {
      incr unbuffered
    }
  }
  if {$unbuffered == 0} {
    continue
  }
  puts "eco: port $name meets $unbuffered of its [llength $loads] pins without a buffer"
  insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net $net -buffer_name $::env(FLOW_VARIANT)_port_buffer_$port_fixes
  incr port_fixes
}
puts "eco: port buffers added: $port_fixes"

# setup, then hold
# No pin swaps: in flow4's second round they gained +0.054 ns in this timer and 0.02 ns at
# sign-off, since a swapped pin keeps its old extracted wire here until it is routed again.
# No buffer removal: the incremental global router then merges the two nets' routes, which
# can find no segment at a pin (flow6's third round stopped on GRT-0703).
repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
# antenna diodes for SRAM pins that the round moved to new nets, a regrouped tie or a buffer
# at an SRAM output (flow/macro_diodes.tcl); the legalizer below places them
source [file join [file dirname [info script]] macro_diodes.tcl]
fec_macro_diodes $::env(FLOW_VARIANT)_diode
rename design_is_routed ""
rename eco_design_is_routed design_is_routed

# Only new and resized cells move: the rest is locked for the legalizer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router reuses old wires as they are, so the nets of a new, moved, resized or removed
# cell, and every net that a kept cell's pin joined or left, lose their wires and are
# routed again.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] \
    [lmap term [$inst getITerms] {expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]}}]]
  if {![dict exists $before $name]} {
    lappend touched {*}[lindex $now 2]
    incr changed
  } elseif {[lrange [dict get $before $name] 0 1] ne [lrange $now 0 1]} {
    lappend touched {*}[lindex $now 2] {*}[lindex [dict get $before $name] 2]
    incr changed
  } else {
    foreach old [lindex [dict get $before $name] 2] new [lindex $now 2] {
      if {$old ne $new} {
        lappend touched $old $new
      }
    }
  }
  dict unset before $name
}
dict for {name record} $before {
  lappend touched {*}[lindex $record 2]
  incr changed
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $changed cells new, moved, resized or removed; $rerouted nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_report "after the round (changed nets as the resizer estimated them)"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
