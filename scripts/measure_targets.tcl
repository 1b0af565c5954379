set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb [setting ODB [setting RESULTS .]/6_final.odb]
set report_path [setting TARGETS_REPORT [setting REPORTS .]/targets.txt]
file mkdir [file dirname $report_path]

# A session given TARGETS_CORNER measures the clocks at that corner alone and writes its
# lines to TARGETS_PART. The first session measures the slow corner and starts a second one
# for the fast corner, because OpenSTA mixes the latencies of corners loaded together.
set part_path [setting TARGETS_PART ""]
set corner [setting TARGETS_CORNER slow]
set primary [expr {$part_path eq ""}]
if {$primary} {
  file delete $report_path
}

# A miss whose rule stands in the pending list under targets/RULE is reported as open and
# does not fail the measurement. A pending row whose rule passes fails.
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "[file dirname [file dirname [file normalize [info script]]]]/signoff/pending"}]
set pending [dict create]
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^targets/(\S+)\s+(.+)$} $line -> name reason]} {
      dict set pending $name $reason
    }
  }
  close $file
}

set failures 0
set lines {}
set open_rules {}
set passed_rules {}
proc note {line} {
  lappend ::lines $line
  puts $line
}
proc rule {name ok detail} {
  if {$ok} {
    note "PASS $name: $detail"
    lappend ::passed_rules $name
  } elseif {[dict exists $::pending $name]} {
    note "OPEN $name: $detail (pending row targets/$name)"
    lappend ::open_rules $name
  } else {
    note "FAIL $name: $detail"
    incr ::failures
  }
}

proc finish {} {
  if {$::primary} {
    foreach name [dict keys $::pending] {
      if {$name ni $::open_rules} {
        note "FAIL pending/$name: the pending row targets/$name has no miss in this measurement"
        incr ::failures
      }
    }
    note "[expr {$::failures ? "FAILED" : "PASSED"}]: $::failures targets missed or not measured, [llength $::open_rules] open in the pending list"
    set report [open $::report_path w]
    puts $report [join $::lines "\n"]
    close $report
  } else {
    set part [open $::part_path w]
    puts $part [join $::lines "\n"]
    puts $part "end of $::corner"
    close $part
  }
  exit [expr {$::failures ? 1 : 0}]
}

# one corner only
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  error "measure_targets: unknown corner $corner"
}
lassign [dict get $views $corner] cell_view macro_view
read_liberty $::env(PLATFORM_DIR)/lib/$cell_view.lib
foreach macro {256x64 256x48 256x32} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$macro_view.lib
}

