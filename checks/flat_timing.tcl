# ------------------------------------------------------------------------------
# flat_timing.tcl: setup and hold of both levels linked flat
# ------------------------------------------------------------------------------

set check_name flat_timing
set work_dir   $::env(HIER_WORK)
set min_slack  [expr {[info exists ::env(FLAT_MIN_SLACK_PS)] ? $::env(FLAT_MIN_SLACK_PS) : 0}]
set corners    [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : "SS TT FF"}]
set modes      {func shift}
set path_count 3

# ------------------------------------------------------------------------------
# Sessions, one for each mode and corner
# ------------------------------------------------------------------------------

# Run without FLAT_SESSION, the script starts itself once for every mode and
# corner and judges what the sessions print.
if {![info exists ::env(FLAT_SESSION)]} {
  set sta     [expr {[info exists ::env(STA)] ? $::env(STA) : "sta"}]
  set threads [expr {[info exists ::env(HIER_THREADS)] ? $::env(HIER_THREADS) : 3}]
  file mkdir $work_dir
  set rows     {}
  set crossing {}
  set failures {}
  # FLAT_JOBS sessions run side by side (one by default); each writes its own
  # log, and the logs are judged in order once all have ended.
  set jobs [expr {[info exists ::env(FLAT_JOBS)] ? max(1, $::env(FLAT_JOBS)) : 1}]
  set running {}
  foreach corner $corners {
    foreach mode $modes {
      if {[llength $running] >= $jobs} {
        catch {close [lindex $running 0]}
        set running [lrange $running 1 end]
      }
      set ::env(FLAT_SESSION) "$mode $corner"
      set log $work_dir/flat_timing_${mode}_$corner.log
      file delete $log
      lappend running [open "|[list $sta -no_init -no_splash -threads $threads -exit [info script]] >& [list $log]" w]
    }
  }
  foreach channel $running { catch {close $channel} }
  unset ::env(FLAT_SESSION)
  foreach corner $corners {
    foreach mode $modes {
      set log $work_dir/flat_timing_${mode}_$corner.log
      if {![file exists $log]} {
        puts "$check_name: FAIL $mode $corner: the session left no log"
        exit 1
      }
      set handle [open $log]
      set text [read $handle]
      close $handle
      if {[regexp -line {^flat_timing: FAIL (.*)$} $text -> reason]} {
        puts "$check_name: FAIL $mode $corner: $reason"
        exit 1
      }
      set found 0
      foreach {line check wns tns count worst} [regexp -all -inline -line \
          {^RESULT \S+ \S+ (\S+) (\S+) (\S+) (\S+) (\S+)$} $text] {
        lappend rows [list $mode $corner $check $wns $tns $count $worst]
        if {$wns < $min_slack} { lappend failures "$check $mode $corner $wns ps" }
        incr found
      }
      foreach {line body} [regexp -all -inline -line {^CROSSING \S+ \S+ (.*)$} $text] {
        lappend crossing "$mode $corner $body"
      }
      if {$found != 2} {
        puts "$check_name: FAIL $mode $corner: the session gave no slack, see $log"
        exit 1
      }
    }
  }

  # Table
  puts [format "%-6s %-6s %-6s %10s %12s %9s %14s" mode corner check "WNS ps" "TNS ps" negative "crossing ps"]
  foreach row $rows {
    puts [format "%-6s %-6s %-6s %10s %12s %9s %14s" {*}$row]
  }
  puts "\nWorst paths across a slice boundary (mode corner check slack ps: start -> end)"
  foreach line $crossing { puts "  $line" }

  if {[llength $failures]} {
    puts "$check_name: FAIL [llength $failures] checks below $min_slack ps slack: [join $failures {, }]"
    exit 1
  }
  puts "$check_name: PASS setup and hold at least $min_slack ps in [join $modes { and }] at [join $corners { and }]"
  exit 0
}

# ------------------------------------------------------------------------------
# One session
# ------------------------------------------------------------------------------

lassign $::env(FLAT_SESSION) flat_mode flat_corner
source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

# Every pin of a slice instance is on the boundary.
set boundary [get_pins -of_objects $slices]

foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  if {$wns > 1e20} { give_up "$check in $flat_mode at $flat_corner has no timed path" }
  set failing [sta::endpoint_violation_count $side]
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count $path_count \
              -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 [expr {$path_count - 1}]]
  set worst none
  if {[llength $ends]} { set worst [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]] }
  puts [format "RESULT %s %s %s %.1f %.1f %d %s" $flat_mode $flat_corner $check $wns $tns $failing $worst]
  foreach end $ends {
    set start [[[$end path] start_path] pin]
    puts [format "CROSSING %s %s %s %.1f: %s -> %s" $flat_mode $flat_corner $check [sta::time_sta_ui [$end slack]] \
            [get_full_name $start] [get_full_name [$end pin]]]
  }
  report_checks -path_delay $side -through $boundary -group_path_count $path_count \
    -fields {slew capacitance fanout} -digits 1 > $scratch/crossing_$check.rpt
}
