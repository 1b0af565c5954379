set root [file dirname [file dirname [file normalize [info script]]]]
set odb $::env(ODB)
set outline_record [expr {[info exists ::env(OUTLINE_RECORD)] ? $::env(OUTLINE_RECORD) : "$::env(REPORTS)/outline.txt"}]

# floorplan and scan targets of the specification
set target_utilization 0.56
set target_aspect 1.3
set target_chains 8
set target_channel 90.0
set minimum_halo 10.0

# A miss whose rule stands in the pending list under floorplan/RULE is reported as open and
# does not fail the check, as sign-off treats its own pending rows. A pending row whose rule
# passes fails, so that a row outlives no miss.
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "$root/signoff/pending"}]
set pending [dict create]
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^floorplan/(\S+)\s+(.+)$} $line -> name reason]} {
      dict set pending $name $reason
    }
  }
  close $file
}

set failures 0
set open_rules {}
set passed_rules {}
proc rule {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    lappend ::passed_rules $name
  } elseif {[dict exists $::pending $name]} {
    puts "OPEN $name: $detail (pending row floorplan/$name)"
    lappend ::open_rules $name
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# flow settings
set settings [dict create]
set config [open $root/flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $config
set limits [open $root/signoff/fec_decoder.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer
foreach {key expected} [list TARGET_UTILIZATION $target_utilization CORE_ASPECT $target_aspect \
    SCAN_CHAINS $target_chains INPUT_CHANNEL $target_channel MAX_ROUTING_LAYER $top_layer] {
  set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
  set same [expr {[string is double -strict $expected] && [string is double -strict $value] ? $value == $expected : $value eq $expected}]
  rule "settings/$key" $same "flow has $value, target $expected"
}
set halo [expr {[dict exists $settings MACRO_HALO] ? [dict get $settings MACRO_HALO] : 0}]
rule settings/MACRO_HALO [expr {$halo >= $minimum_halo}] "flow has $halo um, at least $minimum_halo"
set grid_script [open $root/flow/power_grid.tcl]
set grid_text [read $grid_script]
close $grid_script
rule settings/grid_layers [expr {![string match *TopMetal2* $grid_text] && [string match "*-pins $top_supply_layer*" $grid_text]}] \
  "power grid stays below TopMetal2 and has its pins on $top_supply_layer"

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set tolerance 0.01

# outline and utilization
# the outline fixed at RTL freeze
set frozen_die {0.00 0.00 2235.84 1719.90}
set frozen_core {10.08 11.34 2225.76 1708.56}
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.2f [um $value]}]
set core_box [lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] {format %.2f $value}]
rule outline/frozen [expr {$die_box eq $frozen_die && $core_box eq $frozen_core}] \
  "die $die_box and core $core_box, frozen die $frozen_die and core $frozen_core"
set aspect [expr {double([$die dx]) / [$die dy]}]
rule outline/aspect [expr {abs($aspect - $target_aspect) < 0.005 * $target_aspect}] [format "die %.2f x %.2f um, %.4f wide to high" [um [$die dx]] [um [$die dy]] $aspect]
set logic_area 0.0
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^sg13g2_(buf|dlygate|antenna)} [$master getName]]} {
      set logic_area [expr {$logic_area + $area}]
    }
    if {[string match sg13g2_sdf* [$master getName]]} {
      incr scan_flops
    }
  }
}
if {[file exists $outline_record]} {
  set record [open $outline_record]
  set recorded [dict create {*}[read $record]]
  close $record
  set start [expr {([dict get $recorded cell_area_um2] + [dict get $recorded macro_area_um2]) / $core_area}]
  rule outline/starting_utilization [expr {abs($start - $target_utilization) < $tolerance}] \
    [format "%.3f from the scan-replaced netlist, target %.2f" $start $target_utilization]
} else {
  rule outline/starting_utilization 0 "no outline record at $outline_record"
}
set utilization [expr {($logic_area + $macro_area) / $core_area}]
rule utilization/logic [expr {$utilization < $target_utilization + 0.03}] \
  [format "%.3f of the core in logic cells and macros, at most %.2f" $utilization [expr {$target_utilization + 0.03}]]
