# Routed length on each layer and via count on each cut layer, for every routed net of a
# database, written as a table for scripts/rc_fit.py (ODB, WIRES).
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set cuts {Via1 Via2 Via3 Via4 TopVia1}
set cut_below {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1}

# cut layer of each via master, by the lower of its two metals
proc cut_layer {via} {
  set bottom [[$via getBottomLayer] getName]
  if {![dict exists $::cut_below $bottom]} {
    error "rc_wires: via [$via getName] sits on $bottom"
  }
  return [dict get $::cut_below $bottom]
}

set table [open $::env(WIRES) w]
puts $table [join [concat net type rule pins $metals $cuts rects] "\t"]
set decoder [odb::dbWireDecoder]
set end $odb::dbWireDecoder_END_DECODE
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set length [dict create]
  set vias [dict create]
  foreach layer $metals {
    dict set length $layer 0
  }
  foreach layer $cuts {
    dict set vias $layer 0
  }
  set rects 0

  # A path or junction starts a run of points on one layer; each point after the first
  # adds a segment. Vias change the layer and leave the point where it is.
  set last {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $end} {
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set last {}
      } \
      $odb::dbWireDecoder_JUNCTION {
        set last [lrange [$decoder getPoint] 0 1]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        set layer [[$decoder getLayer] getName]
        if {$last ne ""} {
          set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          dict incr length $layer $step
        }
        set last $point
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict incr vias [cut_layer [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_VIA {
        dict incr vias [cut_layer [$decoder getVia]]
      } \
      $odb::dbWireDecoder_RECT {
        incr rects
      }
  }

  set rule [$net getNonDefaultRule]
  set row [list [$net getName] [string tolower [$net getSigType]] \
    [expr {$rule eq "NULL" ? "default" : [$rule getName]}] \
    [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
  foreach layer $metals {
    lappend row [format %.3f [expr {double([dict get $length $layer]) / $micron}]]
  }
  foreach layer $cuts {
    lappend row [dict get $vias $layer]
  }
  lappend row $rects
  puts $table [join $row "\t"]
  incr nets
}
close $table
puts "rc_wires: $nets routed nets in $::env(WIRES)"
