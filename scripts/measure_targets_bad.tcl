set script_dir [file dirname [file normalize [info script]]]
set odb $::env(ODB)
set work [expr {[info exists ::env(TARGETS_BAD_DIR)] ? $::env(TARGETS_BAD_DIR) : "$::env(REPORTS)/targets_bad"}]
file mkdir $work

# a copy with sym_data[0] on the north edge and one read data register without its clock
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
place_pin -pin_name {sym_data[0]} -layer Metal2 -location [list 20.16 [expr {[$die yMax] / double($dbu)}]] \
  -pin_size {0.2 1.0} -force_to_die_boundary
set register ""
foreach inst [$block getInsts] {
  if {[regexp {^u_check0\.rdata\\?\[0\\?\]} [$inst getName]]} {
    set register [string map {\\ {}} [$inst getName]]
    [$inst findITerm CLK] disconnect
  }
}
if {$register eq ""} {
  error "measure_targets_bad: no u_check0.rdata\[0\] register in $odb"
}
set bad_odb $work/bad.odb
write_db $bad_odb

# the measurement must fail on both faults
set original [file rootname $odb]
set settings [list ODB=$bad_odb START_ODB=[file dirname $odb]/3_1_place_gp_skip_io.odb TARGETS_REPORT=$work/targets.txt]
if {[file exists $original.spef]} {
  lappend settings SPEF=$original.spef
}
set status [catch {
  exec env {*}$settings openroad -no_splash -threads [sta::thread_count] -exit $script_dir/measure_targets.tcl \
    > $work/measure.log 2>@1
}]
set report [open $work/targets.txt]
set lines [split [read $report] "\n"]
close $report
set expected [list {FAIL pins/sym_\*: .*sym_data\[0\] \(north\)} "FAIL clocks/slow/propagated: .*[regsub -all {[][$.]} $register {\\&}]/CLK" \
  "FAIL clocks/fast/propagated: .*[regsub -all {[][$.]} $register {\\&}]/CLK"]
set missing {}
foreach pattern $expected {
  set found [lsearch -inline -regexp $lines $pattern]
  if {$found eq ""} {
    lappend missing $pattern
  } else {
    puts "seen: $found"
  }
}
puts "measure_targets.tcl exit status [expr {$status ? "non-zero" : 0}], last line: [lindex [lsearch -all -inline -regexp $lines {^(PASSED|FAILED)}] end]"
foreach pattern $missing {
  puts "not seen: $pattern"
}
if {$status == 0 || [llength $missing]} {
  puts "BAD INPUT NOT CAUGHT"
  exit 1
}
puts "bad input caught"
exit 0
