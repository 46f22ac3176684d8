# ------------------------------------------------------------------------------
# top_place.tcl: placement, repair and placed timing of the top level
# ------------------------------------------------------------------------------

# Two sessions, chosen by TOP_PLACE_STEP: global (4_scan.odb to
# 5_1_global_place.odb, with the chains stitched), then repair (on to
# 5_place.odb).
set place_step $::env(TOP_PLACE_STEP)
source [file join [file dirname [info script]] top_setup.tcl]
read_db $top_dir/[dict get {global 4_scan.odb repair 5_1_global_place.odb} $place_step]
source $platform_dir/liberty_suppressions.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]

set_parasitics

# The top's critical nets cross the die, and the global router takes them to
# M4 and M6 along the north band and M5 and M7 down the bands. Signal wires are
# estimated at the mean of those layers (16 ohm/um) instead of the platform's
# 32 ohm/um, which gave up to 300 ps on each 250 um stretch of the pair path.
set_wire_rc -signal -h_resistance 1.61e-2 -h_capacitance 1.83e-1 -v_resistance 1.59e-2 -v_capacitance 1.59e-1
set_routing_layers -signal M2-M7 -clock M4-M7
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DHL* DLL*} {
  set_dont_use [get_lib_cells */$pattern]
}

read_sdc $::env(PROJECT_DIR)/constraints/ohrid_twc_func.sdc

