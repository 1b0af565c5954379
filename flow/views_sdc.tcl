# The shipped file can't source sign-off's sdc.tcl, so the project's SDC runs here on the final
# block, with both corners loaded so that one reference register serves both.
set mode $::env(VIEW_MODE)
set out $::env(VIEWS)/fec_decoder_$mode.sdc
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}

define_corners {*}[dict keys $corners]
dict for {corner suffix} $corners {
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$suffix.lib
  set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  foreach macro {256x64 256x48 256x32} {
    read_liberty -corner $corner \
      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$sram_suffix.lib
  }
}
read_db $::env(ODB)
dict for {corner suffix} $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/$suffix.spef
}

# the project's constraints, which choose the reference registers
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# reference register of each clock and its arrival at each corner
set references {}
set notes {}
foreach clock [all_clocks] {
  set name [get_property $clock full_name]
  set pin [lindex [at_mean_arrival $name] end]
  set pin_name [get_full_name $pin]
  dict set references $name $pin_name
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set figures {}
  dict for {corner suffix} $corners {
    set arrival [sta::time_sta_ui [dict get $arrivals $name $corner]]
    set mean [mean_clock_arrival $name $corner]
    lappend figures [format "%.3f ns at %s (mean %.3f ns)" $arrival $suffix $mean]
  }
  lappend notes "$name at $pin_name:" "  [join $figures {, }]"
}

# The project's SDC is run again in an interpreter of its own, in which each constraint
# command writes itself out with its arguments as evaluated and object queries kept as text.
set channel [open $::env(SDC_FILE)]
set source_lines [split [read $channel] \n]
close $channel
set emitted {}
set written {}
set last_index 0
set previous ""

proc render {word} {
  if {[string first "\x01" $word] > 0} {
    error "views_sdc: an argument holds an object query within other words: $word"
  }
  if {[string index $word 0] eq "\x01"} {
    return [string range $word 1 end]
  }
  if {[regexp {^[-+\w.:/]+$} $word]} {
    return $word
  }
  return "{$word}"
}

# Comments that go with a constraint: the first line of each group label between it and the
# constraint before it, and the comment lines right above it.
proc comments_before {index} {
  global source_lines written last_index
  set labels {}
  for {set line [expr {$last_index + 1}]} {$line < $index} {incr line} {
    if {[string match "#*" [lindex $source_lines $line]] && [string trim [lindex $source_lines $line-1]] eq ""} {
      lappend labels $line
    }
  }
  set above {}
  for {set line [expr {$index - 1}]} {$line > 0} {incr line -1} {
    if {![string match "#*" [string trim [lindex $source_lines $line]]]} {
      break
    }
    lappend above $line
  }
  set text {}
  foreach line [lsort -integer -unique [concat $labels $above]] {
    if {$line in $written} {
      continue
    }
    if {$line in $labels && [llength $::emitted]} {
      lappend text ""
    }
    lappend text [string trim [lindex $source_lines $line]]
    lappend written $line
  }
  return $text
}

# Additions after a group of the project's commands: sign-off propagates the clocks of the
# built tree and times with on-chip variation, which the project's SDC leaves to the tool.
set additions {
  set_clock_uncertainty {"# the clock tree is built" "set_propagated_clock [all_clocks]"}
  set_timing_derate {"set_operating_conditions -analysis_type on_chip_variation"}
}

proc emit {frame command arguments} {
  global emitted previous additions last_index
  if {[dict get $frame type] ne "source"} {
    error "views_sdc: $command was not called from the constraints file"
  }
  if {$previous ne $command && [dict exists $additions $previous]} {
    lappend emitted {*}[dict get $additions $previous]
  }
  set previous $command
  set index [expr {[dict get $frame line] - 1}]
  lappend emitted {*}[comments_before $index]
  set last_index $index
  lappend emitted [join [list $command {*}[lmap word $arguments { render $word }]] " "]
}

proc reference_pin {clock} {
  global references
  if {![dict exists $references $clock]} {
    error "views_sdc: no reference register for $clock"
  }
  return [list -clock $clock -reference_pin "\x01\[get_pins {[dict get $references $clock]}\]"]
}

proc signoff_sdc_source {file} {
  if {[file tail $file] ne "sdc.tcl" || ![string match /opt/signoff/* $file]} {
    error "views_sdc: the constraints source $file, which the shipped file can't"
  }
}

set replay [interp create]
$replay alias emit emit
$replay alias at_mean_arrival reference_pin
$replay eval {rename source source_file}
$replay alias source signoff_sdc_source
$replay eval [list set ::env(SIGNOFF_MODE) $mode]
$replay eval {
  proc unknown {args} {
    error "views_sdc: no literal form for [lindex $args 0]"
  }
  foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_max_fanout
                   set_max_transition set_driving_cell set_load set_input_transition set_input_delay
                   set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path
                   set_clock_groups set_disable_timing set_propagated_clock set_clock_latency} {
    proc $command {args} "emit \[info frame -1\] $command \$args"
  }
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    interp alias {} $command {} query $command
  }
  proc query {command args} {
    return "\x01\[[join [list $command {*}[lrange $args 0 end-1] "{[lindex $args end]}"] " "]\]"
  }
  foreach command {all_clocks all_inputs all_outputs all_registers current_design} {
    interp alias {} $command {} collection $command
  }
  proc collection {command args} {
    return "\x01\[[join [list $command {*}$args] " "]\]"
  }
}
$replay eval [list source_file $::env(SDC_FILE)]
interp delete $replay

set channel [open $out w]
puts $channel "# Generated by flow/views_sdc.tcl from constraints/fec_decoder.sdc, mode $mode, on the final block."
puts $channel "# Port delays count from the clock arrival at a reference register, the register nearest"
puts $channel "# the mean arrival of its clock at both corners:"
foreach line $notes {
  puts $channel "#   $line"
}
puts $channel ""
puts $channel "# units of the kit's Liberty"
puts $channel "set_units -time ns -capacitance pF"
puts $channel ""
foreach line $emitted {
  puts $channel $line
}
close $channel
puts "views_sdc: wrote $out"
foreach line $notes {
  puts "views_sdc: $line"
}
