# ------------------------------------------------------------------------------
# slice_closure.tcl: scan enable buffering and timing ECO after route
# ------------------------------------------------------------------------------

set slice_input   7_route.odb
set slice_corners {SS FF}
set closure_script [file normalize [info script]]
source [file join [file dirname [info script]] slice_load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]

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

# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
proc extract_spef {name} {
  global platform_dir slice_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $slice_dir/$name.spef
}
proc read_routed_timing {name} {
  global slice_dir slice_corners repo_root
  foreach corner $slice_corners {
    read_spef -corner $corner $slice_dir/$name.spef
  }
  set ::clock_tree_built 1
  read_sdc $repo_root/constraints/twc_slice_func.sdc
  set_propagated_clock [all_clocks]
}

# Routed parasitics of the input
# Extraction drops the router's patches from every wire, and the incremental
# route then finds hundreds of thousands of violations on untouched nets. The
# input is therefore extracted by a session of its own.
if {[info exists ::env(SLICE_CLOSURE_EXTRACT)]} {
  extract_spef 7_3_closure_before
  exit
}
exec env SLICE_CLOSURE_EXTRACT=1 openroad -no_init -threads $::env(THREADS) -exit $closure_script \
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
  > $slice_dir/7_3_closure_before_drv.rpt
puts "Routed timing read after [elapsed]"

# Global routing follows the edits from here on, as in the global route stage.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental
set before [design_state $block]

# ------------------------------------------------------------------------------
# SRAM clock feeds
# ------------------------------------------------------------------------------

# The clock-tree stage feeds each SRAM from the free-running net whose arrival
# best meets its aim, with a buffer beside that net's driver and one beside
# the clock pin. Its wire model of 0.15 ps a um held to about 100 um; on run
# R5's extraction the 248 um feed of SRAM 5 had 361 ps of slew at the pin-side
# buffer and clocked the SRAM at 384 ps, 100 ps after the other banks. A feed
# longer than 120 um gets repeaters that split it into equal segments, placed
# along the wire's path: upright from the driver-side buffer first, in the
# channel between the SRAM columns, then across to the pin-side buffer.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
set feed_segment 120
set feed_repeaters 0
for {set index 0} {[$block findInst clkbuf_sram_${index}_0] ne "NULL"} {incr index} {
  set source [$block findInst clkbuf_sram_${index}_0]
  set target [$block findInst clkbuf_sram_${index}_1]
  lassign [$source getLocation] x0 y0
  lassign [$target getLocation] x1 y1
  set upright [expr {abs($y1 - $y0)}]
  set length  [expr {$upright + abs($x1 - $x0)}]
  set segments [expr {int(ceil(double($length) / $dbu / $feed_segment))}]
  if {$segments < 2} continue
  set feed [[$target findITerm A] getNet]
  set net  $feed
  for {set k 1} {$k < $segments} {incr k} {
    set along [expr {$length * $k / $segments}]
    if {$along <= $upright} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $upright)}]
      set y $y1
    }
    set out [clock_net clknet_sram_${index}_r$k]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] \
      clkbuf_sram_${index}_r$k]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $out
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set net $out
    incr feed_repeaters
  }
  [$target findITerm A] disconnect
  [$target findITerm A] connect $net
  puts [format "SRAM clock feed %d: %.1f um, %d repeaters" $index \
    [expr {double($length) / $dbu}] [expr {$segments - 1}]]
}
puts "SRAM clock feed repeaters: $feed_repeaters"

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# A database whose scan enable was left unbuffered gets clusters of up to 100
# SE pins in 20 um bins, each with a BUFx4f at its centre.
set enable_cell  BUFx4f_ASAP7_75t_R
set enable_bin   20
set enable_limit 100


# The clock-tree stage now builds this tree, and the port then drives one
# buffer. The clusters are made only for a database without it.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_buffers {}
set trunk_buffers {}
if {[llength [$enable_net getITerms]] > $enable_limit} {
  set enable_buffers [buffer_clusters $enable_net $enable_bin $enable_limit $enable_cell scan_enable]

  # Trunk
  # Some 80 cluster buffers and a wire over the whole slice would still exceed
  # the port's driver, so they are grouped again in bins of a quarter of the
  # slice height, and the port drives eight trunk buffers.
  set core       [$block getCoreArea]
  set trunk_bin  [expr {int(ceil(double([$core dy]) / $dbu / 4))}]
  set trunk_buffers [buffer_clusters $enable_net $trunk_bin $enable_limit $enable_cell scan_enable_trunk]
}

