# ------------------------------------------------------------------------------
# top_floorplan.tcl: die, slice row, bands, regions and pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] top_setup.tcl]
read_physical_views
read_verilog $top_dir/1_synth.v
link_design ohrid_twc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {round($value * $::dbu)} }
proc snap {value grid} { expr {round(double($value) / $grid) * $grid} }
proc snap_up {value grid} { expr {int(ceil(double($value) / $grid)) * $grid} }

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

# Slices in the order of their lanes, taken from the instance names
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "twc_slice"} continue
  set index [lindex [regexp -all -inline {[0-9]+} [$inst getName]] end]
  lappend slices [list $index $inst]
}
set slices [lmap entry [lsort -integer -index 0 $slices] { lindex $entry 1 }]
set slice_count [llength $slices]
if {$slice_count != $::env(NUM_SLICES)} {
  error "found $slice_count twc_slice instances, NUM_SLICES is $::env(NUM_SLICES)"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width  [$slice_master getWidth]
set slice_height [$slice_master getHeight]

# Macro origins sit on a common multiple of the site (54 nm) and the M3 and M5
# track pitches (36 and 48 nm), so every slice pin lands on a top track.
set site_width   54
set row_height   270
set origin_grid  432
set west_column  [um 15]
set channel      [um 10]
set east_band    [um 20]
set north_band   [um 45]
set halo         [um 1]

set slice_pitch  [snap [expr {$slice_width + $channel}] $origin_grid]
set slice_x0     [snap $west_column $origin_grid]
set slice_row_end [expr {$slice_x0 + ($slice_count - 1) * $slice_pitch + $slice_width}]
set die_width    [snap_up [expr {$slice_row_end + $east_band}] $site_width]
set die_height   [snap_up [expr {$slice_height + $north_band}] $row_height]

# Rows stop one row short of the south and north edges, so that the outer
# rails lie inside the die and take their vias. The slices still sit on the
# south edge.
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$die_width / 1000.0}] [expr {$die_height / 1000.0}]] \
  -core_area [list 0 [expr {$row_height / 1000.0}] [expr {$die_width / 1000.0}] \
               [expr {($die_height - $row_height) / 1000.0}]]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# One row along the south edge, every pin edge facing the north band
set index 0
foreach slice $slices {
  $slice setOrient R0
  $slice setLocation [expr {$slice_x0 + $index * $slice_pitch}] 0
  $slice setPlacementStatus FIRM
  incr index
}

# ------------------------------------------------------------------------------
# Bands, channels and regions
# ------------------------------------------------------------------------------

set band_south   [expr {$slice_height + $halo}]
set west_edge    [expr {$slice_x0 - $halo}]
set east_edge    [expr {$slice_row_end + $halo}]
set die_centre   [expr {$die_width / 2}]

# The channels hold no rows, so no cell of the top lands there. Placement
# blockages would not do: the global placer counts their area into every region
# and then diverges. The rows are cut by the tap step below.
set channel_boxes {}
for {set index 0} {$index < $slice_count - 1} {incr index} {
  set x1 [expr {$slice_x0 + $index * $slice_pitch + $slice_width}]
  lappend channel_boxes [list $x1 0 [expr {$x1 + $slice_pitch - $slice_width}] $slice_height]
}

# Cells of a unit, by the instance of its module in the synthesized netlist.
# The frontend names each module after its instance (twc_fetch_engine$ohrid_twc.u_fetch_engine).
set netlist [open $top_dir/1_synth.v]
set unit_instance [dict create]
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^\s*\\?(twc_[a-z_]+)\$\S*\s+(\S+)\s*\($} $line -> module instance]} {
    dict lappend unit_instance $module $instance
  }
}
close $netlist

proc unit_name {module} {
  set instances [expr {[dict exists $::unit_instance $module] ? [dict get $::unit_instance $module] : {}}]
  if {[llength $instances] != 1} { error "expected one instance of $module, found [llength $instances]" }
  return [lindex $instances 0]
}

proc unit_cells {module} {
  set prefix "[unit_name $module]/"
  set cells {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} { lappend cells $inst }
  }
  return $cells
}