if {$place_step eq "global"} {

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Timing-driven placement keeps no resizer change, so that the netlist that the
# chains are stitched on is still the synthesized one.
# The scan enable's net has 12,500 loads, and the placer's trial buffering of
# it took ten minutes at each timing-driven step. It is left out of that
# buffering and buffered after placement.

# Placement is routability-driven as well: the detailed route of run D3
# stalled at about 280 faults, nearly all in one corner of the mesh setup
# region near (210, 305) um, which timing-driven placement alone had packed.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density 0.60 \
  -pad_left 1 -pad_right 1
unset_dont_touch [get_nets scan_en]
puts "global placement done after [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------------------
# Cells moved before the chains are stitched
# ------------------------------------------------------------------------------

# Scan paths are timed in functional mode too, so a cell that moves far after
# stitching leaves a long hop behind (-238 ps from the stream port enable to
# its chain neighbour in the west, run G4). The moves below are made first.

# The stream port's enable register serves only the output collector's lane
# FIFOs and axis_tvalid in the east band, but global placement left it near
# its reset pin in the west, 600 um away (-263 ps at axis_tvalid, run T8). It
# moves, with the inverters and buffers right behind it, to the centroid of
# the loads that they reach.
proc move_to_loads {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  set movers [list $inst]
  set sum_x 0
  set sum_y 0
  set count 0
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          if {$cell eq $driver || ![$load isInputSignal]} continue
          if {[regexp {^(INV|BUF)x} [[$cell getMaster] getName]] && [llength $movers] < 8} {
            lappend movers $cell
            lappend next $cell
            continue
          }
          lassign [$cell getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    set front $next
  }
  if {!$count} { error "$inst_name drives no load" }

  # A flop with an asynchronous clear has its own scan multiplexer in front,
  # which moves with it (run T11 left the stream port enable's in the west).
  set scan_mux [$::block findInst "${inst_name}_scan_mux"]
  if {$scan_mux ne "NULL"} { lappend movers $scan_mux }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  foreach cell $movers { $cell setLocation $x $y }
  puts [format "move_to_loads: %s and %d more to (%.1f, %.1f) um, %d loads" $inst_name \
    [expr {[llength $movers] - 1}] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $count]
}
move_to_loads {u_stream_port_enable.enable$_DFF_PN0_}

# Each leaf stage of the core reset serves one unit, but global placement can
# leave it far from that unit: the output collector's stood some 300 um of
# wire away from its credit registers (-381 ps after the tree, run K4). Every
# leaf stage moves to its loads as well.
foreach inst [$block getInsts] {
  if {[string match {*u_reset_*/rst_out_n*} [$inst getName]]} {
    move_to_loads [$inst getName]
  }
}

# The frame-done register stands between the output collector in the east
# band and the frame control in the west, and is placed halfway between the
# collector's frame-done register and its own loads, with the gate that
# folds the reset into its D input. Global placement left it beside the frame
# control, and the collector's half of the path missed by 114 ps (run G4).
proc move_midway {inst_name source_name} {
  set inst   [$::block findInst $inst_name]
  set source [$::block findInst $source_name]
  if {$inst eq "NULL" || $source eq "NULL"} { error "no instance $inst_name or $source_name" }
  lassign [$source getLocation] source_x source_y
  set movers [list $inst]
  set input_gate [[[$inst findITerm D] getNet] getFirstOutput]
  if {$input_gate ne "NULL" && [llength [[$input_gate getNet] getITerms]] == 2} {
    lappend movers [$input_gate getInst]
  }
  set sum_x 0
  set sum_y 0
  set count 0
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set load_cell [$load getInst]
          if {$load_cell eq $cell || ![$load isInputSignal]} continue
          if {[regexp {^(INV|BUF)x} [[$load_cell getMaster] getName]]} {
            lappend next $load_cell
            continue
          }
          lassign [$load_cell getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    set front $next
  }
  if {!$count} { error "$inst_name drives no load" }
  set x [expr {($source_x + $sum_x / $count) / 2}]
  set y [expr {($source_y + $sum_y / $count) / 2}]
  foreach cell $movers { $cell setLocation $x $y }
  puts [format "move_midway: %s and %d more to (%.1f, %.1f) um" $inst_name \
    [expr {[llength $movers] - 1}] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
move_midway {frame_done$_SDFF_PN0_} {u_output_collector/frame_done$_SDFF_PN0_}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Four clk_core chains on the ports after the slices', then the clk_apb chain
source $::env(SCAN_INSERT)
set chain_count [llength [get_ports scan_in*]]
set first_top   [expr {$chain_count - 5}]
set scan_chains {}
for {set chain $first_top} {$chain < $chain_count - 1} {incr chain} {
  lappend scan_chains [list clk_core "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
lappend scan_chains [list clk_apb "scan_in\[[expr {$chain_count - 1}]\]" "scan_out\[[expr {$chain_count - 1}]\]"]
set scan_chain_file   $top_dir/scan_chains.txt
set scan_sync_pattern *stage_first*

# A scan hop between the branches of two clock gates needs hold buffers,
# because the branches arrive apart. Ordered by height alone, 8,091 of the
# 12,410 hops of run D5 crossed to another clock net, as the mesh entries'
# gates interleave their registers, and 716 hold buffers on scan inputs
# crowded one corner of the mesh setup region. Within each half strip the
# chain therefore takes the registers of one clock net after another, in the
# order of the nets' mean height, and each net's registers by height: 302
# hops then cross, and the hops are 129 mm long instead of 196.
set scan_group_of   [dict create]
set scan_group_rank [dict create]
foreach clock {clk_core clk_apb} {
  set sums   [dict create]
  set counts [dict create]
  foreach element [scan_elements $clock] {
    set inst [lindex $element 0]
    set net  [[[$inst findITerm CLK] getNet] getName]
    dict set scan_group_of [$inst getName] $net
    dict incr sums   $net [lindex [$inst getLocation] 1]
    dict incr counts $net
  }
  set means {}
  dict for {net sum} $sums { lappend means [list $net [expr {$sum / [dict get $counts $net]}]] }
  foreach pair [lsort -integer -index 1 $means] {
    dict set scan_group_rank [lindex $pair 0] [dict size $scan_group_rank]
  }
}
proc scan_y {element} {
  set inst [lindex $element 0]
  set rank [dict get $::scan_group_rank [dict get $::scan_group_of [$inst getName]]]
  expr {$rank * 100000000 + [lindex [$inst getLocation] 1]}
}
scan_stitch

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Every switching port gets a buffer, the chain ends included. buffer_ports
# passes over an input under case analysis, so scan_en is released for it.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_en]

write_db $top_dir/5_1_global_place.odb
exit
}

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

# The regions have placed the units in their bands. The legalizer fails on
# some of their members (DPL-0017) and keeps every cell without a group out of
# them, so they are released before repair: legalization then moves cells by a
# few micrometres only.
proc release_regions {} {
  foreach region [$::block getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
  }
}


# Repair puts buffers on the straight line between their pins, over a slice or
# a channel too, where no row is. Each such cell moves to the nearest band
# edge first (north, or the west column or east band), so that the legalizer
# searches only nearby.
set slice_row_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "twc_slice"} { lappend slice_row_boxes [$inst getBBox] }
}
set slice_row_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $slice_row_boxes]
set row_west  [[lindex $slice_row_boxes 0] xMin]
set row_east  [[lindex $slice_row_boxes end] xMax]
set row_top   [[lindex $slice_row_boxes 0] yMax]
proc pull_into_bands {} {
  set margin [expr {round(1.5 * $::dbu)}]
  set moved 0
  foreach inst [$::block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$x + $width <= $::row_west || $x >= $::row_east || $y >= $::row_top} continue
    set north [expr {$::row_top + $margin - $y}]
    set west  [expr {$x + $width - $::row_west + $margin}]
    set east  [expr {$::row_east + $margin - $x}]
    if {$north <= $west && $north <= $east} {
      $inst setLocation $x [expr {$::row_top + $margin}]
    } elseif {$west <= $east} {
      $inst setLocation [expr {$::row_west - $width - $margin}] $y
    } else {
      $inst setLocation [expr {$::row_east + $margin}] $y
    }
    incr moved
  }
  puts "pull_into_bands: $moved cells"
}

