# ------------------------------------------------------------------------------
# top_route.tcl: global route, repair and detailed route of the top
# ------------------------------------------------------------------------------
# Two sessions, chosen by TOP_ROUTE_STEP: global (6_cts.odb to
# 7_1_global_route.odb), judged before detailed (on to 7_route.odb).

source [file join [file dirname [info script]] top_setup.tcl]
set route_step $::env(TOP_ROUTE_STEP)
read_db $top_dir/[dict get {global 6_cts.odb detailed 7_1_global_route.odb} $route_step]
source $platform_dir/liberty_suppressions.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]

top_settings
clock_wire_rc trunk

# The port budgets' reference register is chosen on wire estimates.
estimate_parasitics [expr {$route_step eq "global" ? "-placement" : "-global_routing"}]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/ohrid_twc_func.sdc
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

  # Tie cells
  # Synthesis shares one tie cell between loads across the die (a TIEHI
  # drives ten SETN pins over 550 um), so each load gets its own.
  foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
    repair_tie_fanout -separation 2 -max_fanout 1 [get_full_name [lindex [get_lib_cells */$cell] 0]]/$port
  }
  move_into_bands
  detailed_placement
  global_connect

  # A tenth of every layer's tracks is kept for the detailed router. With the
  # platform's quarter the north band overflowed in 58,517 gcell edges (M2
  # 27,709, M4 20,276, M6 7,187), with a tenth in 6,990 after three passes.
  # M8 and M9 carry power only.
  set_global_routing_layer_adjustment M2-M7 0.10

  # The trunk's cells stand in the rows beside its corridor, and the global
  # router put much of the trunk's M6 in the gcells of those rows, where the
  # detailed router stepped it down to M2 to M5 around the via stacks: of the
  # 613 um of trunk M6 in the band, 273 um lay in the corridor's gcells (run
  # G9), and clk_trunk_4 took 37 to 66 ps a stage at SS on extraction (D7).
  # M6 is mostly taken from the global router in strips beside the corridor:
  # 459 um then lay in it (G10). Taking M6 there whole put only 304 um in it
  # (G11), so the strips keep a twentieth.
  set slice_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "twc_slice"} {
      set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
    }
  }
  set die_x2 [expr {[[$block getDieArea] xMax] / double($dbu)}]
  foreach {y1 y2} {0.0 2.1 4.1 5.4} {
    set_global_routing_region_adjustment [list 0 [expr {$slice_top / double($dbu) + $y1}] \
      $die_x2 [expr {$slice_top / double($dbu) + $y2}]] -layer M6 -adjustment 0.95
  }

  # The top's critical nets cross the die. The router gives the tenth of the
  # nets with the least slack the upper layers and weighs each layer's
  # resistance: on the tree of run K5 that took setup at SS from -273.3 to
  # -153.8 ps and hold at FF from -38.6 to -5.8 ps, before repair.
  set congestion_report $top_dir/7_1_congestion.rpt
  set route_options {-critical_nets_percentage 10 -resistance_aware}
  global_route -congestion_iterations 30 -allow_congestion -verbose {*}$route_options \
    -congestion_report_file $congestion_report
  set overflow [marker_count $congestion_report]
  puts "global route done after [expr {[clock seconds] - $start}] s, $overflow congested gcells"

  # Congestion map
  # Cells are drawn dimmed under the heat map and nets are hidden.
  save_image -width 1200 \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $top_dir/7_1_congestion.png

  if {$overflow} {
    write_db $top_dir/7_1_global_route_overflow.odb
    error "global route leaves $overflow congested gcells, see $congestion_report"
  }

  # ----------------------------------------------------------------------------
  # Repair on global-route parasitics
  # ----------------------------------------------------------------------------

  estimate_parasitics -global_routing
  stage_summary 7_1_global_route_before_repair

  # On this database repair_design stops with EST-0104 (inconsistent parasitics
  # state) after the global route (run K2). Repair then runs on placement
  # estimates at the top's signal RC, as in placement, and the detailed
  # router's extraction judges the result.
  if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
    puts "repair on global-route parasitics stopped ($message), placement estimates serve"
    set_wire_rc -signal -h_resistance 1.61e-2 -h_capacitance 1.83e-1 -v_resistance 1.59e-2 -v_capacitance 1.59e-1
    estimate_parasitics -placement
    repair_design -slew_margin 20 -cap_margin 20
  }
  repair_timing -setup -setup_margin 0
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin 10

  # Moved and new cells are legalized and every net routed again. Incremental
  # routing crashed here in the router's callback on a moved cell (run K2).
  move_into_bands
  detailed_placement
  global_route -congestion_iterations 30 -allow_congestion {*}$route_options \
    -congestion_report_file $congestion_report
  set overflow [marker_count $congestion_report]
  check_placement -verbose
  global_connect

  write_db $top_dir/7_1_global_route.odb
  estimate_parasitics -global_routing
  stage_summary 7_1_global_route

  # Clock arrivals on the global route's wires, against the tree stage's
  set slice_insertion(slow) [view_insertion $::env(SLICE_LIB_SLOW)]
  set slice_insertion(fast) [view_insertion $::env(SLICE_LIB_FAST)]
  file delete $top_dir/7_1_clock.rpt
  clock_report "Clock tree on global-route estimates" $top_dir/7_1_clock.rpt -global_routing
  puts "Global route overflow: $overflow gcells"
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
      -fields {fanout cap slew} -digits 1 > $top_dir/7_1_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
      -fields {fanout cap slew} -digits 1 > $top_dir/7_1_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_dir/7_1_global_route_drv.rpt
  puts "Run time [expr {[clock seconds] - $start}] s"
  if {$overflow} {
    error "global route after repair leaves $overflow congested gcells"
  }

} else {

  # ----------------------------------------------------------------------------
  # Detailed route
  # ----------------------------------------------------------------------------

  # The technology LEF has no antenna rules and the library no diode, so the
  # check runs and finds nothing to repair.
  check_antennas -report_file $top_dir/7_route_antenna.rpt

  # The pass count is capped so that a stalled hotspot still leaves a
  # database. From the ninth pass on the router works on one core in one
  # corner of the mesh setup region, 13 to 19 minutes a pass, for 30 to 70
  # fewer faults each (run D4: 763 after the ninth pass, 254 after the 15th).
  set end_iter [expr {[info exists ::env(TOP_DROUTE_END_ITER)] ? $::env(TOP_DROUTE_END_ITER) : 8}]
  detailed_route \
    -output_drc $top_dir/7_route_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter $end_iter \
    -verbose 1
  check_antennas -report_file $top_dir/7_route_antenna.rpt
  write_db $top_dir/7_route.odb
  puts "Detailed route violations: [marker_count $top_dir/7_route_drc.rpt]"
  puts "detailed route done after [expr {[clock seconds] - $start}] s"

  # ----------------------------------------------------------------------------
  # Reports
  # ----------------------------------------------------------------------------

  # The router's patches are dropped by extraction, so it follows the database.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  stage_summary 7_route
  puts "Run time [expr {[clock seconds] - $start}] s"
}
