# ------------------------------------------------------------------------------
# slice_eco.tcl: last setup and hold misses by threshold swaps, no new routing
# ------------------------------------------------------------------------------

# The closure stage leaves a few paths a few picoseconds short on its own
# extraction (run E4: setup -4.0 ps at 9 endpoints, hold -5.3 ps at one scan
# input), and the whole sign-off run read the same figures. Another closure
# round would route the whole slice again (76 minutes). A swap between the
# kit's threshold flavours keeps a cell's footprint and pin shapes, so the
# wiring and the parasitics stay as they are and only the GDS changes.

set slice_input   7_3_clock.odb
# TT is loaded too: sign-off times hold at all three corners, and a swap for
# setup made one scan hop 3.4 ps short at TT alone (run W4).
set slice_corners {SS TT FF}
source [file join [file dirname [info script]] slice_load.tcl]

set block [ord::get_db_block]
set start [clock seconds]

foreach corner $slice_corners {
  read_spef -corner $corner $slice_dir/7_3_clock.spef
}
set ::clock_tree_built 1
read_sdc $repo_root/constraints/twc_slice_func.sdc
set_propagated_clock [all_clocks]
stage_summary 7_4_eco_before

# A swap marks the cell's nets for the global router, whose incremental mode
# must be open (the swap crashed in its callback without it). It is not
# closed: global_route -end_incremental routes the marked nets again and took
# the detailed wiring of all 94 of them (sign-off's routing check, run W4).
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

# Swaps to a faster flavour (RVT to LVT, LVT to SLVT) on the cells of each
# path short of the margin, the cell with the largest delay first, until the
# path meets it. A swap that does not help, or leaves a hold path through the
# cell under the hold target and worse than before, is undone. The margin covers the difference
# between this session's timing and sign-off's (under 0.1 ps on E4).
# repair_timing -sequence vt_swap did the same job but took the detailed
# wiring of 82 nets on the way, so the stage swaps cells itself.
set eco_setup_margin 5
set eco_hold_target  6

proc flavour_master {inst step} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $name -> base flavour]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set next ${base}_ASAP7_75t_[lindex $order $index]
  if {[[ord::get_db] findMaster $next] eq "NULL"} {
    return ""
  }
  return $next
}

proc output_slack {cell kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc endpoint_slack {pin kind} {
  set path [find_timing_paths -to $pin -path_delay $kind]
  if {![llength $path]} { return 1e9 }
  return [get_property [lindex $path 0] slack]
}

# The cells of an endpoint's worst path, as timing objects (their database
# names escape brackets), with the delay of each, the endpoint's cell left out
proc path_cells {endpoint kind} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay $kind] 0]
  set end_cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  set cells {}
  set names {}
  set last ""
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set time [get_property $point arrival]
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name ne $end_cell && $name ni $names && $last ne ""} {
      lappend cells [list $cell [expr {$time - $last}]]
      lappend names $name
    }
    set last $time
  }
  return $cells
}