# The scan enable reaches all 12,500 scan flops. As one net its parasitic
# tree is reduced again at every step of repair_design, which then ran for
# over 15 minutes without progress. It is first given one buffer for each
# 40 um square that holds its loads, at their centroid.
proc buffer_by_area {net_name cell bin_um} {
  set net [$::block findNet $net_name]
  set bins [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set key [list [expr {int($x / ($bin_um * $::dbu))}] [expr {int($y / ($bin_um * $::dbu))}]]
    dict lappend bins $key [list [$iterm getInst] [$iterm getMTerm] $x $y]
  }
  set count 0
  dict for {key loads} $bins {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load inst mterm x y
      lappend pins [get_pins "[$inst getName]/[$mterm getName]"]
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {double($sum_x) / [llength $loads] / $::dbu}]
    set y [expr {double($sum_y) / [llength $loads] / $::dbu}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name scan_enable_buffer_$count -net_name scan_enable_$count
    incr count
  }
  puts "buffer_by_area: $net_name split over $count buffers"
}

release_regions

# Cells are legalized one site apart. The detailed route of run D1 spent most
# of its passes on M2 end-of-line and spacing faults between abutting cells in
# the fullest part of the north band, and the bands hold cells at about 30%.
set_placement_padding -global -left 1 -right 1

set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
buffer_by_area [[[$port_buffer findITerm Y] getNet] getName] BUFx4f_ASAP7_75t_R 40
# Each move into the bands can leave a long wire behind a buffer (one of
# 490 um gave -1.87 ns on the pair path of slice 0 to the collector), so
# repair_design runs again after every legalization, on the cells' new places.
proc repair_in_bands {} {
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  pull_into_bands
  detailed_placement
}

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
pull_into_bands
detailed_placement
repair_in_bands
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 5
pull_into_bands
detailed_placement
repair_in_bands
check_placement -verbose
puts "repair done after [expr {[clock seconds] - $start}] s"

# Repair and scan cells join the supplies
global_connect
write_db $top_dir/5_place.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report_file $top_dir/5_place.rpt
set report [open $report_file w]

