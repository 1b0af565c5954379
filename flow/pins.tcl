set block [ord::get_db_block]
set halo $::env(MACRO_HALO)

proc macro_box {wrapper} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]" [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  error "pins: no macro found for $wrapper"
}

proc port_names {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]] && [$term getSigType] ni {POWER GROUND}} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spreads pins evenly over a span of one die edge, on the layer's track grid.
proc spread {names edge from to} {
  if {$edge in {west east}} {
    set layer Metal3
    set pitch 0.42
  } else {
    set layer Metal4
    set pitch 0.48
  }
  set step [expr {($to - $from) / ([llength $names] + 1)}]
  if {$step < 4 * $pitch} {
    error "pins: [llength $names] pins do not fit the $edge edge between $from and $to um"
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set position $from
  foreach name $names {
    set position [expr {$position + $step}]
    set track [expr {round($position / $pitch) * $pitch}]
    switch $edge {
      west {set location [list 0 $track]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] $track]}
      north {set location [list $track [expr {[$die yMax] / double($dbu)}]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.2 1.0} -force_to_die_boundary
  }
}

# symbol stream: west, below the input banks
lassign [macro_box u_post0] - - - post_top
lassign [macro_box u_input1] - input_bottom
set symbols [concat [port_names sym_data*] [port_names sym_last] [port_names sym_valid] [port_names sym_ready]]
spread $symbols west [expr {$post_top + $halo}] [expr {$input_bottom - $halo}]

# decoded stream: east, below u_check1
lassign [macro_box u_check1] check1_left check1_bottom
set decoded [concat [port_names dec_status*] [port_names dec_data*] [port_names dec_last] [port_names dec_valid] [port_names dec_ready]]
spread $decoded east [expr {$post_top + $halo}] [expr {$check1_bottom - $halo}]

# apb, clocks and resets, scan: north, between the check memories
lassign [macro_box u_check2] - - check2_right
set apb [concat [port_names apb_sel] [port_names apb_enable] [port_names apb_write] [port_names apb_addr*] \
  [port_names apb_wdata*] [port_names apb_rdata*] [port_names apb_ready] [port_names apb_slverr]]
set clocks {clk_apb rst_apb_n clk_core rst_core_n}
set scan [concat [port_names scan_mode] [port_names scan_en] [port_names scan_in*] [port_names scan_out*]]
spread [concat $apb $clocks $scan] north [expr {$check2_right + $halo}] [expr {$check1_left - $halo}]

foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [llength [$term getBPins]] == 0} {
    error "pins: [$term getName] has no place on the edges"
  }
}
