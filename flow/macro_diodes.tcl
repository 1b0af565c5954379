# Antenna diodes at the SRAMs' pins (sourced by flow/clock_tree.tcl after the tree stage's
# timing repair, by flow/route_diodes.tcl after global routing, and by flow/eco.tcl after each
# ECO round's repairs).
#
# OpenROAD's check_antennas sees an SRAM only through its LEF, and the metal and gates inside
# the macro count in the GDS: flow16's final block passed sign-off's antenna check, while the
# kit's antenna deck, with a driver or diode counted only from the metal that joins it, read
# u_post0.u_macro/A_ADDR[6] at 232 on Metal4 against 200. An SRAM's own wire takes up to 41%
# of the limit, and repair_antennas leaves some such nets even with -ratio_margin 45, so every
# SRAM input gets a sg13g2_antennanp beside its pin, and every gate that an SRAM output drives
# gets one beside it ('signoff help closing', ihp-sg13g2). A diode is placed just outside the
# macro's keep-out, on the side of the pin, or at the gate, and the legalizer then moves it to
# the nearest free site. Each pin has a diode of its own: a pin that already has one of its
# net within reach, not taken by another pin, is left as it is, so a second call adds diodes
# only where a repair has moved a pin to a new net (a buffer inserted ahead of an SRAM input,
# a tie regrouped, an SRAM output buffered).
# The caller legalizes, connects the supplies and routes the changed nets.
proc fec_macro_diodes {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "macro_diodes: no sg13g2_antennanp in the libraries"
  }
  # A macro pin's diode lies beyond the keep-out (flow/macros.tcl, MACRO_HALO), and the
  # legalizer moved some up to 33 um from their pins in a scratch trial on flow17's resized
  # placement, so its reach is the keep-out and 30 um; a gate's diode lies within a few sites
  # of it.
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set macro_reach [expr {$halo + round(30 * $dbu)}]
  set gate_reach [expr {round(15 * $dbu)}]
  set width [$master getWidth]
  set height [$master getHeight]

  # targets, one for each SRAM input and each gate that an SRAM output drives:
  # {pin net x y pin_x pin_y reach}, with x the diode's centre and y its lower edge
  set targets {}
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set box [$inst getBBox]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$term isInputSignal]} {
        lassign [$term getAvgXY] found x y
        if {!$found} {
          error "macro_diodes: [$inst getName]/[[$term getMTerm] getName] has no pin shape"
        }
        # the keep-out's outer edge on the side of the pin
        set sides [list \
          [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $halo - $height}]] \
          [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $halo}]] \
          [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $halo - $width / 2}] $y] \
          [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $halo + $width / 2}] $y]]
        set best ""
        foreach {distance place} $sides {
          if {$best eq "" || $distance < $best} {
            set best $distance
            set spot $place
          }
        }
        lappend targets [list $term $net {*}$spot $x $y $macro_reach]
      } elseif {[$term isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$load_master isBlock]
              && [$load_master getName] ne "sg13g2_antennanp"} {
            lassign [$load getAvgXY] found x y
            if {!$found} {
              error "macro_diodes: [[$load getInst] getName]/[[$load getMTerm] getName] has no pin shape"
            }
            lappend targets [list $load $net $x $y $x $y $gate_reach]
          }
        }
      }
    }
  }
  if {$macros == 0} {
    error "macro_diodes: the block has no macros"
  }

  set core [$block getCoreArea]
  set added 0
  set kept 0
  set index 0
  set used [dict create]
  foreach target $targets {
    lassign $target term net spot_x spot_y pin_x pin_y reach
    # the nearest diode of the net within reach of the pin that serves no other pin
    set nearest ""
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[[$other_inst getMaster] getName] eq "sg13g2_antennanp"
          && ![dict exists $used [$other_inst getName]]} {
        set other_box [$other_inst getBBox]
        set dx [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $pin_x)}]
        set dy [expr {abs(([$other_box yMin] + [$other_box yMax]) / 2 - $pin_y)}]
        if {$dx + $dy <= $reach && ($nearest eq "" || $dx + $dy < $distance)} {
          set nearest [$other_inst getName]
          set distance [expr {$dx + $dy}]
        }
      }
    }
    if {$nearest ne ""} {
      dict set used $nearest 1
      incr kept
      continue
    }
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    dict set used ${prefix}_$index 1
    [$diode findITerm A] connect $net
    set x [expr {min(max($spot_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($spot_y, [$core yMin]), [$core yMax] - $height)}]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr added
  }
  puts "macro_diodes: [llength $targets] SRAM inputs and gates on SRAM outputs in $macros macros;\
    $added diodes added, $kept pins already had one"
  return $added
}