# The trunk from the port buffer crosses the slice, about 770 ps of slew on
# placement estimates. The functional SDC's case analysis makes repair pass
# over the scan enable, so it is released for repair_design, which then
# buffers the trunk.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

set worst_fanout 0
foreach buffer [concat $enable_buffers $trunk_buffers] {
  set fanout [expr {[llength [[[$buffer findITerm Y] getNet] getITerms]] - 1}]
  set worst_fanout [expr {max($worst_fanout, $fanout)}]
}
set port_fanout [llength [$enable_net getITerms]]
puts [format "Scan enable buffers   %d in clusters, %d in the trunk, worst fanout %d, port fanout %d" \
  [llength $enable_buffers] [llength $trunk_buffers] $worst_fanout $port_fanout]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# New and changed nets have no parasitics until the next extraction, so setup
# is repaired to a small margin. The conflict check keeps its reserve through
# a path delay limit, as in the global route stage. Sizing is tried first,
# because it leaves the routed nets in place.
set setup_margin 5
set period [get_property [get_clocks clk_core] period]
set_max_delay [expr {$period - $conflict_reserve}] -from [conflict_starts]
repair_timing -setup -setup_margin $setup_margin \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
if {[sta::time_sta_ui [sta::worst_slack_scene SS max]] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -setup -from [conflict_starts]
puts "Repair done after [elapsed]"

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Only new and resized cells may move.
set locked {}
dict for {name state} [dict get $before cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# New cells keep a site clear on each side. Hold buffers set against
# untouched flops took the pin access of their SI and D pins, and the router
# stopped on them in its second pass (DRT-1231, run E2).
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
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

set congestion_report $slice_dir/7_3_closure_congestion.rpt
global_route -end_incremental -congestion_report_file $congestion_report
puts "Global route overflow: [marker_count $congestion_report] gcells after [elapsed]"

# The whole slice is routed again on the guides. The incremental route of
# runs E2 and E3 (about 950 nets) ran 40 minutes into its second pass and then
# stopped on pins without an access point (DRT-1231) of nets that the ECO had
# rerouted, so that no wire was left to take away; the full route of run R5
# took 76 minutes and was clean.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "Signal wires taken away: $destroyed nets"

# tee takes the command as a list: in braces, its variables were passed
# unsubstituted, and run E4's fault report went to a file named $drc_report.
#
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch. The pin is named only in the router's log, which
# is kept for that; the named nets lose their wires too, and the router runs
# again. The error itself carries only its code (run R5's closure).
check_antennas -report_file $slice_dir/7_3_closure_antenna.rpt
set drc_report $slice_dir/7_3_closure_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  set route_log $slice_dir/7_3_closure_route_$attempt.log
  set failed [catch {
    tee -file $route_log [list detailed_route \
        -output_drc $drc_report \
        -drc_report_iter_step 5 \
        -verbose 1]
  } message]
  if {!$failed} break
  set stream [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  set access_nets {}
  foreach {line word} $pins {
    set word [string map {\\ {}} $word]
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend access_nets $net
    }
  }
  if {$attempt == 3 || ![string match *1231* $message]} {
    error $message
  }
  foreach net $access_nets {
    puts "Pin access failed on [$net getName], which is routed again"
    odb::dbWire_destroy [$net getWire]
  }

  # A pin whose net the ECO rerouted has no wire left to take away (run E2).
  # Every signal wire then goes, and the router routes the whole block again
  # on the global route's guides.
  if {![llength $access_nets]} {
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    puts "Pin access failed on a rerouted net: $destroyed nets are routed again"
  }
}
check_antennas -report_file $slice_dir/7_3_closure_antenna.rpt
set violations [marker_count $drc_report]
puts "Detailed route violations: $violations after [elapsed]"

write_db $slice_dir/7_3_closure.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

extract_spef 7_3_closure
read_routed_timing 7_3_closure
stage_summary 7_3_closure
report_checks -from [conflict_starts] -scenes SS -path_delay max -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $slice_dir/7_3_closure_conflict.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $slice_dir/7_3_closure_drv.rpt
puts [format "ECO cells             %d inserted, %d resized, %d removed" $inserted $resized $removed]
puts "Closure stage done after [elapsed]"
