set results $::env(RESULTS)
if {[info exists ::env(ODB)]} {
  set odb $::env(ODB)
} else {
  # the final block after the ECO round first, then the flow's latest stage
  set candidates {}
  if {[info exists ::env(FINAL)]} {
    lappend candidates $::env(FINAL)/6_final.odb
  }
  foreach stage {6_final 5_route 4_cts 3_place} {
    lappend candidates $results/$stage.odb
  }
  foreach odb $candidates {
    if {[file exists $odb]} {
      break
    }
  }
}
if {![file exists $odb]} {
  error "no database at $odb"
}
set stage [file rootname [file tail $odb]]
puts "timing: $odb"

# both corners, each with its SRAM views
define_corners slow fast
foreach corner {slow fast} {
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$suffix.lib
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  foreach macro {256x64 256x48 256x32} {
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$suffix.lib
  }
}
read_db $odb

# functional mode unless told otherwise, with the tree's latencies once it exists
if {[info exists ::env(TIMING_MODE)] && $::env(TIMING_MODE) eq "flow"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) func
}
set clock_tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# A routed database takes sign-off's extraction, one file a corner, where SPEF_DIR names it,
# and else the flow's SPEF, which serves both corners. An extraction in this session would
# annotate only one process corner and leave the other without wires.
set spef [file rootname $odb].spef
if {$routed && [info exists ::env(SPEF_DIR)]} {
  read_spef -corner slow $::env(SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(SPEF_DIR)/fast_1p32V_m40C.spef
  set parasitics "sign-off's extraction at each corner"
} elseif {$routed && [file exists $spef]} {
  read_spef $spef
  set parasitics "the flow's extraction"
} elseif {$routed} {
  error "timing: $odb is routed and has no SPEF at $spef"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Counts the cells of a data path after its launching register, and those of them that are
# not buffers or inverters.
proc path_levels {path} {
  set cells {}
  foreach pin [lreverse [$path pins]] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output" || [sta::is_clock $pin]} {
      continue
    }
    lappend cells [[[$pin instance] cell] name]
  }
  set cells [lrange $cells 1 end]
  set logic [lsearch -all -inline -not -regexp $cells {^sg13g2_(buf|inv|dlygate)}]
  return [list [llength $cells] [llength $logic]]
}

# The first pin of a path outside the clock network: an input port or a register output.
proc path_start {path} {
  foreach pin [lreverse [$path pins]] {
    if {![sta::is_clock $pin]} {
      return [get_full_name $pin]
    }
  }
  return [get_full_name [lindex [$path pins] end]]
}