set placed [expr {($cell_area + $macro_area) / $core_area}]
rule utilization/placed [expr {$placed < 0.68}] [format "%.3f of the core with buffers, at most 0.68" $placed]

# macros
set expected {
  u_post0 {RM_IHPSG13_1P_256x64_c2_bm_bist south north}
  u_post1 {RM_IHPSG13_1P_256x64_c2_bm_bist south north}
  u_check0 {RM_IHPSG13_1P_256x64_c2_bm_bist north south}
  u_check2 {RM_IHPSG13_1P_256x32_c2_bm_bist north south}
  u_check1 {RM_IHPSG13_1P_256x64_c2_bm_bist east west}
  u_input0 {RM_IHPSG13_1P_256x48_c2_bm_bist west south}
  u_input1 {RM_IHPSG13_1P_256x48_c2_bm_bist west north}
}
# Returns the box around a list of boxes.
proc bounds {boxes} {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list $x0 $y0 $x1 $y1]
}
set turned {
  R0 {south south north north west west east east}
  MX {south north north south west west east east}
  MY {south south north north west east east west}
  R180 {south north north south west east east west}
  R90 {south east east north north west west south}
  R270 {south west west north north east east south}
  MXR90 {south west west south north east east north}
  MYR90 {south east east south north west west north}
}
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^(u_[a-z]+[0-9])[./]} [$inst getName] -> wrapper] || ![dict exists $expected $wrapper]} {
    rule macro/[$inst getName] 0 "not in the floorplan"
    continue
  }
  dict set boxes $wrapper [$inst getBBox]
  lassign [dict get $expected $wrapper] master edge facing
  rule macro/$wrapper/master [expr {[[$inst getMaster] getName] eq $master}] [[$inst getMaster] getName]
  rule macro/$wrapper/fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  set box [$inst getBBox]
  set gap [dict create west [expr {[um [$box xMin]] - $core_x0}] east [expr {$core_x1 - [um [$box xMax]]}] \
    south [expr {[um [$box yMin]] - $core_y0}] north [expr {$core_y1 - [um [$box yMax]]}]]
  rule macro/$wrapper/edge [expr {abs([dict get $gap $edge]) < $tolerance}] [format "%.2f um from the %s core edge" [dict get $gap $edge] $edge]

  # the side of the master that holds the signal pins, turned with the instance
  set pin_boxes {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [$mterm getMPins] {
      lappend pin_boxes {*}[$shape getGeometry]
    }
  }
  lassign [bounds $pin_boxes] pins_x0 pins_y0 pins_x1 pins_y1
  set master [$inst getMaster]
  set sides [dict create west $pins_x1 east [expr {[$master getWidth] - $pins_x0}] \
    south $pins_y1 north [expr {[$master getHeight] - $pins_y0}]]
  set pin_side [dict get $turned [$inst getOrient] [lindex [lsort -stride 2 -index 1 -integer $sides] 0]]
  rule macro/$wrapper/pins [expr {$pin_side eq $facing}] "pins face $pin_side, expected $facing"
}
foreach wrapper [dict keys $expected] {
  if {![dict exists $boxes $wrapper]} {
    rule macro/$wrapper 0 "missing"
  }
}
if {[dict size $boxes] == 7} {
  set check0 [dict get $boxes u_check0]
  rule macro/u_check0/corner [expr {abs([um [$check0 xMin]] - $core_x0) < $tolerance}] "starts at the west corner"
  set check1 [dict get $boxes u_check1]
  rule macro/u_check1/upper [expr {[um [expr {[$check1 yMin] + [$check1 yMax]}]] / 2 > ($core_y0 + $core_y1) / 2}] "centre above the core's middle"
  set upper [dict get $boxes u_input0]
  set lower [dict get $boxes u_input1]
  set channel [um [expr {[$upper yMin] - [$lower yMax]}]]
  rule macro/input_channel [expr {abs($channel - $target_channel) < 0.5}] [format "%.2f um between the input banks" $channel]
  set middle [um [expr {([$upper yMax] + [$lower yMin]) / 2}]]
  rule macro/input_height [expr {abs($middle - ($core_y0 + $core_y1) / 2) < 4.0}] [format "input banks centred at %.1f um, core middle %.1f um" $middle [expr {($core_y0 + $core_y1) / 2}]]
  set overlaps {}
  foreach first [dict keys $boxes] {
    foreach second [dict keys $boxes] {
      lassign [bounds [list [dict get $boxes $first]]] ax0 ay0 ax1 ay1
      lassign [bounds [list [dict get $boxes $second]]] bx0 by0 bx1 by1
      if {$first < $second && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        lappend overlaps "$first/$second"
      }
    }
  }
  rule macro/overlap [expr {[llength $overlaps] == 0}] "overlapping: [expr {[llength $overlaps] ? $overlaps : {none}}]"
}

