# Drivers over a capacitance or slew limit after repair_design, repaired in the ECO round
# (sourced by flow/eco.tcl).
#
# repair_design judges a net by its own estimate of the wires, so a routed net that
# sign-off's extraction finds over a limit can stay as it is: after flow4's first round, a
# second round's repair_design named 14 capacitance misses and changed nothing, among them
# a buffer at 323 fF (limit 300) and SRAM outputs at 68 fF (limit 64 at the typical
# corner). Here each pin over a limit, at any corner loaded, leads to its net's driver: a
# buffer or inverter is upsized to twice its drive (up to 16); any other driver, an SRAM
# output for one, gets a sg13g2_buf_8 beside it that takes over all its loads. Clock nets
# are left to the clock step. One pass only: a changed net keeps its extracted wires in the
# timer until it is routed again, so a second pass would buffer the same SRAM output twice
# (seen in a trial on flow4's first-round result).
# The timer's list of violators (report_check_types -violators, like
# sta::max_capacitance_violation_count) leaves out a pin that is less than about 1 fF over its
# capacitance limit: on flow15's eco2, with sign-off's extraction, it listed no pin while the
# same timer printed u_post1.u_macro/A_DOUT[20] at 64.49 fF against 64 (slack -0.0005 pF),
# the pin that sign-off failed. The pins are therefore taken from the worst ones of each
# check, listed with their slack, and a pin counts when its slack is less than
# ECO_LIMIT_MARGIN (a fraction of its limit, 0.01 by default).
proc eco_limit_pins {} {
  set margin [expr {[info exists ::env(ECO_LIMIT_MARGIN)] ? $::env(ECO_LIMIT_MARGIN) : 0.01}]
  set report [file join $::env(REPORTS_DIR) eco_limits.rpt]
  report_check_types -max_capacitance -max_slew -max_count 1000 -digits 6 > $report
  set pins {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.e]+)\s+[-0-9.e]+\s+([-0-9.e]+)\s+\((VIOLATED|MET)\)} $line -> pin limit slack]
        && $slack < $margin * $limit} {
      lappend pins $pin
    }
  }
  close $stream
  return [lsort -unique $pins]
}

set limit_fixes 0
set drivers [dict create]
foreach name [eco_limit_pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "eco: limits: no pin $name"
    continue
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] == 1} {
    dict set drivers [get_full_name $driver] [list $driver $net]
  }
}
dict for {name entry} $drivers {
  lassign $entry driver net
  set inst [$driver instance]
  set master [get_property $inst ref_name]
  if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size] && $size < 16} {
    set bigger sg13g2_${kind}_[expr {$size * 2}]
    puts "eco: limits: [get_full_name $inst] $master -> $bigger"
    replace_cell $inst $bigger
  } else {
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts "eco: limits: sg13g2_buf_8 after $name ($master)"
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $::env(FLOW_VARIANT)_limit_buffer_$limit_fixes
  }
  incr limit_fixes
}
puts "eco: limit fixes: $limit_fixes; pins still over a limit in the timer (changed nets keep their old wires until routed): [llength [eco_limit_pins]]"
