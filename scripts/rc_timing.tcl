# Functional-mode timing of one database as sign-off counts it: setup at the slow corner,
# hold at the fast corner. The parasitics are either estimated with the wire RC of RC_FILE,
# or read from an extraction (SPEF_SLOW, SPEF_FAST).
define_corners slow fast
foreach corner {slow fast} {
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$suffix.lib
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  foreach macro {256x64 256x48 256x32} {
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$suffix.lib
  }
}
read_db $::env(ODB)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ESTIMATE=placement takes Steiner trees over the pins instead of the global routes
if {[info exists ::env(RC_FILE)]} {
  set estimate global_routing
  if {[info exists ::env(ESTIMATE)]} {
    set estimate $::env(ESTIMATE)
  }
  if {$estimate eq "global_routing" && ![grt::have_routes]} {
    error "rc_timing: $::env(ODB) holds no global routes"
  }
  source $::env(RC_FILE)
  set parasitics "$::env(RC_FILE), $estimate"
  # one SPEF for each corner, PREFIX_slow.spef and PREFIX_fast.spef
  estimate_parasitics -$estimate -spef_file $::env(SPEF_PREFIX).spef
} else {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
  set parasitics "$::env(SPEF_SLOW) $::env(SPEF_FAST)"
}

# Endpoints within 2 ns of failing, with their check. Sign-off counts the setup check at the
# slow corner and the hold check at the fast corner, and lists recovery, removal and the
# output checks apart.
set ends {}
foreach {corner side} {slow max fast min} {
  foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 2.0] {
    lappend ends [list $corner $side [$end check_role] [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
  }
}
set table [open $::env(ENDPOINTS) w]
foreach end $ends {
  puts $table [join $end "\t"]
}
close $table

set report [open $::env(REPORT) w]
puts $report "database\t$::env(ODB)"
puts $report "parasitics\t$parasitics"
foreach {corner role} {slow setup fast hold} {
  set slacks [lmap end $ends {
    if {[lindex $end 0] ne $corner || [lindex $end 2] ne $role} continue
    lindex $end 3
  }]
  set failing [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
  set worst [expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "above 2"}]
  set line [format "%s\t%s\t%s\t%d\t%.3f" $role $corner $worst [llength $failing] \
    [tcl::mathop::+ 0.0 {*}$failing]]
  puts $report $line
  puts "rc_timing: $line"
}
close $report

# clock arrival at every register and macro clock pin, slow corner, rising edge
if {[info exists ::env(CLOCK_PINS)]} {
  set table [open $::env(CLOCK_PINS) w]
  foreach pin [all_registers -clock_pins] {
    puts $table [join [list [get_full_name $pin] [get_property $pin arrival_max_rise]] "\t"]
  }
  close $table
}

if {[info exists ::env(ROUTES)]} {
  report_wire_length -net [get_nets *] -global_route -file $::env(ROUTES)
}

# Steiner estimates, as the placement and the ECO round's changed nets see them
if {[info exists ::env(STEINER_PREFIX)]} {
  estimate_parasitics -placement -spef_file $::env(STEINER_PREFIX).spef
}
