# Every IHP flop has a reset pin, so each flop without a reset has it tied high. Synthesis
# leaves one tie cell for all of them, a net of over 11,000 loads across the die, which the
# repair steps leave alone. The loads are split here by location among new tie cells of at
# most eight loads each, the Liberty fanout limit.
#
# SRAM inputs are ordered by the pins' own places, not the macro's origin, and share a tie
# in groups of at most four: in flow3, ties that served eight BIST mask pins spread along a
# bank's edge left 0.51 ns of slew at the fast corner, against the SRAM's limit of 0.38.
set block [ord::get_db_block]
set tie_fanout 8
set macro_tie_fanout 4
set band_height [expr {30 * [$block getDbUnitsPerMicron]}]

set shared_ties {}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  set driver ""
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] && [llength $loads] > $tie_fanout} {
    lappend shared_ties [list $net $driver $loads]
  }
}

set tie_count 0
foreach tie $shared_ties {
  lassign $tie net driver loads
  set master [[$driver getInst] getMaster]
  set output [[$driver getMTerm] getName]

  # loads in bands of 30 um, west to east and back, so that neighbours share a tie; cell
  # pins and macro pins apart
  set groups {}
  foreach kind {cell macro} {
    set ordered {}
    foreach pin $loads {
      set is_macro [[[$pin getInst] getMaster] isBlock]
      if {$is_macro != ($kind eq "macro")} {
        continue
      }
      lassign [[$pin getInst] getLocation] x y
      if {$is_macro} {
        lassign [$pin getAvgXY] found pin_x pin_y
        if {$found} {
          set x $pin_x
          set y $pin_y
        }
      }
      set band [expr {$y / $band_height}]
      lappend ordered [list $band [expr {$band % 2 ? -$x : $x}] $x $y $pin]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set fanout [expr {$kind eq "macro" ? $macro_tie_fanout : $tie_fanout}]
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      lappend groups [lrange $ordered $first [expr {$first + $fanout - 1}]]
    }
  }

  foreach group $groups {
    incr tie_count
    set cell [odb::dbInst_create $block $master "tie_cell_$tie_count"]
    set group_net [odb::dbNet_create $block "tie_net_$tie_count"]
    [$cell findITerm $output] connect $group_net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry band key x y pin
      $pin disconnect
      $pin connect $group_net
      incr sum_x $x
      incr sum_y $y
    }
    $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $cell setPlacementStatus PLACED
  }

  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
}
global_connect
puts "ties: [llength $shared_ties] shared tie nets split among $tie_count tie cells"