if {![file exists $odb]} {
  rule database 0 "no database at $odb"
  finish
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Returns the cell and macro area of a block in um2, fill and decap cells left out.
proc placed_area {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc core_area {block} {
  set core [$block getCoreArea]
  return [expr {[um [$core dx]] * [um [$core dy]]}]
}

if {$primary} {
  note "targets of $odb"

  # outline
  # The floorplan rounds the core width to whole columns (0.48 um), so the die width is
  # allowed one column off 1.3 times its height.
  set target_aspect 1.3
  set column 0.48
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  rule outline/aspect [expr {abs($width - $target_aspect * $height) <= $column}] \
    [format "die %.2f x %.2f um, %.4f wide to high, target %.1f" $width $height [expr {$width / $height}] $target_aspect]

  # starting utilization
  # Measured where placement starts, after scan replacement and before repair and the clock
  # tree add buffers. The band of one point matches the floorplan check and is about 1.8% of
  # the cell area, which an outline fixed at RTL freeze can absorb.
  set target_utilization 0.56
  set band 0.01
  set start_odb [setting START_ODB [file dirname $odb]/3_1_place_gp_skip_io.odb]
  if {![file exists $start_odb]} {
    set start_odb [file dirname $odb]/2_floorplan.odb
  }
  if {[file exists $start_odb]} {
    set start [odb::dbDatabase_create]
    odb::read_db $start $start_odb
    set start_block [[$start getChip] getBlock]
    set tree_cells 0
    foreach inst [$start_block getInsts] {
      if {[string match clkbuf_* [$inst getName]]} {
        incr tree_cells
      }
    }
    lassign [placed_area $start_block] cells macros
    set utilization [expr {($cells + $macros) / [core_area $start_block]}]
    rule utilization/start [expr {abs($utilization - $target_utilization) <= $band && $tree_cells == 0}] \
      [format "%.4f in %s (cells %.0f um2, macros %.0f um2, core %.0f um2%s), target %.2f within %.2f" \
        $utilization [file tail $start_odb] $cells $macros [core_area $start_block] \
        [expr {$tree_cells ? ", $tree_cells clock tree cells" : ""}] $target_utilization $band]
    odb::dbDatabase_destroy $start
  } else {
    rule utilization/start 0 "no floorplan or early placement database beside $odb"
  }
  lassign [placed_area $block] cells macros
  note [format "info utilization/final: %.4f in %s, fill and decap cells left out" \
    [expr {($cells + $macros) / [core_area $block]}] [file tail $odb]]

  # pin edges
  # Returns the die edges that the pin shapes of a port touch.
  proc port_edges {term} {
    set die [[ord::get_db_block] getDieArea]
    set edges {}
    foreach pin [$term getBPins] {
      foreach shape [$pin getBoxes] {
        if {[$shape xMin] <= [$die xMin]} {
          lappend edges west
        }
        if {[$shape xMax] >= [$die xMax]} {
          lappend edges east
        }
        if {[$shape yMin] <= [$die yMin]} {
          lappend edges south
        }
        if {[$shape yMax] >= [$die yMax]} {
          lappend edges north
        }
      }
    }
    return [lsort -unique $edges]
  }
  set sides {
    sym_* west
    dec_* east
    apb_* north
    scan_* north
  }
  set ports {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend ports [$term getName]
    }
  }
  set ports [lsort -dictionary $ports]
  set assigned {}
  dict for {pattern edge} $sides {
    set group [lsearch -all -inline -glob $ports $pattern]
    lappend assigned {*}$group
    set astray {}
    foreach name $group {
      set edges [port_edges [$block findBTerm $name]]
      if {$edges ne [list $edge]} {
        lappend astray "$name ([expr {[llength $edges] ? [join $edges /] : {off the edges}}])"
      }
    }
    if {[llength $group] == 0} {
      rule pins/$pattern 0 "no ports match"
    } else {
      rule pins/$pattern [expr {[llength $astray] == 0}] \
        "[expr {[llength $group] - [llength $astray]}] of [llength $group] on the $edge edge[expr {[llength $astray] ? ", not [join [lrange $astray 0 7] {, }]" : ""}]"
    }
  }

  # clocks, resets and any other port must sit on one edge, whichever it is
  foreach name $ports {
    if {$name in $assigned} {
      continue
    }
    set edges [port_edges [$block findBTerm $name]]
    rule pins/$name [expr {[llength $edges] == 1}] "[expr {[llength $edges] ? [join $edges /] : {off the edges}}] edge"
  }
}

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [setting SPEF [file rootname $odb].spef]
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "parasitics from [file tail $spef]"
} elseif {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  rule parasitics 0 "no SPEF at $spef"
  finish
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}

# clocks in functional mode
set tree_cells [llength [get_cells -quiet clkbuf_*]]
if {$tree_cells == 0} {
  rule clocks/$corner 0 "no clock tree in the database"
  finish
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [setting SDC_FILE $root/constraints/fec_decoder.sdc]
set_propagated_clock [all_clocks]
# Latencies are nominal, as the clock tree is built, so the SDC's OCV derate is taken off.
unset_timing_derate

# The clock name and latency in ns of one clock pin, or a reason why there is none.
proc latency {pin edge} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return [list "" "[llength $clocks] clocks"]
  }
  set clock [lindex $clocks 0]
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return [list "" "no arrival"]
  }
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  return [list [get_name $clock] [expr {$arrival - $edge_time}]]
}

# register and macro clock pins
set falling [all_registers -clock_pins -fall_clock [all_clocks]]
set sinks [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set edge [expr {$pin in $falling ? "fall" : "rise"}]
  lassign [latency $pin $edge] clock time
  if {$clock eq ""} {
    lappend unclocked "[get_full_name $pin] ($time)"
  } else {
    dict set sinks [get_full_name $pin] [list $clock $time]
  }
}

# Every clock pin of a macro counts, except one tied to a constant (the BIST clock).
set macros {}
set tied {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros [$inst getName]
  foreach iterm [$inst getITerms] {
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![string match *CLK [[$iterm getMTerm] getName]] || [dict exists $sinks $name]} {
      continue
    }
    set net [$iterm getNet]
    set constant 0
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set inputs 0
          foreach mterm [[[$driver getInst] getMaster] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
              incr inputs
            }
          }
          set constant [expr {$inputs == 0}]
        }
      }
    }
    if {$constant} {
      lappend tied $name
    } else {
      lassign [latency [get_pins $name] rise] clock time
      if {$clock eq ""} {
        lappend unclocked "$name ($time)"
      } else {
        dict set sinks $name [list $clock $time]
      }
    }
  }
}
rule clocks/$corner/propagated [expr {[llength $unclocked] == 0}] \
  "[dict size $sinks] register and macro clock pins with a propagated clock, [llength $unclocked] without[expr {[llength $unclocked] ? ": [join [lrange $unclocked 0 5] {, }]" : ""}]"