# keep-outs
set halo_dbu [expr {round($halo * $dbu)}]
dict for {wrapper box} $boxes {
  set zone_x0 [expr {max([$box xMin] - $halo_dbu, [$core xMin])}]
  set zone_y0 [expr {max([$box yMin] - $halo_dbu, [$core yMin])}]
  set zone_x1 [expr {min([$box xMax] + $halo_dbu, [$core xMax])}]
  set zone_y1 [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $zone_x0 && [$area yMin] <= $zone_y0 && [$area xMax] >= $zone_x1 && [$area yMax] >= $zone_y1} {
      set covered 1
    }
  }
  rule keepout/$wrapper/blockage $covered [format "a blockage %.0f um around the macro" $halo]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $zone_x1 && [$cell xMax] > $zone_x0 && [$cell yMin] < $zone_y1 && [$cell yMax] > $zone_y0} {
      lappend intruders [$inst getName]
    }
  }
  rule keepout/$wrapper/cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside the keep-out [lrange $intruders 0 2]"
}

# pins
proc pin_box {term} {
  set boxes {}
  foreach pin [$term getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  return [bounds $boxes]
}
if {[dict size $boxes] == 7} {
  set spans [dict create \
    {^sym_} [list west [$core yMin] [[dict get $boxes u_input1] yMin] "below u_input1"] \
    {^dec_} [list east [$core yMin] [[dict get $boxes u_check1] yMin] "below u_check1"] \
    {^(apb_|scan_|clk_|rst_)} [list north [[dict get $boxes u_check2] xMax] [[dict get $boxes u_check1] xMin] "between u_check2 and u_check1"]]
  set misplaced [dict create]
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    lassign [pin_box $term] x0 y0 x1 y1
    set ok 0
    set where ""
    dict for {pattern span} $spans {
      if {![regexp $pattern $name]} {
        continue
      }
      lassign $span edge from to where
      switch $edge {
        west {set ok [expr {$x0 == [$die xMin] && $y0 > $from && $y1 < $to}]}
        east {set ok [expr {$x1 == [$die xMax] && $y0 > $from && $y1 < $to}]}
        north {set ok [expr {$y1 == [$die yMax] && $x0 > $from && $x1 < $to}]}
      }
      # each edge on the specification's pin layer
      set layer [dict get {west Metal3 east Metal3 north Metal4} $edge]
      set layers [lsort -unique [concat {*}[lmap pin [$term getBPins] {lmap shape [$pin getBoxes] {[$shape getTechLayer] getName}}]]]
      set ok [expr {$ok && $layers eq [list $layer]}]
      set where "$edge edge on $layer $where"
    }
    if {$where eq ""} {
      set where "no edge assigned"
    }
    if {!$ok} {
      dict lappend misplaced $where $name
    }
  }
  rule pins/sides [expr {[dict size $misplaced] == 0}] \
    [expr {[dict size $misplaced] ? [join [dict values [dict map {where names} $misplaced {list "[llength $names] pins off the $where: [lrange $names 0 3]"}]] {, }] : "every port on its edge"}]
}

# routing layers
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set high_signal {}
set top_metal2 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
          incr top_metal2
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
        lappend high_signal [$net getName]
        break
      }
    }
  }
}
rule layers/signals [expr {[llength $high_signal] == 0}] "[llength [lsort -unique $high_signal]] signal nets above $top_layer"
rule layers/TopMetal2 [expr {$top_metal2 == 0}] "$top_metal2 supply shapes on TopMetal2"
set supply_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach shape [$pin getBoxes] {
        lappend supply_pins [[$shape getTechLayer] getName]
      }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
