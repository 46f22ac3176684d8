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
source [file join [file dirname [info script]] top_shift_hold.tcl]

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
  # Hold is repaired in shift mode's view too, with the scan enable free
  # (top_shift_hold.tcl). The margin stays at 10 ps: this repair sees the
  # fallback estimate above, and with 15 ps it put a 166 ps delay cell on
  # axis_tready's fanout that the global route's estimate did not need
  # (80 ps of hold slack left at FF), and setup into the output collector
  # fell to -157.8 ps (run G15). On the AXI inputs that estimate reads hold
  # worse and setup better than the global route's: in G17 and G18 a hold
  # repair at 10 ps put 140 ps delay cells on axi_rid and axi_arready for a
  # 17 ps miss (the global route's estimate left 51 ps of hold slack
  # without them), and setup there fell to -125.9 ps, even with 100 ps of
  # setup margin asked of the repair. The data inputs' hold is repaired at
  # the tree stage, on the estimate that the clock tree was balanced on, and
  # is left out here; the scan enable and the scan hops are repaired.
  # The inputs' buffers are taken out of timing for the repair and put back
  # after it (OpenSTA has no command that takes back an exception).
  proc repair_hold_at_global_route {} {
    set buffers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getIoType] ne "INPUT" || [string match clk_* $name] || $name eq "scan_en"} continue
      foreach iterm [[$bterm getNet] getITerms] {
        lappend buffers [get_cells [[$iterm getInst] getName]]
      }
    }
    puts "Hold repair at global route: [llength $buffers] input buffers left out"
    set_disable_timing $buffers
    shift_hold_view 1
    repair_timing -hold -hold_margin 10
    shift_hold_view 0
    unset_disable_timing $buffers
  }
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_hold_at_global_route

  # Moved and new cells are legalized and every net routed again. Incremental
  # routing crashed here in the router's callback on a moved cell (run K2).
  move_into_bands
  detailed_placement

  # A repeater that stood over a slice is moved into a band and leaves a long
  # wire behind it (wire14848 drove 461 um with 1.46 ns of slew at SS, run
  # V6), so slew and load are repaired once more on the legal places. With a
  # wire length limit of 150 um as well, this repair put 479 buffers on 87
  # nets, and setup at SS fell from -50.8 to -255.3 ps (run G13). The repair
  # itself places its new repeaters over the slices again: in G14 all 54 of
  # them were moved off, and 12 pins broke the slew limit at sign-off (V8).
  # So it runs again until no repeater stands over a slice, four rounds at
  # most. Its margin is 35%, not 20%: this repair sees the placement
  # estimate, and after it the global route's estimate still read 14 pins
  # over the limit by up to 17%, wire14792/A at 374 ps (run G16).
  proc cells_over_slices {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "twc_slice"} { lappend boxes [$inst getBBox] }
    }
    set west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set east [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set top  [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set count 0
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x + [[$inst getMaster] getWidth] <= $west || $x >= $east || $y >= $top} continue
      incr count
    }
    return $count
  }
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    repair_design -slew_margin 35 -cap_margin 20
    set over [cells_over_slices]
    puts "Repair on legal places, round $round: $over cells over the slices"
    move_into_bands
    detailed_placement
    if {$over == 0} break
  }

  # Setup is repaired once more on the legal places: in G14 the worst path
  # (request_left to read_address in the mesh setup unit) stood at -25.5 ps
  # after the first repair and at -57.0 ps after the slew repair and the
  # legalizations. Hold follows, as before, and the cells are legalized.
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0
  repair_hold_at_global_route
  move_into_bands
  detailed_placement
  global_route -congestion_iterations 30 -allow_congestion {*}$route_options \
    -congestion_report_file $congestion_report

  # The data inputs' hold on the global route's own estimate
  # Left out of the hold repairs above, a few of them miss hold on this
  # estimate (G19: axi_rid to mesh_beat_valid at -45.6 ps at SS and -32.9 ps
  # at FF, five endpoints). Each such endpoint gets delay cells right at its
  # pin, none on the nets that it shares, where setup leaves room for them.
  # The cells' delays at SS are the tree's pad delays; at FF they take about
  # 0.55 of them.
  proc endpoint_slacks {file} {
    set slacks [dict create]
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin slack]} {
        dict set slacks $pin $slack
      }
    }
    close $stream
    return $slacks
  }
  estimate_parasitics -global_routing
  set input_ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT" && ![string match clk_* $name] && $name ne "scan_en"} {
      lappend input_ports [get_ports $name]
    }
  }
  set need [dict create]
  foreach {corner scale} {slow 1.0 fast 1.8} {
    report_checks -path_delay min -scenes $corner -from $input_ports -group_path_count 200 \
      -endpoint_path_count 1 -slack_max 0 -format end > $top_dir/7_1_input_hold_$corner.rpt
    dict for {pin slack} [endpoint_slacks $top_dir/7_1_input_hold_$corner.rpt] {
      set delay [expr {$scale * (10.0 - $slack)}]
      if {![dict exists $need $pin] || [dict get $need $pin] < $delay} { dict set need $pin $delay }
    }
  }
  set input_hold_cells 0
  dict for {pin delay} $need {
    set escaped [string map {[ \\[ ] \\]} $pin]
    report_checks -path_delay max -scenes slow -to [get_pins $escaped] -format end > $top_dir/7_1_input_hold_setup.rpt
    set setup [lindex [dict values [endpoint_slacks $top_dir/7_1_input_hold_setup.rpt]] 0]
    if {$setup eq "" || $setup < $delay + 5} {
      puts [format "Input hold: %s needs %.0f ps at SS, setup slack %s ps, left" $pin $delay $setup]
      continue
    }
    set cells {}
    set left $delay
    while {$left > 0} {
      set cell [expr {$left > 50 ? "HB4xp67_ASAP7_75t_L" : ($left > 40 ? "HB3xp67_ASAP7_75t_L" : \
        ($left > 28 ? "HB2xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"))}]
      set left [expr {$left - [dict get {HB4xp67_ASAP7_75t_L 60 HB3xp67_ASAP7_75t_L 50 HB2xp67_ASAP7_75t_L 40 HB1xp67_ASAP7_75t_L 28} $cell]}]
      lappend cells $cell
    }
    set inst_name [regsub {/[^/]+$} $pin {}]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    lassign [$inst getLocation] x y
    foreach cell $cells {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $escaped] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name input_hold_$input_hold_cells -net_name input_hold_$input_hold_cells
      incr input_hold_cells
    }
    puts [format "Input hold: %s, %.0f ps at SS, setup slack %.1f ps: %s" $pin $delay $setup $cells]
  }
  if {$input_hold_cells} {
    detailed_placement
    global_route -congestion_iterations 30 -allow_congestion {*}$route_options \
      -congestion_report_file $congestion_report
  }
  puts "Input hold: $input_hold_cells delay cells"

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

  # Trunk guides
  # The global router laid the M6 of trunk wires 6 and 7 in the gcell rows
  # beside the corridor, where the detailed router stepped them down to M2 and
  # M4 around the rails' via stacks (run N5: 13.7 um of M2 and 24.8 um of M4
  # on clk_trunk_6). Each trunk wire in the band gets new guides: M6 along the
  # corridor's middle gcell row, and M5 upright from each pin's gcell to it.
  set tech      [ord::get_db_tech]
  set grid      [$block getGCellGrid]
  set grid_x    [$grid getGridX]
  set grid_y    [$grid getGridY]
  set slice_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "twc_slice"} {
      set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
    }
  }
  proc gcell_span {lines value} {
    set index [expr {max(0, [lsearch -sorted -integer -bisect $lines $value])}]
    list [lindex $lines $index] [lindex $lines [expr {$index + 1}]]
  }
  lassign [gcell_span $grid_y [expr {$slice_top + round(3 * $dbu)}]] row_y1 row_y2
  proc add_guide {net layer via_layer x1 y1 x2 y2 {term 0}} {
    set tech [ord::get_db_tech]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
      [odb::new_Rect $x1 $y1 $x2 $y2] 0]
    if {$term} { $guide setIsConnectedToTerm 1 }
  }
  set guided 0
  foreach net [$block getNets] {
    if {![string match clk_trunk_* [$net getName]] || [$net getNonDefaultRule] eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 1 }]] < $slice_top} continue
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    set west {}
    set east {}
    foreach pin $pins {
      lassign $pin x y
      lassign [gcell_span $grid_x $x] x1 x2
      lassign [gcell_span $grid_y $y] y1 y2
      add_guide $net M1 M2 $x1 $y1 $x2 $y2 1
      foreach {layer next} {M2 M3 M3 M4 M4 M5} {
        add_guide $net $layer $next $x1 $y1 $x2 $y2
      }
      add_guide $net M5 M5 $x1 [expr {min($y1, $row_y1)}] $x2 [expr {max($y2, $row_y2)}]
      add_guide $net M5 M6 $x1 $row_y1 $x2 $row_y2
      set west [expr {$west eq "" ? $x1 : min($west, $x1)}]
      set east [expr {$east eq "" ? $x2 : max($east, $x2)}]
    }
    add_guide $net M6 M6 $west $row_y1 $east $row_y2
    incr guided
  }
  puts [format "Trunk guides: %d wires along the gcell row %.2f to %.2f um" $guided \
    [expr {$row_y1 / double($dbu)}] [expr {$row_y2 / double($dbu)}]]

  # The technology LEF has no antenna rules and the library no diode, so the
  # check runs and finds nothing to repair.
  check_antennas -report_file $top_dir/7_route_antenna.rpt

  # The pass count is capped so that a stalled hotspot still leaves a
  # database. On D4's placement the passes from the ninth on took 13 to 19
  # minutes each; on N5's, passes five to nine took one to three minutes and
  # left 85 faults, still falling.
  set end_iter [expr {[info exists ::env(TOP_DROUTE_END_ITER)] ? $::env(TOP_DROUTE_END_ITER) : 30}]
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
