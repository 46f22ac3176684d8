# ------------------------------------------------------------------------------
# slice_floorplan.tcl: die, SRAM columns and north-edge pins of the slice
# ------------------------------------------------------------------------------

set slice_input 1_synth.v
source [file join [file dirname [info script]] slice_load.tcl]
read_sdc $repo_root/constraints/twc_slice_func.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Size from the synthesized area
# ------------------------------------------------------------------------------

set target_utilization 0.47
set site_width         0.054
set row_height         0.270

# The grid step of 2.16 um is a whole number of rows and of M4 tracks, so SRAMs
# placed on it have their M4 pins on track.
set grid_step          2.160
set width_step         0.432
set margin_x           0.432
set margin_south       $grid_step
set margin_north       1.080

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

set macros {}
set cell_area 0.0
set macro_area 0.0
set flop_delta 0.0
set async_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    if {[$master getName] eq "fakeram_256x64"} { lappend macros $inst }
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set flop_delta [expr {$flop_delta + [master_area SDFHx${size}_ASAP7_75t_$vt] - $area}]
  } elseif {[string match DFFASRHQNx1_* [$master getName]]} {
    incr async_flops
  }
}
if {[llength $macros] != 8} {
  error "expected 8 instances of fakeram_256x64, found [llength $macros]"
}

# Scan adds the swap to SDFH and one AO22 multiplexer per asynchronous flop.
set scan_area [expr {$flop_delta + $async_flops * [master_area AO22x1_ASAP7_75t_L]}]
if {$async_flops} {
  set scan_area [expr {$scan_area + [master_area INVx1_ASAP7_75t_L]}]
}

# Growth after synthesis: repair at placement took about 2% in the first runs,
# and the clock tree and the SRAM inputs' hold buffers come on top.
set repair_share 0.06
set repair_area [expr {$repair_share * ($cell_area + $scan_area)}]

# Two end caps and about two taps per row, with taps 25 um apart in a checkerboard,
# on a slice of about 280 um height.
set tap_area [expr {(280.0 / $row_height) * 4 * [master_area TAPCELL_ASAP7_75t_L]}]

set placed_area [expr {$cell_area + $scan_area + $repair_area + $tap_area + $macro_area}]
set core_area   [expr {$placed_area / $target_utilization}]

# The height follows from the top's die of about 2:1, which holds the slices in
# one row between its west column, channels and east band, under its north
# band. These sizes are those of top_floorplan.tcl. With top width N w + K and
# height h + north at the given aspect, the slice's w h = core area is a
# quadratic in w.
set top_aspect     2.0
set top_slices     [expr {[info exists ::env(NUM_SLICES)] ? $::env(NUM_SLICES) : 6}]
set top_fixed_x    [expr {15.0 + ($top_slices - 1) * 10.0 + 20.0}]
set top_north      35.0
set quad_a         [expr {$top_slices / $top_aspect}]
set quad_b         [expr {$top_fixed_x / $top_aspect - $top_north}]
set width_estimate [expr {(-$quad_b + sqrt($quad_b * $quad_b + 4 * $quad_a * $core_area)) / (2 * $quad_a)}]
set die_height     [expr {ceil($core_area / $width_estimate / $grid_step) * $grid_step}]
set core_height [expr {floor(($die_height - $margin_south - $margin_north) / $row_height) * $row_height}]
set core_width  [expr {ceil($core_area / $core_height / $width_step) * $width_step}]
set die_width   [expr {$core_width + 2 * $margin_x}]

puts "Slice size derivation"
puts [format "  synthesized cells    %9.1f um2" $cell_area]
puts [format "  scan swap and muxes  %9.1f um2  (%d asynchronous flops)" $scan_area $async_flops]
puts [format "  repair allowance     %9.1f um2  (%.0f%%)" $repair_area [expr {100 * $repair_share}]]
puts [format "  taps (estimate)      %9.1f um2" $tap_area]
puts [format "  SRAMs                %9.1f um2  (8 x fakeram_256x64)" $macro_area]
puts [format "  placed total         %9.1f um2" $placed_area]
puts [format "  core at %.0f%%         %9.1f um2" [expr {100 * $target_utilization}] $core_area]
puts [format "  die height           %9.3f um   (top die %.1f:1 with %d slices)" $die_height $top_aspect $top_slices]
puts [format "  core height          %9.3f um   (die %.1f um less margins)" $core_height $die_height]
puts [format "  core width           %9.3f um   (rounded up to %.3f um)" $core_width $width_step]
puts [format "  die                  %9.3f x %.3f um" $die_width $die_height]