# Worst setup at SS in functional mode, ideal clocks
set_cmd_units -time ps
puts $report "Placed timing at SS, functional mode, ideal clocks"
puts $report [format "worst setup slack %8.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "total negative slack %8.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report [format "setup violations %d" [sta::endpoint_violation_count max]]
close $report

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report_file

# Slice boundary paths: the fill bus into each slice, the pair and window
# status out of it.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "twc_slice"} {
    set index [lindex [regexp -all -inline {[0-9]+} [$inst getName]] end]
    lappend slices [list $index [$inst getName]]
  }
}
set report [open $report_file a]
puts $report "\nSlice boundary paths (worst slack, ps)"
puts $report [format "%-22s %10s %10s %10s %10s" slice fill_in coord_in pair_out window_out]
proc worst {args} {
  set paths [find_timing_paths -path_delay max -corner slow {*}$args]
  if {![llength $paths]} { return "-" }
  format "%.1f" [expr {[[lindex $paths 0] slack] * 1e12}]
}
foreach entry [lsort -integer -index 0 $slices] {
  set name [lindex $entry 1]
  puts $report [format "%-22s %10s %10s %10s %10s" $name \
    [worst -to [get_pins $name/fill_*]] [worst -to [get_pins $name/coord_*]] \
    [worst -from [get_pins $name/pair_*]] [worst -from [get_pins $name/window_*]]]
}
close $report

# Worst fill-bus path and worst path out of a pair repeater, in full
foreach entry [lsort -integer -index 0 $slices] {
  set name [lindex $entry 1]
  report_checks -path_delay max -corner slow -to [get_pins $name/fill_data*] \
    -fields {fanout cap} -digits 1 >> $report_file
}
set pair_registers [get_cells -hierarchical -quiet *u_pair_repeater/data_out*]
if {![llength $pair_registers]} { error "no pair repeater registers found" }
report_checks -path_delay max -corner slow -from $pair_registers -group_path_count 3 \
  -fields {fanout cap} -digits 1 >> $report_file

# ------------------------------------------------------------------------------
# Utilization per band
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set slice_boxes {}
foreach entry $slices {
  lappend slice_boxes [[$block findInst [lindex $entry 1]] getBBox]
}
set slice_top   [[lindex $slice_boxes 0] yMax]
set west_edge   [[lindex $slice_boxes 0] xMin]
set east_edge   [[lindex $slice_boxes end] xMax]
set bands [list \
  north_band  [list [$die xMin] $slice_top [$die xMax] [$die yMax]] \
  west_column [list [$die xMin] [$die yMin] $west_edge $slice_top] \
  east_band   [list $east_edge [$die yMin] [$die xMax] $slice_top]]
set channel 0
foreach left [lrange $slice_boxes 0 end-1] right [lrange $slice_boxes 1 end] {
  lappend bands channel_$channel [list [$left xMax] [$die yMin] [$right xMin] $slice_top]
  incr channel
}

proc overlap {a1 a2 b1 b2} { expr {max(0, min($a2, $b2) - max($a1, $b1))} }

set report [open $report_file a]
puts $report "\nUtilization per band (standard cells over row area)"
puts $report [format "%-12s %8s %12s %12s %8s" band cells cell_um2 row_um2 percent]
foreach {band box} $bands {
  lassign $box x1 y1 x2 y2
  set row_area 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set row_area [expr {$row_area + double([overlap $x1 $x2 [$rbox xMin] [$rbox xMax]]) \
      * [overlap $y1 $y2 [$rbox yMin] [$rbox yMax]]}]
  }
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  puts $report [format "%-12s %8d %12.1f %12.1f %8.1f" $band $cells [expr {$cell_area / 1e6}] \
    [expr {$row_area / 1e6}] [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0}]]
}
puts $report "\nRun time [expr {[clock seconds] - $start}] s"
close $report