proc cell_area {instances} {
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Each region and its group take the name of the unit's instance, so that later
# steps can add the cells that they rebuild (scan flops) by that prefix.
proc make_region {module boxes instances} {
  set name [unit_name $module]
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes { odb::dbBox_create $region {*}$box }
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances { $group addInst $inst }
  return $region
}

set fetch_cells      [unit_cells twc_fetch_engine]
set mesh_cells       [unit_cells twc_mesh_setup]
set collector_cells  [unit_cells twc_output_collector]
set register_cells   [unit_cells twc_register_file]

# Global placement keeps every cell that is not a region's own out of it. The
# fetch engine and mesh setup regions therefore leave a strip of 14 um along
# the slices' north edges for the registers that face the slice ports (fill
# and pair repeaters, reset and credit stages), which sit above their slice.
# With the regions down to the slice edges, the repeaters of slices 1 to 3 had
# no room above their slices and were pushed about 200 um away, which doubled
# the wire length in global placement and made it diverge (GPL-0307).
set port_strip       [um 14]
set region_south     [expr {$band_south + $port_strip}]
set region_height    [expr {$die_height - $region_south}]

# Fetch engine and mesh setup
# The fetch engine stands at the centre of the band under the AXI pins, sized
# for its synthesized cells to fill 25% of it and never narrower than the AXI
# pin row, and the mesh setup fills the band west of it. Packed into a 35 um
# band at 35% (run G1), they left it at 42 to 55% cell utilization and global
# route overflowed on M2 and M4. Regions that spread the two over the band's
# full width made global placement diverge (runs T6 and T7).
set axi_pitch        288
set axi_ports        [lsort -dictionary [lmap term [$block getBTerms] {
  expr {[string match axi_* [$term getName]] ? [$term getName] : [continue]} }]]
set axi_span         [expr {[llength $axi_ports] * $axi_pitch}]
set fetch_area       [cell_area $fetch_cells]
set mesh_area        [cell_area $mesh_cells]
set mesh_x1          [snap $slice_x0 $site_width]
set fetch_width      [expr {max($axi_span, round($fetch_area / 0.25 / $region_height))}]
set fetch_x1         [snap [expr {$die_centre - $fetch_width / 2}] $site_width]
set fetch_x2         [snap [expr {$die_centre + $fetch_width / 2}] $site_width]
foreach {unit area x1 x2} [list fetch $fetch_area $fetch_x1 $fetch_x2 mesh $mesh_area $mesh_x1 $fetch_x1] {
  set fill [expr {$area / (double($x2 - $x1) * $region_height)}]
  puts [format "%s region fill %.3f" $unit $fill]
  if {$fill > 0.30} { error "the $unit region is too small" }
}
make_region twc_fetch_engine [list [list $fetch_x1 $region_south $fetch_x2 $die_height]] $fetch_cells
make_region twc_mesh_setup   [list [list $mesh_x1 $region_south $fetch_x1 $die_height]] $mesh_cells
set fetch_centre     [expr {($fetch_x1 + $fetch_x2) / 2}]

# Output collector in the east band, beside the stream pins
make_region twc_output_collector [list [list $east_edge 0 $die_width $band_south]] $collector_cells

# Register file at the southwest corner beside the APB pins, never shorter than
# the pin row, sized for its cells to fill 35% of it
set region_fill      0.35
set west_width       [expr {$west_edge}]
set register_height  [expr {max([um 60], round([cell_area $register_cells] / $region_fill / $west_width))}]
set register_y2      [snap $register_height $row_height]
make_region twc_register_file [list [list 0 0 $west_edge $register_y2]] $register_cells

# The top's own logic (fill and pair repeaters, credit stages, crossings, reset
# trees, frame control) belongs to no region and fills the rest of the bands.
set top_cells {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} { lappend top_cells $inst }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Track grids: {offset pitch} of each pin layer across its edge
array set track {M4 {12 48} M5 {12 48} M6 {16 64}}
array set pin_size {M4 {0.4 0.024} M5 {0.024 0.4} M6 {0.4 0.032}}

proc on_track {layer position} {
  lassign $::track($layer) offset pitch
  expr {$offset + round(double($position - $offset) / $pitch) * $pitch}
}

proc put_pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -pin_size $::pin_size($layer) \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -force_to_die_boundary
}

