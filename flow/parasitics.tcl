# Wire parasitics for the flow's estimates, in place of the platform's setRC.tcl alone.
#
# The platform's values are nominal. Sign-off times the slow corner with the extraction's
# maximum RC, about 12% above nominal (see the timing chapter of the sign-off command's
# help), so flow3 met setup in the flow and missed it by 1.356 ns in sign-off, with 82 pins
# over the slew limit. The slow corner here takes the platform's layer and wire values with
# resistance and capacitance both scaled by 1.12; the fast corner keeps the nominal values,
# which is the pessimistic side for hold. Via resistances are kept as they are.
source $::env(PLATFORM_DIR)/setRC.tcl

set ::fec_rc_scale 1.12
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line] || [string match "* -via *" $line]} {
    continue
  }
  set words [regexp -inline -all {\S+} $line]
  set scaled {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    lappend scaled $word
    if {$word in {-resistance -capacitance}} {
      incr i
      lappend scaled [expr {[lindex $words $i] * $::fec_rc_scale}]
    }
  }
  [lindex $scaled 0] {*}[lrange $scaled 1 end] -corner slow
}
close $rc_file