rule layers/supply_pins [expr {$supply_pins eq [list $top_supply_layer]}] "supply pins on [expr {[llength $supply_pins] ? $supply_pins : {nothing}}]"

# scan chains
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
          set next [$driver findITerm A]
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# The scan inputs that a net reaches through buffers.
proc scan_loads {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set name [[$pin getMTerm] getName]
    if {$name eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  if {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] $port] >= 0} {
    return 1
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set chained [dict create]
set lengths {}
for {set index 0} {$index < $target_chains} {incr index} {
  set name "chain$index"
  set term [$block findBTerm "scan_in\[$index\]"]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    rule scan/$name 0 "no scan_in\[$index\]"
    continue
  }
  set net [$term getNet]
  set order {}
  set problem ""
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      set problem "[$net getName] feeds [llength $next] scan inputs"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $chained [$flop getName]]} {
      set problem "[$flop getName] is on a chain twice"
      break
    }
    dict set chained [$flop getName] $index
    lappend order $flop
    set net [[$flop findITerm Q] getNet]
  }
  if {$problem eq "" && [llength $order] == 0} {
    set problem "scan_in\[$index\] reaches no scan flop"
  }
  if {$problem eq "" && ![reaches_port $net "scan_out\[$index\]"]} {
    set problem "the last flop [[lindex $order end] getName] does not drive scan_out\[$index\]"
  }
  set clocks [lsort -unique [lmap flop $order {clock_port [$flop findITerm CLK]}]]
  set expected_clock [expr {$index == $target_chains - 1 ? "clk_apb" : "clk_core"}]
  if {$problem eq "" && $clocks ne [list $expected_clock]} {
    set problem "clocked by [expr {[llength $clocks] ? $clocks : {nothing}}], expected $expected_clock"
  }
  for {set position 0} {$problem eq "" && $position < [llength $order]} {incr position} {
    set flop [lindex $order $position]
    if {![string match *.stage1* [$flop getName]]} {
      continue
    }
    if {$position == [llength $order] - 1} {
      set problem "ends on the synchronizer stage [$flop getName]"
      break
    }
    set follower [lindex $order [expr {$position + 1}]]
    set feeds 0
    foreach pin [[[$flop findITerm Q] getNet] getITerms] {
      if {[$pin isInputSignal]} {
        incr feeds
      }
    }
    if {$feeds != 2 || [[$follower findITerm D] getNet] ne [[$flop findITerm Q] getNet]} {
      set problem "synchronizer stage [$flop getName] feeds more than its next stage"
    }
  }
  if {$index < $target_chains - 1} {
    lappend lengths [llength $order]
  }
  rule scan/$name [expr {$problem eq ""}] [expr {$problem eq "" ? "[llength $order] flops on $expected_clock" : $problem}]
}
rule scan/coverage [expr {[dict size $chained] == $scan_flops}] "[dict size $chained] of $scan_flops scan flops on chains"
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  rule scan/balance [expr {$longest - $shortest <= max(2, 0.02 * $longest)}] "clk_core chains of $shortest to $longest flops"
}
set scan_enable [[$block findBTerm scan_en] getNet]
set loose 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  while {$net ne "NULL" && $net ne $scan_enable} {
    set up "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [regexp {^sg13g2_buf} [[[$pin getInst] getMaster] getName]]} {
        set up [[[$pin getInst] findITerm A] getNet]
      }
    }
    set net $up
  }
  if {$net eq "NULL"} {
    incr loose
  }
}
rule scan/enable [expr {$loose == 0 && $scan_flops > 0}] "$loose of $scan_flops scan flops without scan_en"

foreach name [dict keys $pending] {
  if {$name ni $open_rules} {
    set state [expr {$name in $passed_rules ? "passes" : "did not run"}]
    puts "FAIL pending/$name: the pending row floorplan/$name has no miss, since the rule $state"
    incr failures
  }
}

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures rule failures, [llength $open_rules] open in the pending list"
exit [expr {$failures ? 1 : 0}]
