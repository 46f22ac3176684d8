# ------------------------------------------------------------------------------
# slice_route.tcl: global route, repair and detailed route
# ------------------------------------------------------------------------------
# Two sessions, chosen by SLICE_ROUTE_STEP: global (6_cts.odb to
# 7_1_global_route.odb), judged before detailed (on to 7_route.odb).

set route_step $::env(SLICE_ROUTE_STEP)
set slice_input [dict get {global 6_cts.odb detailed 7_1_global_route.odb} $route_step]
set slice_corners {SS FF}
source [file join [file dirname [info script]] slice_load.tcl]

# The constraints are read twice, so that the port budgets' reference register
# is chosen on wire estimates, which clock nets get only once the clock is
# propagated.
read_sdc $repo_root/constraints/twc_slice_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $repo_root/constraints/twc_slice_func.sdc
set_propagated_clock [all_clocks]

proc marker_count {file} {
  if {![file exists $file]} { return 0 }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

if {$route_step eq "global"} {

  # ----------------------------------------------------------------------------
  # Global route
  # ----------------------------------------------------------------------------

  # A quarter of every layer's tracks is kept for the detailed router, as in the
  # platform.
  set_global_routing_layer_adjustment M2-M6 0.25

  set congestion_report $slice_dir/7_1_congestion.rpt
  global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $congestion_report
  set overflow [marker_count $congestion_report]

  # Congestion map
  # Cells are drawn dimmed under the heat map and nets are hidden.
  save_image -width 800 \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $slice_dir/7_1_congestion.png

  if {$overflow} {
    write_db $slice_dir/7_1_global_route_overflow.odb
    error "global route leaves $overflow congested gcells, see $congestion_report"
  }

  # ----------------------------------------------------------------------------
  # Repair on global-route parasitics
  # ----------------------------------------------------------------------------

  estimate_parasitics -global_routing
  stage_summary 7_1_global_route_before_repair

  # Legalizing and routing the repaired cells again costs about 15 ps, so
  # repair runs twice.
  set period [get_property [get_clocks clk_core] period]
  foreach round {1 2} {
    set_max_delay [expr {$period - $conflict_reserve}] -from [conflict_starts]
    if {$round == 1} {
      repair_design
    }
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $hold_margin
    unset_path_exceptions -setup -from [conflict_starts]

    # Moved and new cells are legalized and their nets routed again.
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion_report
    estimate_parasitics -global_routing
  }
  set overflow [marker_count $congestion_report]
  check_placement -verbose
  global_connect

  write_db $slice_dir/7_1_global_route.odb
  stage_summary 7_1_global_route
  puts "Global route overflow: $overflow gcells"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $slice_dir/7_1_global_route_drv.rpt
  # The row table's slot clocks cross the central channel at about y = 233 um,
  # where a few gcells keep one vertical track too many (runs R2 and C2). The
  # detailed router keeps a quarter of the tracks and routed such a database
  # clean (run R3), so only a larger overflow stops the flow.
  set overflow_limit 4
  if {$overflow > $overflow_limit} {
    error "global route after repair leaves $overflow congested gcells"
  }

} else {

  # ----------------------------------------------------------------------------
  # Detailed route
  # ----------------------------------------------------------------------------

  # The technology LEF has no antenna rules and the library no diode, so the
  # check runs and finds nothing to repair.
  check_antennas -report_file $slice_dir/7_route_antenna.rpt

  detailed_route \
    -output_drc $slice_dir/7_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
  check_antennas -report_file $slice_dir/7_route_antenna.rpt
  write_db $slice_dir/7_route.odb

  # ----------------------------------------------------------------------------
  # Reports
  # ----------------------------------------------------------------------------

  puts "Detailed route violations: [marker_count $slice_dir/7_route_drc.rpt]"

  # The router's patches are dropped by extraction, so it follows the database.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  stage_summary 7_route
  report_checks -from [conflict_starts] -scenes SS -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $slice_dir/7_route_conflict.rpt
}
