# Every IHP flop has a reset pin, so each flop without a reset has it tied high. Synthesis
# leaves one tie cell for all of them, a net of over 11,000 loads across the die, which the
# repair steps leave alone. The loads are split here by location among new tie cells of at
# most eight loads each, the Liberty fanout limit.
#
# SRAM inputs are grouped by macro, in order along the macro's edge, and share a tie in
# groups of at most four. In flow3, ties that served eight BIST mask pins spread along a
# bank's edge left 0.51 ns of slew at the fast corner, against the SRAM's limit of 0.38;
# in flow4, whose bands of 30 um ran across the whole core, a group could join the last
# pins of one macro with the first of another (tie nets of up to 0.46 pF).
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

  # register pins in bands of 30 um, west to east and back, so that neighbours share a tie
  set groups {}
  set ordered {}
  set by_macro [dict create]
  foreach pin $loads {
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [$pin getAvgXY] found x y
      dict lappend by_macro [$inst getName] [list $x $y $pin]
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    lappend ordered [list $band [expr {$band % 2 ? -$x : $x}] $x $y $pin]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  for {set first 0} {$first < [llength $ordered]} {incr first $tie_fanout} {
    lappend groups [lrange $ordered $first [expr {$first + $tie_fanout - 1}]]
  }
  # SRAM pins macro by macro, along the edge
  dict for {macro pins} $by_macro {
    set pins [lsort -integer -index 1 $pins]
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $macro_tie_fanout} {
      lappend groups [lmap pin [lrange $pins $first [expr {$first + $macro_tie_fanout - 1}]] {
        linsert $pin 0 - -
      }]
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
