# SRAM inputs held by tie cells, regrouped in the ECO round (sourced by flow/eco.tcl).
#
# The split of shared ties after global placement (flow/ties.tcl) orders SRAM pins in 30 um
# bands across the whole core, so a group can join the last pins of one macro with the
# first of another: on flow4's clock-tree database, tie nets of 0.42 to 0.46 pF reached
# from one bank to another, with 1.06 ns of slew at the fast corner against the SRAM's
# 0.38. Here each tie net that feeds SRAM pins of more than one macro, or pins farther than
# 150 um from its tie, gives up its SRAM pins; these are then grouped by macro, in order
# along the macro's edge, at most four to a new tie cell placed at the group's pins (the
# legalizer moves it out of the macro's halo). A tie left without loads is removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_tie_reach [expr {150 * $dbu}]
set eco_tie_fanout 4

set regroup {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set macro_loads {}
  set others 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[[[$term getInst] getMaster] isBlock]} {
      lappend macro_loads $term
    } else {
      incr others
    }
  }
  if {$driver eq "" || [llength $macro_loads] == 0
      || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found tie_x tie_y
  set macros [lsort -unique [lmap term $macro_loads {[$term getInst] getName}]]
  set far 0
  foreach term $macro_loads {
    lassign [$term getAvgXY] found x y
    if {abs($x - $tie_x) + abs($y - $tie_y) > $eco_tie_reach} {
      set far 1
    }
  }
  if {[llength $macros] > 1 || $far} {
    lappend regroup [list $net $driver $macro_loads $others]
  }
}

set eco_tie_cells 0
set eco_tie_index 0
set eco_ties_removed 0
set eco_tie_pins 0
foreach entry $regroup {
  lassign $entry net driver macro_loads others
  set master [[$driver getInst] getMaster]
  set output [[$driver getMTerm] getName]
  # pins of each macro in order along its edge
  set by_macro [dict create]
  foreach term $macro_loads {
    lassign [$term getAvgXY] found x y
    dict lappend by_macro [[$term getInst] getName] [list $x $y $term]
  }
  dict for {macro pins} $by_macro {
    set pins [lsort -integer -index 1 $pins]
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $eco_tie_fanout} {
      set group [lrange $pins $first [expr {$first + $eco_tie_fanout - 1}]]
      incr eco_tie_cells
      # names that an earlier round left are skipped
      while {[$block findInst "eco_tie_cell_$eco_tie_index"] ne "NULL"
             || [$block findNet "eco_tie_net_$eco_tie_index"] ne "NULL"} {
        incr eco_tie_index
      }
      set cell [odb::dbInst_create $block $master "eco_tie_cell_$eco_tie_index"]
      set group_net [odb::dbNet_create $block "eco_tie_net_$eco_tie_index"]
      [$cell findITerm $output] connect $group_net
      set sum_x 0
      set sum_y 0
      foreach pin $group {
        lassign $pin x y term
        $term disconnect
        $term connect $group_net
        incr sum_x $x
        incr sum_y $y
        incr eco_tie_pins
      }
      $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $cell setPlacementStatus PLACED
    }
  }
  if {$others == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr eco_ties_removed
  }
}
puts "eco: ties: [llength $regroup] tie nets gave up $eco_tie_pins SRAM pins to $eco_tie_cells new tie cells; $eco_ties_removed ties removed"
