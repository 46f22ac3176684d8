# ------------------------------------------------------------------------------
# top_eco.tcl: last setup and hold misses by threshold swaps
# ------------------------------------------------------------------------------

# The closure stage before this one repairs with new cells and routes their
# nets again. What it leaves is taken here by swaps between the kit's
# threshold flavours, which keep a cell's footprint and pin shapes, so the
# wiring stays as it is and only the GDS changes.

set eco_step $::env(TOP_ECO_STEP)
source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] top_slvt_logic.tcl]
set eco_input [expr {[info exists ::env(TOP_ECO_INPUT)] ? $::env(TOP_ECO_INPUT) : "7_3_closure.odb"}]
read_db $top_dir/[expr {$eco_step eq "report" ? "7_4_eco.odb" : $eco_input}]
read_trunk_views
source $platform_dir/liberty_suppressions.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]
top_settings

# Instance names
# The tap buffers bear their nets' names, and a SPEF read back then gave the
# clock nets parasitics that are not theirs: on the database of run D5 setup
# read -178.3 ps at SS and, with the buffers renamed as the finish does,
# -82.6 ps, which sign-off confirmed (run Q2). They take the finish's suffix
# here already.
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
    incr renamed
  }
}
puts "Instances renamed apart from nets of the same name: $renamed"

# Parasitics
# Extraction drops the router's patches from the database, so it runs in a
# session of its own (TOP_ECO_STEP = extract), after the renamed input is
# written for the trunk's width-scaled rebuild (spef_trunk_width.py, run by
# the make rule), and the swaps read the rebuilt SPEF. The kit's rules give
# the 0.16 um trunk five times its resistance (see top_closure.tcl).
if {$eco_step eq "extract"} {
  write_db $top_dir/7_4_eco_input.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $top_dir/7_4_eco_before.spef
  puts "extraction done after [expr {[clock seconds] - $start}] s"
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/7_4_eco_before_tw.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/ohrid_twc_func.sdc
set_propagated_clock [all_clocks]

# Report
# The swaps change no wire, so the SPEF from before them still holds. Timing
# after the swaps is read in a session of its own (TOP_ECO_STEP = report):
# in the swapping session, with the router's incremental mode open, setup
# read -1,361 ps where a fresh session read -10.6 ps (run Q3).
if {$eco_step eq "report"} {
  stage_summary 7_4_eco
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
      -fields {fanout cap slew} -digits 1 > $top_dir/7_4_eco_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
      -fields {fanout cap slew} -digits 1 > $top_dir/7_4_eco_hold_$corner.rpt
  }
  puts "ECO report done after [expr {[clock seconds] - $start}] s"
  exit
}
stage_summary 7_4_eco_before

# A swap marks the cell's nets for the global router, whose incremental mode
# must be open. It is never closed, because global_route -end_incremental
# routes the marked nets again and drops their detailed wiring.
set_global_routing_layer_adjustment M2-M7 0.10
global_route -start_incremental

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# The next flavour of a cell, one step faster (-1) or slower (+1)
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
  # A flavour needs its layout and its timing view: SLVT flip-flops have no
  # view here (top_slvt_logic.tcl).
  if {[[ord::get_db] findMaster $next] eq "NULL" || ![llength [get_lib_cells -quiet */$next]]} {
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

# The cells of an endpoint's worst path as timing objects, from the launching
# register on, with the delay of each and the endpoint's own cell left out
proc path_cells {endpoint kind} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay $kind] 0]
  set end_cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  set start [get_full_name [get_property $path startpoint]]
  set cells {}
  set names {}
  set last ""
  set started 0
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set time [get_property $point arrival]
    # An input's path begins with the clock tree to its reference pin.
    if {!$started} {
      if {[get_full_name $pin] ne $start} continue
      set started 1
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      set last $time
      continue
    }
    set name [get_full_name $cell]
    if {$name ne $end_cell && $name ni $names} {
      lappend cells [list $cell [expr {$last eq "" ? 0.0 : $time - $last}]]
      lappend names $name
    }
    set last $time
  }
  return $cells
}

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

# Each path short of the margin takes faster flavours (RVT to LVT, LVT to
# SLVT), the cell with the largest delay first, until it meets the margin. A
# swap that does not help, or leaves a hold path through the cell under the
# hold target and worse than before, is undone, and the cell is not tried
# again for that endpoint. A cell that was swapped stays a candidate for the
# next step: counted as tried after its first swap, the crossing's cells
# stopped at LVT, where SLVT gives 5.4 to 8.0 ps each (probe Q11 on X11).
set eco_setup_margin 5
set eco_hold_target  6

