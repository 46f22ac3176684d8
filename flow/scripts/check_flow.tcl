# ------------------------------------------------------------------------------
# check_flow.tcl: constraint, macro and supply checks on a placed slice
# ------------------------------------------------------------------------------
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply pin. CHECK_DB names the database.

set slice_input $::env(CHECK_DB)
source [file join [file dirname [info script]] slice_load.tcl]

set problems 0

# Constraints that match nothing
# OpenSTA only warns (STA-0337 and kin) when a get_* query is empty, so every
# query of the SDC is repeated here with a hook that counts empty results.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command check_flow_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [check_flow_COMMAND {*}$args]
    if {![llength $result] && "-quiet" ni $args} {
      puts "check: COMMAND $args matches nothing"
      incr ::problems
    }
    return $result
  }]
}
foreach mode {func shift} {
  read_sdc $repo_root/constraints/twc_slice_$mode.sdc
}

# Unconstrained endpoints and unclocked registers, under the func constraints
read_sdc $repo_root/constraints/twc_slice_func.sdc
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  if {[string trim $line] eq ""} continue
  puts "check: $line"
  incr problems
}

# Macros
set block [ord::get_db_block]
set die   [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check: macro [$inst getName] is not fixed"
    incr problems
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "check: macro [$inst getName] lies outside the die"
    incr problems
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr problems
    }
  }
}

puts "check: $problems problems"
if {$problems} { exit 1 }
