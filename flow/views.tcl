# Hand-off views of the routed block, one corner a session, because with several corners
# loaded the fast model takes the slow corner's clock-to-output and hides hold at the top.
set corner $::env(VIEW_CORNER)
set out $::env(VIEWS)
set library_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$library_corner.lib
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
foreach macro {256x64 256x48 256x32} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$suffix.lib
}
read_db $::env(ODB)

# functional constraints without the input driver, which the model would otherwise count
# into every arc from an input
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set source [open $::env(SDC_FILE)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $source] ""]
close $source
set copy [open $out/fec_decoder_$corner.view.sdc w]
puts $copy $constraints
close $copy
read_sdc $out/fec_decoder_$corner.view.sdc
file delete $out/fec_decoder_$corner.view.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# clock insertion that the chip's tree balances against, over the flip-flops' clock pins
foreach clock [all_clocks] {
  set name [get_property $clock full_name]
  lassign [::clock_arrival::measure $name] - pins means
  set times {}
  dict for {pin arrivals} $pins {
    lappend times [dict get $arrivals [dict keys $means]]
  }
  puts [format "views: %s insertion at %s from the clock pin: mean %.3f ns, flip-flops %.3f to %.3f ns" \
    $name $library_corner [mean_clock_arrival $name] \
    [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]]
}

# the model counts latency from the clock port
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fec_decoder_$corner $out/fec_decoder_$corner.lib

# Abstract and netlist once. The netlist keeps the antenna diodes, whose pins the SPEF
# names, and leaves out the cells without a signal pin.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/fec_decoder.lef
  set physical {}
  foreach master [lsort -unique [lmap instance [[ord::get_db_block] getInsts] { $instance getMaster }]] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $out/fec_decoder.v
  write_verilog -include_pwr_gnd -remove_cells $physical $out/fec_decoder_power.v
}