# ------------------------------------------------------------------------------
# Die, rows and tracks
# ------------------------------------------------------------------------------

set core_llx $margin_x
set core_lly $margin_south
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_south + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl
slice_routing $platform_dir

# Routing stops at M6 in the database too, for every later stage.
$block setMinRoutingLayer [[$tech findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer M6] getRoutingLevel]

# ------------------------------------------------------------------------------
# SRAM columns
# ------------------------------------------------------------------------------

# Banks {0 1 4 5} take fill words 0 and 1 and stand in the west column, banks
# {2 3 6 7} in the east column, each column in bank order from the north. The
# pins lie on the macro's west edge, so the west column is mirrored (MY) and
# both columns face the central channel.
set macro_width  [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set halo         2.0
set north_band   20.0
set by_name {}
foreach inst $macros { dict set by_name [$inst getName] $inst }
set macros {}
foreach name [lsort -dictionary [dict keys $by_name]] { lappend macros [dict get $by_name $name] }

set pitch [expr {floor(($core_height - $north_band - $macro_height) / 3 / $grid_step) * $grid_step}]
if {$pitch < $macro_height + 2 * $halo} {
  error "SRAM column does not fit: pitch $pitch um"
}

set bank 0
foreach inst $macros {
  set column [expr {($bank >> 1) & 1}]
  set level  [expr {3 - (($bank & 1) | (($bank >> 2) << 1))}]
  set y [expr {$core_lly + $level * $pitch}]
  if {$column == 0} {
    set x $core_llx
    set orient MY
  } else {
    set x [expr {$core_urx - $macro_width}]
    set orient R0
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
    $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
  }
  $inst setPlacementStatus FIRM
  set halo_dbu [expr {round($halo * $dbu)}]
  $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu 0
  set box [$inst getBBox]
  puts [format "  bank %d  %-40s %-2s at (%.3f, %.3f)" $bank [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  incr bank
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Rows are cut 2 um around every SRAM, which keeps its halo free of cells.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every pin is on M5 at the north edge, three tracks apart, with the clock at
# the centre. To the west go the fill words of the west column, the fill tags,
# configuration and coordinates. To the east go scan out, credit, pairs, window
# status and the fill words of the east column.
proc ports {pattern {exclude {}}} {
  set names {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {![string match $exclude $name]} { lappend names $name }
  }
  return [lsort -dictionary $names]
}

set fill_words [ports fill_data*]
set west_pins [concat \
  [lrange $fill_words 0 127] \
  [ports fill_* fill_data*] \
  [ports cfg_*] \
  [ports coord_*] \
  rst_n scan_en [ports scan_in*]]
set east_pins [concat \
  [ports scan_out*] \
  [ports pair_*] \
  [ports window_*] \
  [lrange $fill_words 128 end]]

set placed [concat clk_core $west_pins $east_pins]
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed} { error "pin [get_full_name $port] has no place on the north edge" }
}

set track_pitch  0.048
set track_offset 0.012
set pin_step     3
set centre_track [expr {round(($die_width / 2 - $track_offset) / $track_pitch)}]
set pin_size     {0.024 0.192}

proc pin_at {name track} {
  global track_pitch track_offset die_height pin_size
  place_pin -pin_name $name -layer M5 -pin_size $pin_size -force_to_die_boundary \
    -location [list [expr {$track_offset + $track * $track_pitch}] \
                    [expr {$die_height - [lindex $pin_size 1] / 2}]]
}

pin_at clk_core $centre_track
set track [expr {$centre_track - $pin_step * [llength $west_pins]}]
if {$track_offset + $track * $track_pitch < 1.0} {
  error "west pins do not fit on the north edge"
}
foreach name $west_pins {
  pin_at $name $track
  incr track $pin_step
}
set track $centre_track
foreach name $east_pins {
  incr track $pin_step
  pin_at $name $track
}
if {$track_offset + $track * $track_pitch > $die_width - 1.0} {
  error "east pins do not fit on the north edge"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d pins, %d rows" \
  $die_width $die_height $core_width $core_height [llength $placed] [llength [$block getRows]]]
write_db $slice_dir/2_floorplan.odb