proc ports {pattern} {
  lsort -dictionary [lmap term [$::block getBTerms] {
    expr {[string match $pattern [$term getName]] ? [$term getName] : [continue]} }]
}

# Along the north edge on M5, first come first served, each group at the free
# stretch nearest to where it is wanted.
set north_taken {}
proc north_group {names centre pitch} {
  set span [expr {([llength $names] - 1) * $pitch}]
  set start [expr {$centre - $span / 2}]
  for {set step 0} {$step < $::die_width} {incr step $pitch} {
    foreach candidate [list [expr {$start + $step}] [expr {$start - $step}]] {
      set first [on_track M5 $candidate]
      set last  [expr {$first + $span}]
      if {$first < [um 2] || $last > $::die_width - [um 2]} continue
      set free 1
      foreach taken $::north_taken {
        lassign $taken low high
        if {$first <= $high + $pitch && $last >= $low - $pitch} { set free 0; break }
      }
      if {!$free} continue
      lappend ::north_taken [list $first $last]
      set x $first
      foreach name $names {
        put_pin $name M5 $x $::die_height
        incr x $pitch
      }
      return
    }
  }
  error "no room on the north edge for [lindex $names 0] and [expr {[llength $names] - 1}] more"
}

# AXI4 on the north edge, centred over the fetch engine
set axi_order [concat [ports axi_ar*] [ports axi_rready] [ports axi_rvalid] [ports axi_rid] \
  [ports axi_rresp*] [ports axi_rlast] [ports axi_rdata*]]
north_group $axi_order $fetch_centre $axi_pitch

# Each slice's chains above that slice's own scan pins
set slice_chains 4
set index 0
foreach slice $slices {
  set names {}
  for {set bit 0} {$bit < $slice_chains} {incr bit} {
    set chain [expr {$index * $slice_chains + $bit}]
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set slice_pin [[$slice findITerm "scan_in\[0\]"] getBBox]
  north_group $names [expr {([$slice_pin xMin] + [$slice_pin xMax]) / 2}] 144
  incr index
}

# The top's clk_core chains split its flops into strips from west to east, so
# each chain's pins stand over the middle of its quarter of the die. scan_en
# reaches every slice and every band, so it stands at the centre.
set chain_count [llength [ports scan_in*]]
set top_chains  [expr {$chain_count - 1 - $slice_count * $slice_chains}]
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set port [expr {$slice_count * $slice_chains + $chain}]
  north_group [list "scan_in\[$port\]" "scan_out\[$port\]"] \
    [expr {($chain + 0.5) * $die_width / $top_chains}] 144
}
north_group [list scan_en] $die_centre 144

# Clocks, resets and APB within 60 um of the southwest corner on the west edge,
# clocks first on M6 for its lower resistance, the APB chain just above.
set y [um 2]
foreach name {clk_core rst_core_n clk_apb rst_apb_n} layer {M6 M4 M6 M4} {
  put_pin $name $layer 0 [on_track $layer $y]
  incr y [um 1.2]
}
set apb_order [concat [ports apb_p*] [ports irq] \
  [list "scan_in\[[expr {$chain_count - 1}]\]" "scan_out\[[expr {$chain_count - 1}]\]"]]
foreach name $apb_order {
  put_pin $name M4 0 [on_track M4 $y]
  incr y 576
}
if {$y > [um 60]} { error "west-edge pins reach [expr {$y / 1000.0}] um from the corner" }

# AXI4-Stream on the east edge over its full height, lane by lane from the
# north, handshake in the middle, alternating M4 and M6. Lane i carries slice
# i, so the lane of the westernmost slice, whose pairs travel farthest along
# the north band, has its pins at the top of the east edge.
set stream_order {}
for {set lane 0} {$lane < 8} {incr lane} {
  if {$lane == 4} { lappend stream_order axis_tvalid axis_tready }
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} { lappend stream_order "axis_tdata\[$bit\]" }
  for {set bit [expr {8 * $lane}]} {$bit < 8 * ($lane + 1)} {incr bit} { lappend stream_order "axis_tkeep\[$bit\]" }
  lappend stream_order "axis_tuser\[$lane\]" "axis_tuser\[[expr {8 + $lane}]\]"
}
set margin [um 2]
set step [expr {double($die_height - 2 * $margin) / ([llength $stream_order] - 1)}]
set index 0
foreach name $stream_order {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  put_pin $name $layer $die_width [on_track $layer [expr {round($die_height - $margin - $index * $step)}]]
  incr index
}

