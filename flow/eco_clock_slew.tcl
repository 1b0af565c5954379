# Clock slew at the register pins, repaired in the ECO round (sourced by flow/eco.tcl).
#
# Sign-off allows 150 ps of slew at a register's clock pin at the typical corner. Routed
# flow3 and flow4 both missed it at 13 to 16 pins in u_input_buffer, on leaf nets of a
# gated clock whose eight sinks spread over 200 um (flow4: a sg13g2_buf_8 at y = 830 um
# with five of its seven flops at y = 645 to 675 um). Each round here takes the leaf nets
# that feed a pin over the target: a driver below the largest tree buffer is upsized; a
# net whose driver is already the largest gets a buffer of that kind at the centre of its
# pins over the target, which it then drives alone. Three rounds at most.
set ::eco_clock_slew_limit 0.150
set ::eco_clock_slew_target [expr {$::eco_clock_slew_limit - $::env(ECO_CLOCK_SLEW_MARGIN)}]

# register clock pins whose slew at the typical corner is over the target (ns)
proc eco_slow_clock_pins {} {
  set scenes [list [sta::find_scene typ]]
  set pins {}
  foreach pin [all_registers -clock_pins] {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        if {[$vertex slew_scenes_string $edge $scenes max 0 4] > $::eco_clock_slew_target} {
          lappend pins $pin
          break
        }
      }
    }
  }
  return [lsort -unique $pins]
}

set strongest [lindex $::env(CTS_BUF_LIST) end]
set strongest_size [regsub {^sg13g2_buf_} $strongest ""]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set clock_fixes 0
foreach round {1 2 3} {
  set nets [dict create]
  foreach pin [eco_slow_clock_pins] {
    set net [$pin net]
    dict lappend nets [get_full_name $net] $pin
  }
  if {[dict size $nets] == 0} {
    break
  }
  dict for {name pins} $nets {
    set net [[lindex $pins 0] net]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "eco: clock slew: net $name has [llength $driver] drivers, left alone"
      continue
    }
    set inst [$driver instance]
    set master [get_property $inst ref_name]
    if {[regexp {^sg13g2_buf_([0-9]+)$} $master -> size] && $size < $strongest_size} {
      puts "eco: clock slew: [get_full_name $inst] $master -> $strongest"
      replace_cell $inst $strongest
    } else {
      set sum_x 0
      set sum_y 0
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {double($sum_x) / [llength $pins] / $dbu}]
      set y [expr {double($sum_y) / [llength $pins] / $dbu}]
      puts "eco: clock slew: $strongest at ([format %.1f $x], [format %.1f $y]) for [llength $pins] pins of $name ($master)"
      insert_buffer -buffer_cell $strongest -load_pins $pins -location [list $x $y] \
        -buffer_name $::env(FLOW_VARIANT)_clock_buffer_$clock_fixes \
        -net_name $::env(FLOW_VARIANT)_clock_net_$clock_fixes
    }
    incr clock_fixes
  }
}
puts "eco: clock slew fixes: $clock_fixes; pins still over [format %.0f [expr {$::eco_clock_slew_target * 1000}]] ps at typical: [llength [eco_slow_clock_pins]]"
