# ------------------------------------------------------------------------------
# slice_place.tcl: placement, repair, scan chains and placed timing
# ------------------------------------------------------------------------------

set slice_input 4_scan.odb
source [file join [file dirname [info script]] slice_load.tcl]
source [file join [file dirname [info script]] scan_insert.tcl]
read_sdc $repo_root/constraints/twc_slice_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {box} {
  return [expr {double([$box dx]) * [$box dy] / ([[ord::get_db_block] getDbUnitsPerMicron] ** 2)}]
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The target density follows the cells' share of the area outside the SRAMs and
# their halos, with room left for the crossbar's wiring.
set cell_area 0.0
set blocked_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    set blocked_area [expr {$blocked_area + ([$master getWidth] + [$halo xMin] + [$halo xMax]) \
      * double([$master getHeight] + [$halo yMin] + [$halo yMax]) / $dbu / $dbu}]
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set free_area [expr {[area_um2 [$block getCoreArea]] - $blocked_area}]
set place_density [expr {min(0.85, $cell_area / $free_area + 0.15)}]
puts [format "Placement density %.2f (cells %.0f um2 on %.0f um2 outside the SRAMs)" \
  $place_density $cell_area $free_area]

global_placement -timing_driven -routability_driven -density $place_density
write_db $slice_dir/5_1_global_place.odb

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set scan_chains {
  {clk_core scan_in[0] scan_out[0]}
  {clk_core scan_in[1] scan_out[1]}
  {clk_core scan_in[2] scan_out[2]}
  {clk_core scan_in[3] scan_out[3]}
}
set scan_chain_file   $slice_dir/scan_chains.txt
set scan_sync_pattern *stage_first*
scan_stitch

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Placement pulls a port's register toward its logic, up to 50 um from the pin.
# Each one is moved under its pin instead (with the inverter that follows a QN
# output), so that the top's 70% share of the period reaches it, and detailed
# placement legalizes the row below the edge.
proc port_register {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return {} }
  set found {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend found [$iterm getInst]
      }
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      lappend found $inst
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} { return {} }
      set inst [$driver getInst]
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

set core_top [[$block getCoreArea] yMax]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]]} continue
  if {[$bterm getName] eq "clk_core"} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach inst [port_register $bterm] {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$pin_x - $width / 2}] [expr {$core_top - 2 * $height}]
    incr moved
  }
}
puts "Port registers moved under their pins: $moved"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# The conflict-check stage must keep 80 ps of setup slack for a later change
# in that cycle. Its paths start at the window-mapping registers and at the
# held-word and second-service registers of the footprint merge unit. Repair
# holds them to a bound 80 ps below the period, and the bound is dropped after.
set conflict_reserve 80
set conflict_starts [get_cells -quiet {u_window_map.map_* u_footprint_merge.g_held* u_footprint_merge.second_service*}]
if {![llength $conflict_starts]} { error "no conflict-check start registers found" }
set period [get_property [get_clocks clk_core] period]
set_max_delay [expr {$period - $conflict_reserve}] -from $conflict_starts
repair_timing -setup -setup_margin 0
unset_path_exceptions -setup -from $conflict_starts

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# Repair and scan cells join the supplies
global_connect
write_db $slice_dir/5_place.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report [open $slice_dir/5_place_summary.txt w]
proc note {line} {
  global report
  puts $line
  puts $report $line
}

# Cells by type and flavour
set cells 0
set placed_area 0.0
set macro_area 0.0
set by_type {}
set by_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set placed_area [expr {$placed_area + $area}]
  incr cells
  set name [$master getName]
  regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> type vt
  regsub {x[0-9p]+[a-zA-Z]*$} $type {} family
  dict incr by_type $family
  dict incr by_vt $vt
}
set core_area [area_um2 [$block getCoreArea]]
note [format "Cells                 %d (std cells with taps), %.1f um2" $cells $placed_area]
note [format "SRAMs                 %.1f um2" $macro_area]
note [format "Utilization           %.1f%% of the %.1f um2 core" \
  [expr {100 * ($placed_area + $macro_area) / $core_area}] $core_area]
dict for {vt count} $by_vt {
  note [format "Flavour %-3s           %6d cells  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
set types {}
dict for {type count} $by_type { lappend types [list $type $count] }
foreach pair [lrange [lsort -integer -decreasing -index 1 $types] 0 24] {
  note [format "  %-16s %6d" {*}$pair]
}

# Setup at SS with ideal clocks
set worst [sta::worst_slack_cmd max]
note [format "Worst setup slack     %.1f ps (func, SS, ideal clocks)" [sta::time_sta_ui $worst]]
note [format "Total negative slack  %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Conflict-check stage
set conflict_path [find_timing_paths -from $conflict_starts -path_delay max -group_path_count 1]
set conflict_slack [get_property $conflict_path slack]
note [format "Conflict-check slack  %.1f ps (reserve %d ps, margin %.1f ps)" \
  $conflict_slack $conflict_reserve [expr {$conflict_slack - $conflict_reserve}]]
close $report

report_checks -from $conflict_starts -path_delay max -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $slice_dir/5_place_conflict.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $slice_dir/5_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $slice_dir/5_place_drv.rpt
report_design_area

# Layout picture
# Supply nets are hidden, because at this scale their rails cover the cells. The
# cells are drawn only from about 800 pixels on, so the drawing is then halved
# and cut to 16 colours.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $slice_dir/5_place_full.png
if {[catch {exec magick $slice_dir/5_place_full.png -resize 50% -colors 16 $slice_dir/5_place.png} message]} {
  puts "Layout picture kept at full size: $message"
  file copy -force $slice_dir/5_place_full.png $slice_dir/5_place.png
}