# Every port must have a place by now
foreach term [$block getBTerms] {
  if {![llength [$term getBPins]]} { error "port [$term getName] has no pin" }
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# Rows leave the channels, then taps go in and the rows are cut around the slices
foreach box $channel_boxes {
  lassign $box x1 y1 x2 y2
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] <= $x1 || [$rbox xMin] >= $x2 || [$rbox yMin] >= $y2 || [$rbox yMax] <= $y1} continue
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set sites  [$row getSiteCount]
    odb::dbRow_destroy $row
    set left [expr {($x1 - $origin_x) / $site_width}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $site_width
    }
    set skip [expr {($x2 - $origin_x + $site_width - 1) / $site_width}]
    if {$sites - $skip > 0} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $skip * $site_width}] $origin_y \
        $orient HORIZONTAL [expr {$sites - $skip}] $site_width
    }
  }
}

# Clock trunk corridor
# The clock trunk runs east along the north band 3 um above the slices
# (top_cts.tcl). Every rail there takes a via stack up to each M7 strap, every
# 5.4 um, and the trunk's M6 stepped down to M4 and M5 around each of them: one
# 120 um trunk net of run N3 had 28 pieces of M6, 80 of M5 and 54 of M4, at
# single width. Six rows under the trunk hold no cells, so no rail and no
# stack stands there, and the trunk runs straight and wide on M6.
set trunk_y       [expr {$slice_height + [um 3]}]
set corridor_rows 0
foreach row [$block getRows] {
  set rbox [$row getBBox]
  if {[$rbox yMax] > $trunk_y - [um 0.8] && [$rbox yMin] < $trunk_y + [um 0.8]} {
    odb::dbRow_destroy $row
    incr corridor_rows
  }
}
puts "Clock trunk corridor: $corridor_rows rows taken out"

# North edge
# The top row's upper rail ran 0.11 um below the M5 AXI pins, and its via
# stack under each M7 strap broke M5 spacing to the pins beside it (M5.S.2,
# run V6). The rows within 0.8 um of the north edge hold no cells.
set edge_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $die_height - [um 0.8]} {
    odb::dbRow_destroy $row
    incr edge_rows
  }
}
puts "North edge: $edge_rows rows taken out"

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1 -halo_width_y 1
foreach box $channel_boxes {
  lassign $box x1 y1 x2 y2
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1} {
      error "row [$row getName] reaches into a channel"
    }
  }
}

# ------------------------------------------------------------------------------
# Report and save
# ------------------------------------------------------------------------------

set report [open $top_dir/2_floorplan.rpt w]
puts $report [format "%-22s %10s %10s %10s %10s" item x1 y1 x2 y2]
proc line {name x1 y1 x2 y2} {
  puts $::report [format "%-22s %10.3f %10.3f %10.3f %10.3f" $name \
    [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]
}
line die 0 0 $die_width $die_height
line north_band 0 $slice_height $die_width $die_height
line west_column 0 0 $slice_x0 $slice_height
line east_band $slice_row_end 0 $die_width $slice_height
line fetch_engine_region $fetch_x1 $region_south $fetch_x2 $die_height
line mesh_setup_region $mesh_x1 $region_south $fetch_x1 $die_height
line collector_region $east_edge 0 $die_width $band_south
line register_file_region 0 0 $west_edge $register_y2
set index 0
foreach slice $slices {
  set box [$slice getBBox]
  line [$slice getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr index
}
puts $report [format "slice pitch %.3f um, channel %.3f um" [expr {$slice_pitch / 1000.0}] \
  [expr {($slice_pitch - $slice_width) / 1000.0}]]
foreach {name cells} [list fetch_engine $fetch_cells mesh_setup $mesh_cells \
    output_collector $collector_cells register_file $register_cells top_logic $top_cells] {
  puts $report [format "%-22s %6d cells %10.1f um2" $name [llength $cells] [expr {[cell_area $cells] / 1e6}]]
}
close $report

write_db $top_dir/2_floorplan.odb
