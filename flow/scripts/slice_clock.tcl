# ------------------------------------------------------------------------------
# slice_clock.tcl: clock leaves too long for the clock slew limit, split
# ------------------------------------------------------------------------------

# The tree stage clusters the registers of a gated clock with few sinks on one
# leaf, however far apart they lie. On L2's slice two leaves ran 134 and 139 um
# of M2 and M3, and sign-off's clock slew at TT read 98.2 ps at the farthest
# register against 60 ps. Here each register clock pin over the limit on the
# closure's extraction at TT moves to a sibling leaf of the same parent whose
# driver lies much nearer, or else to a copy of its own leaf buffer, placed
# among those pins and driven by the same parent net. The slice is then
# routed again on its guides. The threshold swaps that follow (slice_eco.tcl)
# time the result at all three corners.
#
# The input's parasitics come from the closure's SPEF: an extraction in this
# session before the route would drop the router's patches from every wire,
# and the router then finds hundreds of thousands of violations on untouched
# nets (see slice_closure.tcl).

set slice_input   7_3_closure.odb
# FF is loaded beside TT for the stage's summary, which names its scenes; a
# register clock pin's slew_max is then the larger of the two, TT's.
set slice_corners {TT FF}
source [file join [file dirname [info script]] slice_load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]

proc elapsed {} { return "[expr {[clock seconds] - $::start}] s" }

