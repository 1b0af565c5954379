source [file join [file dirname [info script]] timing_views.tcl]

# recursion loops and their registers, as named in the RTL
set loops {
  turbo_forward {u_turbo.u_siso.forward_metric*}
  turbo_acquisition {u_turbo.u_siso.acquire_metric*}
  turbo_backward {u_turbo.u_siso.backward_metric*}
  turbo_recompute {u_turbo.u_siso.recompute_metric*}
  ldpc_check_node_min {u_ldpc.g_lane*.u_lane.min1* u_ldpc.g_lane*.u_lane.min2* u_ldpc.g_lane*.u_lane.min_index*}
}

set report_path $::env(REPORTS)/loop_report.txt
set report [open $report_path w]
puts $report "recursion loops, [file tail [file dirname $odb]]/[file tail $odb], $parasitics, functional mode, setup"
puts $report [format "%-20s %-5s %5s %8s %6s %6s  %-60s %s" loop corner flops slack cells logic startpoint endpoint]
set missing {}
foreach {loop patterns} $loops {
  set registers {}
  foreach pattern $patterns {
    set flops {}
    foreach cell [get_cells -quiet $pattern] {
      if {[regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
        lappend flops $cell
      }
    }
    if {[llength $flops] == 0} {
      lappend missing "$loop: $pattern"
    }
    lappend registers {*}$flops
  }
  if {[llength $registers] == 0} {
    continue
  }
  foreach corner {slow fast} {
    set ends [find_timing_paths -from $registers -to $registers -path_delay max -corner $corner -group_path_count 1]
    if {[llength $ends] == 0} {
      lappend missing "$loop: no path from its registers back to them at $corner"
      continue
    }
    set end [lindex $ends 0]
    lassign [path_levels [$end path]] cells logic
    puts $report [format "%-20s %-5s %5d %8.3f %6d %6d  %-60s %s" $loop $corner [llength $registers] [sta::time_sta_ui [$end slack]] \
      $cells $logic [path_start [$end path]] [get_full_name [$end pin]]]
  }
}
foreach item $missing {
  puts $report "no registers or loop path for $item"
}
close $report
puts [exec cat $report_path]
exit [expr {[llength $missing] ? 1 : 0}]
