set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Returns the clock port that reaches a clock pin through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  error "scan: [[$iterm getInst] getName] has no clock from a port"
}

proc data_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  return $loads
}

# scan flops by clock domain
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend flops_by_clock [clock_port [$inst findITerm CLK]] $inst
}
if {[lsort [dict keys $flops_by_clock]] ne {clk_apb clk_core}} {
  error "scan: expected flops on clk_core and clk_apb, found [dict keys $flops_by_clock]"
}

# A synchronizer's first stage must feed only its second stage, so the two stay
# together in a chain and the first stage never ends one.
proc chain_units {flops} {
  set follower [dict create]
  foreach inst $flops {
    if {![string match *.stage1* [$inst getName]]} {
      continue
    }
    set loads [data_loads [[$inst findITerm Q] getNet]]
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      error "scan: synchronizer stage [$inst getName] does not feed exactly one flop"
    }
    dict set follower [$inst getName] [[lindex $loads 0] getInst]
  }
  set paired [dict create]
  dict for {name next} $follower {
    dict set paired [$next getName] 1
  }
  set units {}
  foreach inst $flops {
    if {[dict exists $paired [$inst getName]]} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $follower [$inst getName]]} {
      lappend unit [dict get $follower [$inst getName]]
    }
    lassign [[lindex $unit 0] getLocation] x y
    lappend units [list $x $y $unit]
  }
  return $units
}

# Orders units down the west half of a band and back up its east half.
proc serpentine {units} {
  set by_x [lsort -integer -index 0 $units]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 1 [lrange $by_x $half end]]
  set order {}
  foreach unit [concat $down $up] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

# Cuts units sorted by x into bands of equal flop counts.
proc bands {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set bands {}
  set band {}
  set taken 0
  foreach unit [lsort -integer -index 0 $units] {
    lappend band $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= $total * ([llength $bands] + 1) / double($count) && [llength $bands] < $count - 1} {
      lappend bands $band
      set band {}
    }
  }
  lappend bands $band
  return $bands
}

# chains 0 to 6 on clk_core, chain 7 on clk_apb
set chains [lmap band [bands [chain_units [dict get $flops_by_clock clk_core]] [expr {$chain_count - 1}]] {serpentine $band}]
lappend chains [serpentine [chain_units [dict get $flops_by_clock clk_apb]]]

# stitching
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst [lindex $chains $index] {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_link_[$inst getId]"]
    }
    set previous [$output getNet]
    puts $record "$index [$inst getName]"
  }

  # The port leaves the RTL's constant for a net of its own, driven from the last flop
  # through a buffer. A tie left without loads goes too.
  set port [$block findBTerm "scan_out\[$index\]"]
  set constant [$port getNet]
  set port_net [odb::dbNet_create $block "scan_out_$index"]
  $port connect $port_net
  if {[llength [$constant getBTerms]] == 0 && [llength [data_loads $constant]] == 0} {
    foreach pin [$constant getITerms] {
      if {![string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
        error "scan: scan_out\[$index\] was driven by [[$pin getInst] getName], not by a tie cell"
      }
      odb::dbInst_destroy [$pin getInst]
    }
    odb::dbNet_destroy $constant
  } elseif {[$constant getName] eq "scan_out\[$index\]"} {
    # A constant that keeps other loads would still carry the port's name, and the written
    # netlist would then tie the port to it.
    $constant rename "scan_constant_$index"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  set last [lindex $chains $index end]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: chain $index has [llength [lindex $chains $index]] flops"
}
close $record
global_connect
