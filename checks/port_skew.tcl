# ------------------------------------------------------------------------------
# port_skew.tcl: clock arrival at the top's port registers
# ------------------------------------------------------------------------------

set check_name  port_skew
set flat_mode   func
set flat_corner [expr {[info exists ::env(PORT_SKEW_CORNER)] ? $::env(PORT_SKEW_CORNER) : "SS"}]
set limit_pct   [expr {[info exists ::env(PORT_SKEW_LIMIT_PCT)] ? $::env(PORT_SKEW_LIMIT_PCT) : 5}]

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Registers in the fan-in and fan-out of the data ports, by their clock pins.
# The clock ports are left out. The ports' timed paths (find_timing_paths)
# missed 407 of 965 such registers on V17, among them most of the output
# collector's lane data registers (probe Q14), so the registers are found by
# the netlist's connectivity, through any logic but no register.
# An input that reaches a register only at its asynchronous set or clear (the
# reset ports at the reset synchronizers) gives no port register: signoff
# counts data paths only, and probe Q15 found these four registers (two in
# each clock) to be the whole difference between the two counts.
proc add_register {name} {
  if {[string match *u_slice/* $name]} return
  if {[regexp {/(RESETN|SETN)$} $name]} return
  foreach clock {CLK clk} {
    set pin [get_pins -quiet [regsub {/[^/]+$} $name /$clock]]
    if {$pin ne ""} {
      # A clock gate is no sink of the tree: signoff's measure of the clock
      # arrival at the registers leaves out every clock pin without a launch
      # edge of its own (clock_arrival::active_edge in the SDC helpers), and
      # so does this check.
      if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} return
      dict set ::registers [get_full_name $pin] $pin
      return
    }
  }
}

set registers [dict create]
array set port_registers {input 0 output 0}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match clk_* $name]} continue
  set before [dict size $registers]
  if {[get_property $port direction] eq "input"} {
    foreach pin [get_fanout -from $port -endpoints_only -flat] { add_register [get_full_name $pin] }
    incr port_registers(input) [expr {[dict size $registers] - $before}]
  } else {
    foreach pin [get_fanin -to $port -startpoints_only -flat] { add_register [get_full_name $pin] }
    incr port_registers(output) [expr {[dict size $registers] - $before}]
  }
}
if {![dict size $registers]} { give_up "no port register found" }
puts "Port registers: $port_registers(input) from inputs, $port_registers(output) more to outputs, [dict size $registers] in all"

# ------------------------------------------------------------------------------
# Arrivals against their mean
# ------------------------------------------------------------------------------

# Signoff takes the mean over every register of the clock at this level, so
# the slices' own registers are left out of it.
set means [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  set values {}
  dict for {pin corners} $pins {
    if {[string match *u_slice/* [get_full_name $pin]]} continue
    lappend values [expr {1e12 * [lindex $corners 1]}]
  }
  dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set arrivals [dict create]
dict for {name pin} $registers {
  set found [::clock_arrival::at_vertex [lindex [[lindex $pin 0] vertices] 0] rise]
  dict for {clock times} $found {
    dict lappend arrivals $clock [expr {1e12 * [lindex $times 1]}]
  }
}

set failures {}
puts "Clock arrival at port registers against the mean of the top's registers, $flat_corner in $flat_mode (ps)"
puts [format "%-9s %9s %9s %9s %9s %9s %6s" clock registers min mean max limit over]
foreach clock [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $clock]
  set mean   [dict get $means $clock]
  set period [get_property [get_clocks $clock] period]
  set limit  [expr {$limit_pct / 100.0 * $period}]
  set over   [llength [lmap value $values { expr {abs($value - $mean) > $limit ? 1 : [continue]} }]]
  puts [format "%-9s %9d %9.1f %9.1f %9.1f %9.1f %6d" $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $limit $over]
  if {$over} { lappend failures "$over $clock registers over [format %.1f $limit] ps from their mean" }
}

if {[llength $failures]} {
  puts "$check_name: FAIL [join $failures {, }] at $flat_corner"
  exit 1
}
puts "$check_name: PASS every port register within its limit of the mean at $flat_corner"
