# ------------------------------------------------------------------------------
# top_closure.tcl: timing ECO on the routed top
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] top_setup.tcl]
read_db $top_dir/7_2_route_repair.odb
read_trunk_views
source $platform_dir/liberty_suppressions.tcl
set closure_script [file normalize [info script]]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]
top_settings

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

proc marker_count {file} {
  if {![file exists $file]} { return 0 }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# The tap buffers bear their nets' names, which gave the clock nets wrong
# parasitics from a SPEF read back (run Q2), so they take the finish's suffix.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
  }
}

# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
proc extract_spef {name} {
  global platform_dir top_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $top_dir/$name.spef
}
proc read_routed_timing {name} {
  global top_dir
  foreach corner {slow fast} {
    read_spef -corner $corner $top_dir/$name.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/constraints/ohrid_twc_func.sdc
  set_propagated_clock [all_clocks]
}

# Routed parasitics of the input
# Extraction drops the router's patches from every wire, so the input is
# extracted by a session of its own, as in the slice's closure stage.
if {[info exists ::env(TOP_CLOSURE_EXTRACT)]} {
  extract_spef 7_3_closure_before
  exit
}
exec env TOP_CLOSURE_EXTRACT=1 openroad -no_init -threads $::env(THREADS) -exit $closure_script \
  >@ stdout 2>@ stderr

# Cell placement and pin connections, to find what the ECO changed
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

read_routed_timing 7_3_closure_before
stage_summary 7_3_closure_before
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $top_dir/7_3_closure_before_drv.rpt
puts "Routed timing read after [elapsed]"

# Global routing follows the edits from here on, with the route stage's
# layer reserve.
set_global_routing_layer_adjustment M2-M7 0.10
global_route -start_incremental
set before [design_state $block]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Slew and load first, with the scan enable released from its case analysis
# as in the clock-tree stage, then hold with the delay cells. Setup is left to
# the threshold swaps of the next stage, which need no new wires.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -setup_margin 0
puts "Repair done after [elapsed]"

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# New cells over a slice move to the nearest band first, and only new and
# resized cells may move.
move_into_bands

set locked {}
dict for {name state} [dict get $before cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# A net is routed again when one of its pins was connected, disconnected or
# moved, or belongs to a cell that was added, resized or moved.
set after [design_state $block]
set changed_nets [dict create]
set inserted 0
set resized  0
dict for {name state} [dict get $after cells] {
  if {![dict exists $before cells $name]} {
    incr inserted
  } elseif {[dict get $before cells $name] eq $state} {
    continue
  } elseif {[lindex [dict get $before cells $name] 0] ne [lindex $state 0]} {
    incr resized
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
set removed 0
dict for {name state} [dict get $before cells] {
  if {![dict exists $after cells $name]} {
    incr removed
  }
}
dict for {pin net} [dict get $before pins] {
  if {![dict exists $after pins $pin] || [dict get $after pins $pin] ne $net} {
    dict set changed_nets $net 1
  }
}
dict for {pin net} [dict get $after pins] {
  if {![dict exists $before pins $pin] || [dict get $before pins $pin] ne $net} {
    dict set changed_nets $net 1
  }
}

set unrouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr unrouted
}
puts [format "ECO cells             %d inserted, %d resized, %d removed, %d nets to route" \
  $inserted $resized $removed $unrouted]

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

set congestion_report $top_dir/7_3_closure_congestion.rpt
global_route -end_incremental -congestion_report_file $congestion_report
puts "Global route overflow: [marker_count $congestion_report] gcells after [elapsed]"

# The router can stop on a pin without an access point (DRT-1231), named only
# in its log. The nets of the cells within 2 um of the pin's cell lose their
# wires too, and the router runs again. Routing the whole top again instead
# left 9,221 faults after five passes (run Z1).
proc find_named {kind name} {
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} { return $object }
  }
  return "NULL"
}
set bin [expr {5 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend bins $bx,$by $inst
    }
  }
}
proc neighbour_nets {inst} {
  set box [$inst getBBox]
  set reach [expr {2 * $::dbu}]
  set found {}
  for {set bx [expr {([$box xMin] - $reach) / $::bin}]} {$bx <= ([$box xMax] + $reach) / $::bin} {incr bx} {
    for {set by [expr {([$box yMin] - $reach) / $::bin}]} {$by <= ([$box yMax] + $reach) / $::bin} {incr by} {
      if {![dict exists $::bins $bx,$by]} continue
      foreach other [dict get $::bins $bx,$by] {
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
          set type [$net getSigType]
          if {$type eq "POWER" || $type eq "GROUND"} continue
          lappend found $net
        }
      }
    }
  }
  return [lsort -unique $found]
}

# tee takes the command as a list: in braces, its variables were passed
# unsubstituted. The pass count is capped as in the route stage.
set end_iter [expr {[info exists ::env(TOP_DROUTE_END_ITER)] ? $::env(TOP_DROUTE_END_ITER) : 8}]
check_antennas -report_file $top_dir/7_3_closure_antenna.rpt
set drc_report $top_dir/7_3_closure_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  set route_log $top_dir/7_3_closure_route_$attempt.log
  set failed [catch {
    tee -file $route_log [list detailed_route \
        -output_drc $drc_report \
        -drc_report_iter_step 5 \
        -droute_end_iter $end_iter \
        -verbose 1]
  } message]
  if {!$failed} break
  if {$attempt == 4 || ![string match *1231* $message]} {
    error $message
  }
  set stream [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  set freed 0
  foreach {line word} $pins {
    set iterm [find_named ITerm $word]
    if {$iterm eq "NULL"} continue
    foreach net [neighbour_nets [$iterm getInst]] {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "Pin access failed on [expr {[llength $pins] / 2}] pins: $freed more nets lose their wires (attempt $attempt)"
  if {!$freed} {
    error "pin access failed on pins whose neighbours have no wire left: $message"
  }
}
check_antennas -report_file $top_dir/7_3_closure_antenna.rpt
set violations [marker_count $drc_report]
puts "Detailed route violations: $violations after [elapsed]"

write_db $top_dir/7_3_closure.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

extract_spef 7_3_closure
read_routed_timing 7_3_closure
stage_summary 7_3_closure
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $top_dir/7_3_closure_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $top_dir/7_3_closure_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $top_dir/7_3_closure_drv.rpt
puts [format "ECO cells             %d inserted, %d resized, %d removed" $inserted $resized $removed]
puts "Closure stage done after [elapsed]"
