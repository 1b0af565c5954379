# Every IHP flop has a reset pin, so each flop without a reset has it tied high. Synthesis
# leaves one tie cell for all of them, a net of over 11,000 loads across the die, which the
# repair steps leave alone. The loads are split here by location among new tie cells of at
# most eight loads each, the Liberty fanout limit.
set block [ord::get_db_block]
set tie_fanout 8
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

  # loads in bands of 30 um, west to east and back, so that neighbours share a tie
  set ordered {}
  foreach pin $loads {
    lassign [[$pin getInst] getLocation] x y
    set band [expr {$y / $band_height}]
    lappend ordered [list $band [expr {$band % 2 ? -$x : $x}] $x $y $pin]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  for {set first 0} {$first < [llength $ordered]} {incr first $tie_fanout} {
    set group [lrange $ordered $first [expr {$first + $tie_fanout - 1}]]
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
