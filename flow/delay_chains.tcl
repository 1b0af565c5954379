# The latency balancer of clock_tree_synthesis delays every register tree to the latest single
# sink, which lies behind two levels of clock gates, so the delayed trees land late against the
# rest. Each delay chain is cut until the earliest group of sinks below it reaches the mean
# arrival of the sinks that have no delay buffer above them. A cut never leaves a net with more
# than eight loads, the Liberty fanout limit.

# clock pins of clk_core: registers, SRAMs and clock gates
proc clock_sinks {block} {
  set sinks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      set kind sram
    } elseif {$master_name eq "sg13g2_slgcp_1"} {
      set kind gate
    } else {
      set kind register
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      if {$kind eq "register" && ![get_property $pin is_register_clock]} continue
      if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[lsearch -exact [get_name [get_property $pin clocks]] clk_core] < 0} continue
      lappend sinks [list $kind $iterm $pin]
    }
  }
  return $sinks
}

proc chain_load_sinks {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} { lappend found $iterm; continue }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [get_property $pin is_register_clock]} { lappend found $iterm; continue }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend pending [$output getNet]
    }
  }
  return $found
}

proc sink_arrival {iterm} {
  set inst [$iterm getInst]
  return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc delay_chains {block} {
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
      set siblings [lmap iterm [[$input getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $siblings] == 1} continue
    }
    set chain [list $inst]
    while {1} {
      set loads [lmap iterm [[[[lindex $chain end] getFirstOutput] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} break
      set next [[lindex $loads 0] getInst]
      if {![string match delaybuf_* [$next getName]]} break
      lappend chain $next
    }
    lappend chains $chain
  }
  return $chains
}

proc remove_chain_buffer {inst} {
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set in_net [$input getNet]
  set output [$inst getFirstOutput]
  set out_net [$output getNet]
  set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set in_loads [lmap iterm [$in_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $in_loads] - 1 + [llength $loads] > 8} { return 0 }
  $input disconnect
  $output disconnect
  foreach load $loads {
    $load disconnect
    $load connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return 1
}

proc trim_delay_chains {} {
  set block [ord::get_db_block]
  set removed 0
  set level 0
  while {1} {
    estimate_parasitics -placement
    set chains [delay_chains $block]
    if {![llength $chains]} break

    # sinks below each chain, and how many chains sit above it
    set chain_sinks [dict create]
    set delayed [dict create]
    foreach chain $chains {
      set sinks [chain_load_sinks [[[lindex $chain end] getFirstOutput] getNet]]
      dict set chain_sinks $chain $sinks
      foreach sink $sinks { dict set delayed $sink 1 }
    }
    set depth [dict create]
    set inner [dict create]
    foreach chain $chains {
      dict set depth $chain 0
      dict set inner $chain {}
    }
    foreach chain $chains {
      set sinks [dict get $chain_sinks $chain]
      foreach other $chains {
        if {$other eq $chain} continue
        set other_sinks [dict get $chain_sinks $other]
        if {![llength $other_sinks] || [llength $other_sinks] >= [llength $sinks]} continue
        if {[lsearch -exact $sinks [lindex $other_sinks 0]] < 0} continue
        dict set depth $other [expr {[dict get $depth $other] + 1}]
        dict lappend inner $chain $other
      }
    }
    set this_level [lmap chain $chains {expr {[dict get $depth $chain] == $level ? $chain : [continue]}}]
    if {![llength $this_level]} break

    # reference: sinks with no delay buffer above them
    set reference {}
    foreach sink [clock_sinks $block] {
      lassign $sink kind iterm pin
      if {$kind eq "gate" || [dict exists $delayed $iterm]} continue
      lappend reference [get_property $pin arrival_max_rise]
    }
    if {[llength $reference] < 100} { error "trim_delay_chains: only [llength $reference] undelayed sinks" }
    set target [expr {[tcl::mathop::+ {*}$reference] / [llength $reference]}]

    # cut each chain by the shift of its earliest sub-group
    set cut 0
    foreach chain $this_level {
      set sinks [dict get $chain_sinks $chain]
      if {![llength $sinks]} continue
      set direct [dict create]
      foreach sink $sinks { dict set direct $sink 1 }
      set groups {}
      foreach other [dict get $inner $chain] {
        set group [dict get $chain_sinks $other]
        lappend groups $group
        foreach sink $group { dict unset direct $sink }
      }
      if {[dict size $direct]} { lappend groups [dict keys $direct] }
      set shift Inf
      foreach group $groups {
        set arrivals [lmap sink $group {sink_arrival $sink}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set shift [expr {min($shift, $mean - $target)}]
      }
      set head [lindex $chain 0]
      set step [expr {([get_property [get_pins [[lindex $chain end] getName]/X] arrival_max_rise] \
                       - [get_property [get_pins [$head getName]/A] arrival_max_rise]) / [llength $chain]}]
      if {$step <= 0} continue
      set count [expr {min([llength $chain], int(floor($shift / $step)))}]
      if {$count < 1} continue
      foreach inst [lreverse [lrange $chain end-[expr {$count - 1}] end]] {
        if {![remove_chain_buffer $inst]} break
        incr cut
      }
    }
    puts [format "trim level %d: %d chains, target %.3f ns from %d undelayed sinks, %d buffers removed" \
      $level [llength $this_level] $target [llength $reference] $cut]
    incr removed $cut
    incr level
  }
  estimate_parasitics -placement
  puts "trim_delay_chains removed $removed delay buffers"
  return $removed
}
