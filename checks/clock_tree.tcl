# ------------------------------------------------------------------------------
# clock_tree.tcl: clock insertion and skew across both levels
# ------------------------------------------------------------------------------

set check_name      clock_tree
set flat_mode       func
set flat_corner     SS
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT_PS)] ? $::env(CLOCK_INSERTION_LIMIT_PS) : 595}]
set skew_limit      [expr {[info exists ::env(CLOCK_SKEW_LIMIT_PS)] ? $::env(CLOCK_SKEW_LIMIT_PS) : 100}]

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# A sink's latency is taken as signoff takes it: the clock arrival at its active
# edge, midway between the early and the late derated path.
proc latency_ps {pin clock} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock]} { return "" }
  return [expr {1e12 * [lindex [dict get $found $clock] 1]}]
}

# Register clock pins of both levels; clock gates are no sinks.
set sinks {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict set sinks $clock [get_full_name $pin] [expr {1e12 * [lindex $corners 1]}]
  }
}

# SRAM clock pins are sinks of clk_core too, but have no register in Liberty.
set srams 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] ne "fakeram_256x64"} continue
  set pin [$cell find_pin clk]
  set latency [latency_ps $pin clk_core]
  if {$latency eq ""} { give_up "clk_core does not reach [get_full_name $pin]" }
  dict set sinks clk_core [get_full_name $pin] $latency
  incr srams
}

foreach clock {clk_core clk_apb} {
  if {![dict exists $sinks $clock]} { give_up "$clock reaches no register" }
}

# ------------------------------------------------------------------------------
# Insertion and skew
# ------------------------------------------------------------------------------

set failures {}
puts "Clock latency at $flat_corner in $flat_mode over every register and SRAM clock pin (ps)"
puts [format "%-9s %7s %9s %9s %9s %9s" clock sinks min mean max skew]
foreach clock {clk_core clk_apb} {
  set values [dict values [dict get $sinks $clock]]
  set least  [tcl::mathfunc::min {*}$values]
  set most   [tcl::mathfunc::max {*}$values]
  set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew   [expr {$most - $least}]
  puts [format "%-9s %7d %9.1f %9.1f %9.1f %9.1f" $clock [llength $values] $least $mean $most $skew]
  if {$most > $insertion_limit} { lappend failures [format "%s insertion %.1f ps" $clock $most] }
  if {$skew > $skew_limit}      { lappend failures [format "%s skew %.1f ps" $clock $skew] }
}
puts "clk_core sinks include $srams SRAM clock pins"

# ------------------------------------------------------------------------------
# Split between the levels
# ------------------------------------------------------------------------------

# The hierarchical pin has no timing vertex, so the top's part is taken at the
# earliest of the cells on the slice's own clk_core net, and holds the wire from
# the pin to that cell.
puts "\nclk_core split by slice (ps): top part to the slice's clock entry, slice part from there"
puts [format "%-20s %9s %9s %9s %9s %7s" slice top "slice min" "slice max" "skew" sinks]
set core_sinks [dict get $sinks clk_core]
foreach slice $slices {
  set name   [get_full_name $slice]
  set entry  [[[$slice find_pin clk_core] term] net]
  set firsts {}
  set pins   [$entry pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load]} { lappend firsts [latency_ps $pin clk_core] }
  }
  $pins finish
  if {![llength $firsts] || "" in $firsts} { give_up "clk_core does not reach the clock entry of $name" }
  set top [tcl::mathfunc::min {*}$firsts]
  set own {}
  dict for {pin latency} $core_sinks {
    if {[string first "$name/" $pin] == 0} { lappend own [expr {$latency - $top}] }
  }
  if {![llength $own]} { give_up "no clk_core sink inside $name" }
  set least [tcl::mathfunc::min {*}$own]
  set most  [tcl::mathfunc::max {*}$own]
  puts [format "%-20s %9.1f %9.1f %9.1f %9.1f %7d" $name $top $least $most [expr {$most - $least}] [llength $own]]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  puts "$check_name: FAIL [join $failures {, }] (insertion at most $insertion_limit, skew at most $skew_limit)"
  exit 1
}
puts "$check_name: PASS insertion at most $insertion_limit ps and skew at most $skew_limit ps on clk_core and clk_apb"