note "info clocks/$corner/tied: [llength $tied] macro clock pins tied off and not counted ([lsort -unique [lmap name $tied {regsub {^.*/} $name {}}]])"

# insertion delay and skew per clock
note "insertion delay at the $corner corner, functional mode, $parasitics, $tree_cells tree cells, ns"
note [format "%-9s %-5s %6s %7s %7s %7s %7s" clock corner pins min mean max skew]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set times {}
  dict for {pin entry} $sinks {
    lassign $entry name time
    if {$name eq $clock} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    rule clocks/$corner/$clock 0 "reaches no register"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  note [format "%-9s %-5s %6d %7.3f %7.3f %7.3f %7.3f" $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
}

# clk_core's registers alone, for the closure aims (insertion of at most 2.5 ns over every
# register and SRAM clock pin at slow, registers within 0.35 ns of each other). The aims are
# reported, not judged: a miss stays in the pending list, not in this check's verdict.
set register_times {}
dict for {pin entry} $sinks {
  lassign $entry name time
  if {$name eq "clk_core" && [lsearch -exact $macros [regsub {/[^/]*$} $pin {}]] < 0} {
    lappend register_times $time
  }
}
if {[llength $register_times] == 0} {
  rule clocks/$corner/clk_core_registers 0 "no clk_core register clock pin found"
} else {
  set low [tcl::mathfunc::min {*}$register_times]
  set high [tcl::mathfunc::max {*}$register_times]
  set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
  note [format "%-9s %-5s %6d %7.3f %7.3f %7.3f %7.3f (registers only)" clk_core $corner \
    [llength $register_times] $low $mean $high [expr {$high - $low}]]
  if {$corner eq "slow"} {
    set all_high -1
    dict for {pin entry} $sinks {
      lassign $entry name time
      if {$name eq "clk_core" && $time > $all_high} {
        set all_high $time
      }
    }
    note [format "info aims: clk_core latest pin %.3f ns against at most 2.5 (%s), register skew %.3f ns against at most 0.35 (%s)" \
      $all_high [expr {$all_high <= 2.5 ? "met" : "missed"}] \
      [expr {$high - $low}] [expr {$high - $low <= 0.35 ? "met" : "missed"}]]
  }
}

# each macro against the registers that capture its read data
note "macro clock against its read data registers at the $corner corner, ns"
note [format "%-18s %-5s %7s %9s %7s %7s %15s" macro corner clock registers min max "macro - capture"]
foreach macro [lsort $macros] {
  set pin $macro/A_CLK
  set wrapper [regsub {\.[^.]*$} $macro {}]
  set width [llength [lsearch -all [lmap mterm [[[$block findInst $macro] getMaster] getMTerms] {$mterm getName}] {A_DOUT*}]]
  set times {}
  dict for {name entry} $sinks {
    if {[string match "$wrapper.rdata\\\[*" $name]} {
      lappend times [lindex $entry 1]
    }
  }
  if {![dict exists $sinks $pin] || [llength $times] == 0} {
    rule clocks/$corner/$wrapper 0 "no clock at $pin or no $wrapper.rdata registers"
    continue
  }
  set macro_time [lindex [dict get $sinks $pin] 1]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  note [format "%-18s %-5s %7.3f %4d of %2d %7.3f %7.3f %7.3f to %5.3f" $macro $corner $macro_time [llength $times] $width \
    $low $high [expr {$macro_time - $high}] [expr {$macro_time - $low}]]
}

# the other corner in a session of its own
if {$primary} {
  set other fast
  set part_file [file rootname $report_path].$other
  file delete $part_file
  set log_file [file rootname $report_path].$other.log
  set threads [sta::thread_count]
  set status [catch {
    exec env TARGETS_CORNER=$other TARGETS_PART=$part_file ODB=$odb timeout 3600 \
      openroad -no_splash -threads $threads -exit $script > $log_file 2>@1
  } message]
  set part_lines {}
  if {[file exists $part_file]} {
    set part [open $part_file]
    set part_lines [split [string trimright [read $part]] "\n"]
    close $part
  }
  if {[lindex $part_lines end] ne "end of $other"} {
    rule clocks/$other 0 "the $other corner session stopped early ([expr {$status ? [lindex [split $message "\n"] end] : "no end line"}]), see $log_file"
  } else {
    foreach line [lrange $part_lines 0 end-1] {
      if {[string match "FAIL *" $line]} {
        incr failures
      }
      if {[regexp {^OPEN (\S+):} $line -> name]} {
        lappend open_rules $name
      }
      note $line
    }
  }
}
finish
