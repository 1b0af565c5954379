# The clk_core tree is built here, before the tree builder runs, and the builder then builds
# clk_apb alone. Its structure and sizes are given in the specification (Clock tree).

set ::trunk_block [ord::get_db_block]
set ::trunk_dbu [$::trunk_block getDbUnitsPerMicron]
set ::trunk_db [ord::get_db]

# cells and sizes
# The tree has no inverters, since the flow's tree step clones every clock inverter next to
# its loads (repair_clock_inverters) after this script has run.
set ::trunk_cell sg13g2_buf_16
set ::level_cells {1 sg13g2_buf_8 2 sg13g2_buf_16 3 sg13g2_buf_16 4 sg13g2_buf_16}
set ::gate_cell sg13g2_slgcp_1
set ::sram_cell sg13g2_buf_8
set ::fanout 8
# A stage of 500 um keeps the trunk's wire delay under a third of each stage.
set ::stage_length 500
set ::tree_depth 3
# bounding box (half perimeter, um) that the loads of a level may span
set ::level_spans {1 100 2 300 3 100000 4 100000}
set ::tap_levels 2

proc trunk_um {value} {
  return [expr {$value / double($::trunk_dbu)}]
}

proc trunk_dbu {value} {
  return [expr {int(round($value * $::trunk_dbu))}]
}

# position of a pin in um
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [trunk_um $x] [trunk_um $y]]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "clock_trunk: [$inst getName] has no input"
}

# loads of a clock net: {kind iterm}, kind is register, gate or sram
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend loads [list sram $iterm]
    } elseif {[$master getName] eq $::gate_cell && $pin eq "CLK"} {
      lappend loads [list gate $iterm]
    } elseif {[get_property [get_pins [$inst getName]/$pin] is_register_clock]} {
      lappend loads [list register $iterm]
    } else {
      error "clock_trunk: unexpected clock load [$inst getName]/$pin on [$net getName]"
    }
  }
  return $loads
}

proc gate_output {iterm} {
  return [[[$iterm getInst] findITerm GCLK] getNet]
}

# registers below a gate, through nested gates
proc gated_registers {net} {
  set count 0
  foreach load [clock_loads $net] {
    lassign $load kind iterm
    if {$kind eq "gate"} {
      incr count [gated_registers [gate_output $iterm]]
    } else {
      incr count
    }
  }
  return $count
}