proc marker_count {file} {
  if {![file exists $file]} { return 0 }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

proc read_timing {spef} {
  global repo_root slice_corners
  foreach corner $slice_corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $repo_root/constraints/twc_slice_func.sdc
  set_propagated_clock [all_clocks]
}

# Register clock pins with their slew (ps, the property's user unit), worst first
proc clock_pin_slews {} {
  set result {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend result [list [get_full_name $pin] [get_property $pin slew_max]]
  }
  return [lsort -real -decreasing -index 1 $result]
}

# 2 ps under sign-off's 60 ps at TT. A pin moves to a sibling leaf whose
# driver lies at least 10 um nearer and within 35 um; a pin farther than the
# tree's 40 um cluster diameter from its own driver otherwise gets a copy of
# the leaf buffer. A nearer pin stays: it gains from the far pins leaving its
# leaf, and the report at the end shows it.
set slew_limit     58
set sibling_reach  35
set sibling_gain   10
set copy_distance  40

read_timing $slice_dir/7_3_closure.spef
set slews [clock_pin_slews]
puts [format "Clock pin slew at TT before: %.1f ps at %s" [lindex $slews 0 1] [lindex $slews 0 0]]

# ------------------------------------------------------------------------------
# Pins over the limit
# ------------------------------------------------------------------------------

proc distance {iterm inst} {
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {(abs($x - $cx) + abs($y - $cy)) / double($::dbu)}]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

set groups [dict create]
foreach entry $slews {
  lassign $entry name slew
  if {$slew <= $slew_limit} break
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {$iterm eq "NULL" || $iterm eq ""} { error "no pin $name in the database" }
  dict lappend groups [[$iterm getNet] getName] $iterm
  puts [format "  over: %-60s %.1f ps on %s" $name $slew [[$iterm getNet] getName]]
}
# A leaf split serves a few far pins. Many pins over the limit mean a tree
# that needs building again, not this stage.
set over [tcl::mathop::+ 0 {*}[lmap {net iterms} $groups {llength $iterms}]]
if {$over > 20} {
  error "$over clock pins over $slew_limit ps at TT: more than leaf splits can mend"
}
if {![dict size $groups]} {
  write_db $slice_dir/7_3_clock.odb
  file copy -force $slice_dir/7_3_closure.spef $slice_dir/7_3_clock.spef
  puts "No clock pin over $slew_limit ps: 7_3_clock.odb is the input unchanged"
  exit
}

# Cell placement and pin connections, to find what changed
proc design_state {block} {
  set cells [dict create]
  set pins  [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set pins $name/[[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [dict create cells $cells pins $pins]
}

# Global routing follows the edits from here on.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental
set before [design_state $block]

# ------------------------------------------------------------------------------
# New leaves
# ------------------------------------------------------------------------------

set moves 0
set copies 0
dict for {net_name iterms} $groups {
  set net    [$block findNet $net_name]
  set leaf   [driver_inst $net]
  set parent [[$leaf findITerm A] getNet]
  set rest {}

  # A sibling leaf much nearer than the own one takes the pin.
  foreach iterm $iterms {
    set own [distance $iterm $leaf]
    set best ""
    set best_distance [expr {min($own - $sibling_gain, $sibling_reach)}]
    foreach sink [$parent getITerms] {
      if {![$sink isInputSignal]} continue
      set sibling [$sink getInst]
      if {$sibling eq $leaf || ![string match BUF* [[$sibling getMaster] getName]]} continue
      set sibling_net [[$sibling findITerm Y] getNet]
      if {$sibling_net eq "NULL"} continue
      set reach [distance $iterm $sibling]
      if {$reach < $best_distance} {
        set best $sibling_net
        set best_distance $reach
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      incr moves
      puts [format "  %s: to sibling %s, %.1f um from its driver (was %.1f)" \
        [[$iterm getInst] getName] [$best getName] $best_distance $own]
    } elseif {$own > $copy_distance} {
      lappend rest $iterm
    }
  }
  if {![llength $rest]} continue

  # The others get a copy of the leaf buffer in their midst.
  set sum_x 0
  set sum_y 0
  foreach iterm $rest {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $rest]}]
  set y [expr {$sum_y / [llength $rest]}]
  incr copies
  set copy [odb::dbInst_create $block [$leaf getMaster] "clkbuf_split_${copies}_[$leaf getName]"]
  set copy_net [odb::dbNet_create $block "clknet_split_${copies}_$net_name"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $copy_net
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach iterm $rest {
    $iterm disconnect
    $iterm connect $copy_net
  }
  puts [format "  %s at (%.1f, %.1f) um takes %d pins of %s" [$copy getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $rest] $net_name]
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Only the new buffers may move, with a site clear on each side, as in the
# closure stage (pin access of the neighbours' pins).
set locked {}
dict for {name state} [dict get $before cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# A net is routed again when one of its pins was connected, disconnected or
# moved, or belongs to a cell that was added or moved.
set after [design_state $block]
set changed_nets [dict create]
dict for {name state} [dict get $after cells] {
  if {[dict exists $before cells $name] && [dict get $before cells $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
foreach {from to} [list $before $after $after $before] {
  dict for {pin net} [dict get $from pins] {
    if {![dict exists $to pins $pin] || [dict get $to pins $pin] ne $net} {
      dict set changed_nets $net 1
    }
  }
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts [format "Pins to siblings: %d; leaf copies: %d; nets to route again: %d after %s" \
  $moves $copies [dict size $changed_nets] [elapsed]]

# ------------------------------------------------------------------------------
# Route again
# ------------------------------------------------------------------------------

set congestion_report $slice_dir/7_3_clock_congestion.rpt
global_route -end_incremental -congestion_report_file $congestion_report
puts "Global route overflow: [marker_count $congestion_report] gcells after [elapsed]"

# The whole slice is then routed again on the guides, as in the closure
# stage. Routed incrementally, around the changed nets only, the router went
# over every part of the slice against the kept wiring (35 minutes for its
# first pass) and stopped on pins without an access point of nets
# that the split had not touched (DRT-1231): first the SE pin of a scan flop,
# then, with the scan enable nets routed afresh, the SI pin of another.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "Signal wires taken away: $destroyed nets"

# The router can still stop on a pin without an access point (DRT-1231),
# named only in its log; that pin's net loses its wire, and the router runs
# again (as in the closure stage).
set drc_report $slice_dir/7_3_clock_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  set route_log $slice_dir/7_3_clock_route_$attempt.log
  set failed [catch {
    tee -file $route_log [list detailed_route \
        -output_drc $drc_report \
        -drc_report_iter_step 5 \
        -verbose 1]
  } message]
  if {!$failed} break
  if {$attempt == 3 || ![string match *1231* $message]} {
    error $message
  }
  set stream [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  set freed 0
  foreach {line word} $pins {
    set iterm [$block findITerm $word]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $word]]
    }
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "Pin access failed on [expr {[llength $pins] / 2}] pins: $freed nets lose their wires (attempt $attempt)"
  if {!$freed} {
    error "pin access failed on pins whose nets have no wire left: $message"
  }
}
set violations [marker_count $drc_report]
puts "Detailed route violations: $violations after [elapsed]"
check_antennas -report_file $slice_dir/7_3_clock_antenna.rpt
if {$violations} {
  error "the clock leaves' route left $violations violations ($drc_report)"
}

# Written ahead of extraction, which drops the router's patches
write_db $slice_dir/7_3_clock.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $slice_dir/7_3_clock.spef
read_timing $slice_dir/7_3_clock.spef
set slews [clock_pin_slews]
puts [format "Clock pin slew at TT after: %.1f ps at %s" [lindex $slews 0 1] [lindex $slews 0 0]]
set stream [open $slice_dir/7_3_clock_slew.rpt w]
foreach entry [lrange $slews 0 19] {
  puts $stream [format "%-64s %6.1f ps" {*}$entry]
}
close $stream
stage_summary 7_3_clock
puts "Clock leaf stage done after [elapsed]"
