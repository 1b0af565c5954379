set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views $::env(VIEWS)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$views/fec_decoder_$mode.sdc"}]
set signoff $::env(SIGNOFF_OUT)
set full [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set failures {}

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$full.lib
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
foreach macro {256x64 256x48 256x32} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$sram_suffix.lib
}
read_verilog $views/fec_decoder.v
link_design fec_decoder

# constraints, then parasitics, each read without a warning
foreach {step command} [list sdc [list read_sdc $sdc] spef [list read_spef $views/fec_decoder_$corner.spef]] {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    lappend failures "$step: $message"
  }
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend failures "$step: $line"
    }
  }
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# sign-off's endpoints and reference registers at this mode and corner
set listing $signoff/timing/$mode/$full/sta.tsv
set expected {}
set signoff_references {}
set channel [open $listing]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    slack {
      lassign $fields -> side role port slack pin
      set key [list $side $pin]
      if {![dict exists $expected $key] || $slack < [dict get $expected $key]} {
        dict set expected $key $slack
      }
    }
    reference {
      lassign $fields -> clock pin arrival
      dict set signoff_references $clock $arrival
    }
  }
}
close $channel
if {![dict size $expected]} {
  lappend failures "no endpoint slacks in $listing"
}

# The shipped file names one reference register a clock for both corners, where sign-off
# takes the register nearest the mean at each corner. Port paths move by the difference
# in arrival between the two, so the tolerance is that difference and 1 ps. A difference
# over 20 ps fails, so that a reference register far from the mean can't widen it.
set channel [open $sdc]
set shipped [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} [read $channel]]
close $channel
set tolerance 0.001
sta::worst_slack_cmd max
set shift 0.0
foreach {-> clock pin_name} [lsort -unique -stride 3 $shipped] {
  if {![dict exists $signoff_references $clock]} {
    lappend failures "no reference register for $clock in $listing"
    continue
  }
  set pin [get_pins $pin_name]
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  set difference [expr {$arrival - [dict get $signoff_references $clock]}]
  puts [format "%-5s %-5s %s: reference %.4f ns, sign-off's %.4f ns" $mode $corner $clock $arrival [dict get $signoff_references $clock]]
  if {abs($difference) > 0.020} {
    lappend failures "$clock: the reference register lies [format %.1f [expr {$difference * 1000}]] ps from sign-off's"
  }
  set shift [expr {max($shift, abs($difference))}]
}
set tolerance [expr {$tolerance + $shift}]

# sign-off's worst slacks of this mode and corner
set channel [open $signoff/report.json]
set report [read $channel]
close $channel
foreach {side kind} {max setup min hold} {
  set key ${kind}_slack_${mode}_${full}_ns
  if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $report -> figure]} {
    lappend failures "no figure $key in $signoff/report.json"
    continue
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set status [expr {abs($worst - $figure) <= $tolerance ? "pass" : "FAIL"}]
  puts [format "%-5s %-5s %-5s worst %9.4f ns, sign-off %9.4f ns: %s" $mode $corner $kind $worst $figure $status]
  if {$status ne "pass"} {
    lappend failures "$kind: worst slack $worst ns against sign-off's $figure ns"
  }
}

# Every endpoint against sign-off's own list, so that a budget changed on a path that is
# not the worst shows too.
set measured {}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set key [list $side [get_full_name [$end pin]]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $measured $key] || $slack < [dict get $measured $key]} {
      dict set measured $key $slack
    }
  }
}
set apart {}
set largest 0.0
dict for {key slack} $expected {
  if {![dict exists $measured $key]} {
    lappend apart "$key: unconstrained here, sign-off $slack"
    continue
  }
  set difference [expr {abs([dict get $measured $key] - $slack)}]
  set largest [expr {max($largest, $difference)}]
  if {$difference > $tolerance} {
    lappend apart "$key: [dict get $measured $key] here, sign-off $slack"
  }
}
dict for {key slack} $measured {
  if {![dict exists $expected $key]} {
    lappend apart "$key: $slack here, unconstrained in sign-off"
  }
}
puts [format "%-5s %-5s endpoints %d, sign-off %d, largest difference %.4f ns, %d apart by more than %.3f ns" \
  $mode $corner [dict size $measured] [dict size $expected] $largest [llength $apart] $tolerance]
foreach item [lrange $apart 0 19] {
  puts "  $item"
}
if {[llength $apart]} {
  lappend failures "[llength $apart] endpoints differ from sign-off"
}

foreach item $failures {
  puts "check_views_sdc: FAIL $mode $corner: $item"
}
if {[llength $failures]} {
  exit 1
}
puts "check_views_sdc: pass $mode $corner ($sdc)"
exit 0