# Paths into the slices keep 22 ps more, for the derates that the slice's
# view leaves out (see the setup repair in top_closure.tcl), as setup
# uncertainty on the slices' clock pins, through both rounds of swaps.
set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == twc_slice"] -filter "is_clock"]
set_clock_uncertainty -setup [expr {27 + 22}] $slice_clock_pins

proc worst_hold {} {
  expr {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min])}
}

set setup_swaps 0
set setup_unmended {}
set endpoints {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $eco_setup_margin \
                -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
puts "Setup endpoints under $eco_setup_margin ps: [llength $endpoints]"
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
    set inst   [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set faster [flavour_master $inst -1]
    set before [endpoint_slack $endpoint max]
    set hold_before [output_slack $cell min]
    set worst_hold_before [worst_hold]
    replace_cell $cell $faster
    set after [endpoint_slack $endpoint max]
    set hold  [output_slack $cell min]
    if {$after <= $before || $hold < min($eco_hold_target, $hold_before)
        || [worst_hold] < min($worst_hold_before, 0.0)} {
      replace_cell $cell $master
      lappend tried $name
      continue
    }
    incr setup_swaps
    set mended [expr {$after >= $eco_setup_margin}]
  }
  if {!$mended} {
    lappend setup_unmended [list $endpoint [format %.1f [endpoint_slack $endpoint max]]]
  }
}
puts "Setup swaps: $setup_swaps; endpoints not mended: [llength $setup_unmended]"
foreach entry [lrange $setup_unmended 0 30] { puts "  setup left $entry" }

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# A hold miss is mended by slowing cells of its data path (SLVT to LVT, LVT to
# RVT), from the start of the path, where the setup slack through the cell
# stays above the guard after the swap. A swap that breaks either is undone.
set eco_setup_guard 20

# A swap may not make the worst setup slack of either corner worse where it
# is negative. Slowing launch flops for hold once took a check that the path
# reports did not show to -1,360 ps (run Q3), so the whole design is watched.
proc worst_setup {} {
  expr {min([sta::worst_slack_scene slow max], [sta::worst_slack_scene fast max])}
}

proc endpoint_hold_slack {pin} {
  set path [find_timing_paths -to $pin -path_delay min]
  if {![llength $path]} { return 1e9 }
  return [get_property [lindex $path 0] slack]
}

set hold_swaps 0
set hold_unmended {}
set endpoints {}
foreach scene {fast slow} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $eco_hold_target \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$endpoint ni $endpoints} {
      lappend endpoints $endpoint
    }
  }
}
puts "Hold endpoints under $eco_hold_target ps: [llength $endpoints]"
foreach endpoint $endpoints {
  if {[endpoint_hold_slack $endpoint] >= $eco_hold_target} continue
  set mended 0
  foreach entry [path_cells $endpoint min] {
    set cell [lindex $entry 0]
    set inst [sta::sta_to_db_inst $cell]
    set slower [flavour_master $inst 1]
    if {$slower eq ""} continue
    set master [[$inst getMaster] getName]
    set hold_before [endpoint_hold_slack $endpoint]
    set worst_before [worst_setup]
    replace_cell $cell $slower
    set hold_after  [endpoint_hold_slack $endpoint]
    set setup_after [output_slack $cell max]
    if {$hold_after <= $hold_before || $setup_after < $eco_setup_guard
        || [worst_setup] < min($worst_before, 0.0)} {
      replace_cell $cell $master
      continue
    }
    incr hold_swaps
    if {$hold_after >= $eco_hold_target} {
      set mended 1
      break
    }
  }
  if {!$mended} {
    lappend hold_unmended [list $endpoint [format %.1f [endpoint_hold_slack $endpoint]]]
  }
}
puts "Hold swaps: $hold_swaps; endpoints not mended: [llength $hold_unmended]"
foreach entry [lrange $hold_unmended 0 30] { puts "  hold left $entry" }

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

unset_clock_uncertainty -setup $slice_clock_pins

set swaps 0
foreach inst [$block getInsts] {
  if {[dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
    incr swaps
    puts "Swapped    [$inst getName] [dict get $masters_before [$inst getName]] to [[$inst getMaster] getName]"
  }
}
puts "ECO swaps: $swaps cells, no cell added, moved or removed"

write_db $top_dir/7_4_eco.odb
puts "ECO stage done after [expr {[clock seconds] - $start}] s"