set period [get_property [get_clocks clk_core] period]
set_max_delay [expr {$period - $conflict_reserve}] -from [conflict_starts]
set setup_swaps 0
set setup_unmended {}
set endpoints {}
foreach path [find_timing_paths -path_delay max -scenes SS -slack_max $eco_setup_margin \
                -group_path_count 500 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach endpoint $endpoints {
  set mended [expr {[endpoint_slack $endpoint max] >= $eco_setup_margin}]
  set tried {}
  while {!$mended} {
    set candidates {}
    foreach entry [path_cells $endpoint max] {
      lassign $entry cell delay
      set name [get_full_name $cell]
      if {$name in $tried} continue
      if {[flavour_master [sta::sta_to_db_inst $cell] -1] eq ""} continue
      lappend candidates [list $cell $delay $name]
    }
    if {![llength $candidates]} break
    lassign [lindex [lsort -real -decreasing -index 1 $candidates] 0] cell delay name
    lappend tried $name
    set inst   [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set faster [flavour_master $inst -1]
    set before [endpoint_slack $endpoint max]
    set hold_before [output_slack $cell min]
    replace_cell $cell $faster
    set after [endpoint_slack $endpoint max]
    set hold  [output_slack $cell min]
    if {$after <= $before || $hold < min($eco_hold_target, $hold_before)} {
      replace_cell $cell $master
      continue
    }
    incr setup_swaps
    set mended [expr {$after >= $eco_setup_margin}]
  }
  if {!$mended} {
    lappend setup_unmended $endpoint
  }
}
unset_path_exceptions -setup -from [conflict_starts]
puts "Setup swaps: $setup_swaps; endpoints not mended: [llength $setup_unmended] $setup_unmended"

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# A hold miss at TT or FF is mended by slowing a cell of its data path: the
# launching flop or a gate after it goes one flavour slower (SLVT to LVT, LVT
# to RVT), first from the start of the path, where the setup slack through
# the cell at SS stays above the guard after the swap. A swap that breaks
# either is undone.
set eco_setup_guard 20

proc slower_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $name -> base flavour]} {
    return ""
  }
  set next [expr {$flavour eq "SL" ? "L" : "R"}]
  if {[[ord::get_db] findMaster ${base}_ASAP7_75t_$next] eq "NULL"} {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}

proc output_setup_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc endpoint_hold_slack {pin} {
  set path [find_timing_paths -to $pin -path_delay min]
  if {![llength $path]} { return 1e9 }
  return [get_property [lindex $path 0] slack]
}

set hold_swaps 0
set hold_unmended {}
# Path objects go stale once a cell changes, so the endpoints are named
# first and each path is found again.
set endpoints {}
foreach scene {TT FF} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $eco_hold_target \
                  -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$endpoint ni $endpoints} {
      lappend endpoints $endpoint
    }
  }
}
foreach endpoint $endpoints {
  if {[endpoint_hold_slack $endpoint] >= $eco_hold_target} continue
  set path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
  # Cells are kept as timing objects: their database names escape brackets.
  set end_cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  set cells {}
  set names {}
  foreach point [get_property $path points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    set name [get_full_name $cell]
    if {$name ne $end_cell && $name ni $names} {
      lappend cells $cell
      lappend names $name
    }
  }
  set mended 0
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    set slower [slower_master $inst]
    if {$slower eq ""} continue
    set master [[$inst getMaster] getName]
    set hold_before [endpoint_hold_slack $endpoint]
    replace_cell $cell $slower
    set hold_after  [endpoint_hold_slack $endpoint]
    set setup_after [output_setup_slack $cell]
    if {$hold_after <= $hold_before || $setup_after < $eco_setup_guard} {
      replace_cell $cell $master
      puts [format "Hold swap undone %-54s %s to %s, hold %.1f to %.1f ps, setup through it %.1f ps" \
        [get_full_name $cell] $master $slower $hold_before $hold_after $setup_after]
      continue
    }
    puts [format "Hold swap  %-60s %s to %s, hold %.1f to %.1f ps, setup through it %.1f ps" \
      [get_full_name $cell] $master $slower $hold_before $hold_after $setup_after]
    incr hold_swaps
    if {$hold_after >= $eco_hold_target} {
      set mended 1
      break
    }
  }
  if {!$mended} {
    lappend hold_unmended $endpoint
  }
}
puts "Hold swaps: $hold_swaps; endpoints not mended: [llength $hold_unmended] $hold_unmended"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set swaps 0
foreach inst [$block getInsts] {
  if {[dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
    incr swaps
    puts "Swapped    [$inst getName] [dict get $masters_before [$inst getName]] to [[$inst getMaster] getName]"
  }
}
puts "ECO swaps: $swaps cells, no cell added, moved or removed"

write_db $slice_dir/7_4_eco.odb
stage_summary 7_4_eco
foreach corner $slice_corners {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $slice_dir/7_4_eco_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $slice_dir/7_4_eco_hold_$corner.rpt
}
puts "ECO stage done after [expr {[clock seconds] - $start}] s"