proc new_buffer {cell name x y} {
  set master [$::trunk_db findMaster $cell]
  set block $::trunk_block
  set core [$block getCoreArea]
  set px [expr {min(max([trunk_dbu $x] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set py [expr {min(max([trunk_dbu $y] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block [regsub {^clkbuf_} $name clknet_]]
  $net setSigType CLOCK
  [$inst getFirstOutput] connect $net
  incr ::trunk_buffers
  return $inst
}

proc drive {inst iterm} {
  $iterm disconnect
  $iterm connect [[$inst getFirstOutput] getNet]
}

proc next_name {prefix} {
  return "clkbuf_${prefix}_[incr ::trunk_names($prefix)]"
}

# items are {x y iterm}, where iterm is the input pin that the item's driver connects to
proc items_box {items} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach item $items {
    lassign $item x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc items_centre {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    lassign $item x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

# Splits items into groups of at most cap whose box spans at most span, by cuts across the
# longer side. Cuts fall on multiples of cap, so all groups but one are full.
proc split_items {items cap span} {
  set count [llength $items]
  lassign [items_box $items] x0 y0 x1 y1
  if {$count <= 1 || ($count <= $cap && ($x1 - $x0) + ($y1 - $y0) <= $span)} {
    return [list $items]
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  if {$count <= $cap} {
    set cut [expr {$count / 2}]
  } else {
    set groups [expr {($count + $cap - 1) / $cap}]
    set cut [expr {$cap * (($groups + 1) / 2)}]
  }
  return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $cap $span] \
                 [split_items [lrange $sorted $cut end] $cap $span]]
}

# One level of clusters: a buffer at the centre of each group drives the group.
proc cluster_level {prefix items level} {
  set drivers {}
  foreach group [split_items $items $::fanout [dict get $::level_spans $level]] {
    lassign [items_centre $group] x y
    set inst [new_buffer [dict get $::level_cells $level] [next_name $prefix] $x $y]
    foreach item $group {
      drive $inst [lindex $item 2]
    }
    lappend drivers [list $x $y [input_of $inst]]
  }
  return $drivers
}

# Gate subtree: clusters of the gate's registers up to a single head buffer, which the gate
# drives. Returns the number of levels below the gate, its head's place and the head.
proc gate_subtree {gate_iterm prefix} {
  set net [gate_output $gate_iterm]
  set items {}
  foreach load [clock_loads $net] {
    lassign $load kind iterm
    if {$kind ne "register"} {
      error "clock_trunk: [[$gate_iterm getInst] getName] drives a $kind"
    }
    lappend items [list {*}[pin_xy $iterm] $iterm]
  }
  set level 1
  while {1} {
    lassign [items_box $items] x0 y0 x1 y1
    if {[llength $items] <= $::fanout && ($x1 - $x0) + ($y1 - $y0) <= [dict get $::level_spans $level]} {
      break
    }
    set items [cluster_level $prefix $items $level]
    incr level
  }
  if {$level > $::tap_levels + 2} {
    error "clock_trunk: gate [[$gate_iterm getInst] getName] needs $level levels"
  }
  # The gate is moved next to its head buffer, since its own drive is too weak for a wire.
  lassign [items_centre $items] x y
  set head [new_buffer [dict get $::level_cells $level] [next_name $prefix] $x $y]
  foreach item $items {
    drive $head [lindex $item 2]
  }
  [input_of $head] connect $net
  set gate [$gate_iterm getInst]
  set master [$gate getMaster]
  $gate setLocation [expr {[trunk_dbu $x] - [$master getWidth]}] [expr {[trunk_dbu $y] - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  return [list $level $x $y $head]
}

# Moves a gate and its head buffer to a node of the trunk.
proc move_gate {item head node} {
  set gate [[lindex $item 2] getInst]
  lassign $node x y
  set master [$gate getMaster]
  $gate setLocation [expr {[trunk_dbu $x] - [$master getWidth]}] [expr {[trunk_dbu $y] - [$master getHeight] / 2}]
  set master [$head getMaster]
  $head setLocation [trunk_dbu $x] [expr {[trunk_dbu $y] - [$master getHeight] / 2}]
  return [list $x $y [lindex $item 2]]
}

proc run_stages {from to} {
  lassign $from xa ya
  lassign $to xb yb
  return [expr {max(1, int(ceil((abs($xb - $xa) + abs($yb - $ya)) / $::stage_length)))}]
}

# Repeaters every stage length on an L-shaped route, horizontal first. Returns the net that
# arrives at the far end.
proc trunk_run {prefix net from to} {
  lassign $from xa ya
  lassign $to xb yb
  set dx [expr {$xb - $xa}]
  set dy [expr {$yb - $ya}]
  set length [expr {abs($dx) + abs($dy)}]
  set stages [run_stages $from $to]
  for {set k 1} {$k < $stages} {incr k} {
    set along [expr {$length * $k / $stages}]
    if {$along <= abs($dx)} {
      set x [expr {$xa + ($dx < 0 ? -$along : $along)}]
      set y $ya
    } else {
      set x $xb
      set y [expr {$ya + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
    }
    set inst [new_buffer $::trunk_cell [next_name $prefix] $x $y]
    [input_of $inst] connect $net
    set net [[$inst getFirstOutput] getNet]
  }
  return $net
}

# Items of one domain in one tile: registers, and gates at the level of their subtrees.
# Returns the items of the top level, which the tap's branch drives.
proc tile_tree {prefix registers gates srams} {
  set items $registers
  for {set level 1} {$level <= $::tap_levels} {incr level} {
    if {[llength $items]} {
      set items [cluster_level $prefix $items $level]
    }
    foreach gate $gates {
      lassign $gate gate_level item
      if {$gate_level == $level} {
        lappend items $item
      }
    }
  }

  # An SRAM clock pin has a buffer of its own beside it, hung on the tap's branch beside the
  # top clusters, so the SRAM is clocked one level ahead of the registers.
  foreach item $srams {
    lassign $item x y iterm
    set inst [new_buffer $::sram_cell [next_name ${prefix}_sram] $x $y]
    drive $inst $iterm
    lappend items [list $x $y [input_of $inst]]
  }
  return $items
}

# Buffers at a node of the H-tree, each driving a run to the given point and up to eight of
# the items there. Returns the buffers' inputs as items at the node.
proc node_buffers {prefix node to items} {
  set inputs {}
  foreach group [split_items $items $::fanout 100000] {
    set inst [new_buffer $::trunk_cell [next_name $prefix] {*}$node]
    set net [trunk_run $prefix [[$inst getFirstOutput] getNet] $node $to]
    foreach item $group {
      [lindex $item 2] disconnect
      [lindex $item 2] connect $net
    }
    lappend inputs [list {*}$node [input_of $inst]]
  }
  return $inputs
}

# Node of the H-tree at a depth, with the region that it serves: {x0 y0 x1 y1}. A node at
# depth 0 is the centre, and one at the full depth is a tap.
proc node_centre {region} {
  lassign $region x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc node_children {region} {
  lassign $region x0 y0 x1 y1
  set xm [expr {($x0 + $x1) / 2}]
  set ym [expr {($y0 + $y1) / 2}]
  return [list [list $x0 $y0 $xm $ym] [list $xm $y0 $x1 $ym] [list $x0 $ym $xm $y1] [list $xm $ym $x1 $y1]]
}

proc in_region {region x y} {
  lassign $region x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# buffer stages on the edge from a node at a depth to one of its children
proc edge_stages {depth} {
  lassign $::trunk_core x0 y0 x1 y1
  set length [expr {(($x1 - $x0) + ($y1 - $y0)) / pow(2, $depth + 2)}]
  return [expr {max(1, int(ceil($length / $::stage_length)))}]
}

# level of the items that hang on the net arriving at a node of a depth
proc node_level {depth} {
  set level $::tap_levels
  for {set d [expr {$::tree_depth - 1}]} {$d >= $depth} {incr d -1} {
    incr level [edge_stages $d]
  }
  return $level
}

# Builds the H-tree below a node from the leaves up. Returns the items to hang on the net that
# arrives at the node.
proc htree_node {name depth region entries} {
  set node [node_centre $region]
  set level [node_level $depth]
  set items {}
  if {$depth == $::tree_depth} {
    set registers {}
    set gates {}
    set srams {}
    foreach entry $entries {
      lassign $entry kind item
      switch $kind {
        register { lappend registers $item }
        gate { lappend gates $item }
        sram { lappend srams $item }
      }
    }
    set tile [format %02d [incr ::trunk_tiles]]
    set items [tile_tree ${name}_tap$tile $registers [lmap gate $gates {
      expr {[lindex $gate 0] <= $::tap_levels ? [lrange $gate 0 1] : [continue]}
    }] $srams]
  } else {
    foreach child [node_children $region] {
      set child_entries {}
      foreach entry $entries {
        lassign $entry kind item
        if {$kind eq "gate"} {
          set item [lindex $item 1]
        }
        if {[in_region $child {*}[lrange $item 0 1]]} {
          lappend child_entries $entry
        }
      }
      if {![llength $child_entries]} continue
      set child_items [htree_node $name [expr {$depth + 1}] $child $child_entries]
      if {[llength $child_items]} {
        lappend items {*}[node_buffers ${name}_trunk $node [node_centre $child] $child_items]
      }
    }
  }

  # Gates above the taps hang on the node whose level matches their own, with their head
  # buffers beside them, so that the head and not the gate drives the wire to the registers.
  # A gate one level short has a buffer of its own at the node.
  foreach entry $entries {
    lassign $entry kind gate
    if {$kind ne "gate"} continue
    lassign $gate gate_level item head
    if {$gate_level <= $::tap_levels} continue
    if {$gate_level == $level} {
      lappend items [move_gate $item $head $node]
    } elseif {$gate_level == $level - 1 && ($depth == $::tree_depth || [node_level [expr {$depth + 1}]] < $gate_level)} {
      set inst [new_buffer $::trunk_cell [next_name ${name}_trunk] {*}$node]
      drive $inst [lindex [move_gate $item $head $node] 2]
      lappend items [list {*}$node [input_of $inst]]
    }
  }
  return $items
}

proc build_domain {name source_net source_xy loads} {
  set entries {}
  foreach load $loads {
    lassign $load kind iterm
    lassign [pin_xy $iterm] x y
    if {$kind eq "register"} {
      lappend entries [list register [list $x $y $iterm]]
    } elseif {$kind eq "gate"} {
      lassign [gate_subtree $iterm ${name}_gate] levels x y head
      set gate_level [expr {$levels + 1}]
      if {$gate_level > [node_level 0]} {
        error "clock_trunk: gate [[$iterm getInst] getName] at level $gate_level"
      }
      lappend entries [list gate [list $gate_level [list $x $y $iterm] $head]]
    } else {
      lappend entries [list sram [list $x $y $iterm]]
    }
  }
  lassign $::trunk_core x0 y0 x1 y1
  set region [list $x0 $y0 [expr {$x1 + 0.001}] [expr {$y1 + 0.001}]]
  set items [htree_node $name 0 $region $entries]

  # heads at the source, each with a run to the centre
  foreach item [node_buffers ${name}_trunk $source_xy [node_centre $region] $items] {
    [lindex $item 2] connect $source_net
  }
}

proc build_clock_trunk {port_name} {
  set block $::trunk_block
  set core [$block getCoreArea]
  set ::trunk_core [list [trunk_um [$core xMin]] [trunk_um [$core yMin]] [trunk_um [$core xMax]] [trunk_um [$core yMax]]]
  set ::trunk_buffers 0
  set ::trunk_tiles 0
  set term [$block findBTerm $port_name]
  set root_net [$term getNet]
  set box [[lindex [$term getBPins] 0] getBBox]
  # the root buffer sits inside the core below the pin
  set root_xy [list [trunk_um [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {[lindex $::trunk_core 3] - 5}]]

  # gates that need a trunk of their own
  set loads [clock_loads $root_net]
  set own {}
  set main {}
  foreach load $loads {
    lassign $load kind iterm
    if {$kind eq "gate"} {
      set nested 0
      foreach inner [clock_loads [gate_output $iterm]] {
        if {[lindex $inner 0] ne "register"} {
          set nested 1
        }
      }
      if {$nested || [gated_registers [gate_output $iterm]] > 512} {
        lappend own $iterm
        continue
      }
    }
    lappend main $load
  }
  foreach load $loads {
    [lindex $load 1] disconnect
  }

  # Gates with trunks of their own hang beside the main heads on a root buffer at the pin.
  if {[llength $own]} {
    set root [new_buffer $::trunk_cell clkbuf_${port_name}_root {*}$root_xy]
    [input_of $root] connect $root_net
    set source_net [[$root getFirstOutput] getNet]
  } else {
    set source_net $root_net
  }
  build_domain core $source_net $root_xy $main

  set domain 0
  foreach gate_iterm $own {
    set gate [$gate_iterm getInst]
    set gate_net [gate_output $gate_iterm]
    set gate_loads [clock_loads $gate_net]
    lappend loads {*}$gate_loads
    foreach load $gate_loads {
      [lindex $load 1] disconnect
    }
    set master [$gate getMaster]
    $gate setLocation [expr {[trunk_dbu [lindex $root_xy 0]] - [$master getWidth] / 2}] \
      [expr {[trunk_dbu [lindex $root_xy 1]] - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    $gate_iterm connect $source_net
    build_domain gated[incr domain] $gate_net $root_xy $gate_loads
  }
  # every clock pin is driven again
  foreach load $loads {
    if {[[lindex $load 1] getNet] eq "NULL"} {
      error "clock_trunk: [[[lindex $load 1] getInst] getName] was left without a clock"
    }
  }
  puts "clock_trunk: $port_name, [llength $own] gated trunks, $::trunk_buffers buffers"
}

proc build_gate_subtrees {port_name} {
  set ::trunk_buffers 0
  set root_net [[$::trunk_block findBTerm $port_name] getNet]
  set count 0
  foreach load [clock_loads $root_net] {
    lassign $load kind iterm
    if {$kind eq "gate"} {
      gate_subtree $iterm ${port_name}_gate
      incr count
    }
  }
  puts "clock_trunk: $port_name, $count gate subtrees, $::trunk_buffers buffers"
}

# Sizing pass: a branch whose registers all arrive early against the target has its driver
# sized down, from the root down. A step that takes the branch past the target is taken back
# and not tried again. The target is the 95th percentile of the arrivals in each round, so the
# latest registers set it. Gates keep their one size, and SRAM branches are sized apart.
set ::size_steps {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# A driver of registers keeps buf_4 at least, for the clock slew at their pins.
set ::leaf_min_step 1
# The SRAMs are clocked this far ahead of the register mean (ns, slow corner).
set ::sram_offset 0.2

proc tree_children {inst} {
  set children {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match clkbuf_* [$load getName]] || $master eq $::gate_cell} {
      lappend children $load
    }
  }
  return $children
}

# earliest and latest register arrival below each tree driver
proc branch_spans {port_name levels} {
  estimate_parasitics -placement
  set arrival [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {[lsearch -exact [get_name [get_property $pin clocks]] $port_name] < 0} continue
    dict set arrival $iterm [get_property $pin arrival_max_rise]
  }
  set spans [dict create]
  foreach level [lreverse $levels] {
    foreach inst $level {
      set low Inf
      set high -Inf
      foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[dict exists $arrival $iterm]} {
          set time [dict get $arrival $iterm]
          set low [expr {min($low, $time)}]
          set high [expr {max($high, $time)}]
        } elseif {[dict exists $spans [$iterm getInst]]} {
          lassign [dict get $spans [$iterm getInst]] child_low child_high
          set low [expr {min($low, $child_low)}]
          set high [expr {max($high, $child_high)}]
        }
      }
      dict set spans $inst [list $low $high]
    }
  }
  return [list $spans [dict values $arrival]]
}

proc balance_clock_trunk {port_name rounds tolerance} {
  set block $::trunk_block
  set root_net [[$block findBTerm $port_name] getNet]

  # tree drivers by depth from the pin
  set levels {}
  set current {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend current [$iterm getInst]
    }
  }
  while {[llength $current]} {
    lappend levels $current
    set next {}
    foreach inst $current {
      lappend next {*}[tree_children $inst]
    }
    set current $next
  }

  # drivers of registers
  set leaves [dict create]
  foreach level $levels {
    foreach inst $level {
      foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![string match clkbuf_* [[$iterm getInst] getName]] \
            && [[[$iterm getInst] getMaster] getName] ne $::gate_cell} {
          dict set leaves $inst 1
        }
      }
    }
  }

  lassign [branch_spans $port_name $levels] spans times
  set frozen [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set times [lsort -real $times]
    set target [lindex $times [expr {int([llength $times] * 0.95)}]]

    # one step for each early branch, none below a branch that moved
    set moved [dict create]
    set changed {}
    foreach level $levels {
      foreach inst $level {
        set below_moved 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL" && [dict exists $moved [$driver getInst]]} {
              set below_moved 1
            }
          }
        }
        if {$below_moved} {
          dict set moved $inst 1
          continue
        }
        if {[dict exists $frozen $inst] || ![string match clkbuf_* [$inst getName]] || [string match *_sram_* [$inst getName]]} continue
        lassign [dict get $spans $inst] low high
        set master [[$inst getMaster] getName]
        set step [lsearch -exact $::size_steps $master]
        set lowest [expr {[dict exists $leaves $inst] ? $::leaf_min_step : 0}]
        if {$low == Inf || $step <= $lowest || $high >= $target - $tolerance} continue
        # two steps where the branch is far ahead
        set down [expr {$high < $target - 0.2 && $step - 2 >= $lowest ? 2 : 1}]
        $inst swapMaster [$::trunk_db findMaster [lindex $::size_steps [expr {$step - $down}]]]
        lappend changed [list $inst $master]
        dict set moved $inst 1
      }
    }
    if {![llength $changed]} break
    lassign [branch_spans $port_name $levels] spans times
    set undone 0
    foreach change $changed {
      lassign $change inst master
      lassign [dict get $spans $inst] low high
      if {$high > $target} {
        $inst swapMaster [$::trunk_db findMaster $master]
        dict set frozen $inst 1
        incr undone
      }
    }
    if {$undone} {
      lassign [branch_spans $port_name $levels] spans times
    }
    puts [format "clock_trunk: balance round %d, target %.3f ns, %d buffers sized down, %d of them back" \
      $round $target [llength $changed] $undone]
  }

  # SRAM branches, sized towards the register mean less the SRAM offset
  set srams {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_*_sram_* [$inst getName]]} {
      lappend srams $inst
    }
  }
  for {set round 1} {$round <= 3} {incr round} {
    lassign [branch_spans $port_name $levels] spans times
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set changed 0
    foreach inst $srams {
      set load [lindex [lmap iterm [[[$inst getFirstOutput] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }] 0]
      set time [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] arrival_max_rise]
      set step [lsearch -exact $::size_steps [[$inst getMaster] getName]]
      set error [expr {$time - ($mean - $::sram_offset)}]
      if {$error < -0.05 && $step > 0} {
        $inst swapMaster [$::trunk_db findMaster [lindex $::size_steps [expr {$step - 1}]]]
        incr changed
      } elseif {$error > 0.05 && $step < [llength $::size_steps] - 1} {
        $inst swapMaster [$::trunk_db findMaster [lindex $::size_steps [expr {$step + 1}]]]
        incr changed
      }
    }
    puts [format "clock_trunk: SRAM round %d, register mean %.3f ns, %d SRAM buffers resized" $round $mean $changed]
    if {!$changed} break
  }
}

build_clock_trunk clk_core
build_gate_subtrees clk_apb
set_propagated_clock [all_clocks]
balance_clock_trunk clk_core 30 0.03
