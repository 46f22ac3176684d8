# ------------------------------------------------------------------------------
# top_closure.tcl: timing and electrical closure on the routed top
# ------------------------------------------------------------------------------

# Two sessions, chosen by TOP_CLOSURE_STEP:
#   extract  the routed input (TOP_CLOSURE_INPUT) with its tap buffers renamed,
#            written as 7_3_closure_input.odb, and its extracted parasitics as
#            7_3_closure_before.spef. The make rule then rebuilds the trunk's
#            resistance at its drawn width (spef_trunk_width.py) into
#            7_3_closure_before_tw.spef.
#   repair   slew, load, hold and setup repair on those parasitics, the
#            changed cells legalized, the changed nets routed again, written
#            as 7_3_closure.odb. The swap stage after it extracts the result.
#
# The repair reads the width-scaled parasitics: the kit's extraction rules
# give the 0.16 um clock trunk five times its own resistance, and on them the
# registers of the far slices look late, so that hold at the inputs looks
# 96 ps short at FF where it is 13 ps short at the trunk's own width (runs V10
# and TW3). Repairing to the first would add some 200 ps of delay at SS to
# paths whose real miss is a tenth of that.

set closure_step $::env(TOP_CLOSURE_STEP)
source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] top_shift_hold.tcl]
set closure_input [expr {[info exists ::env(TOP_CLOSURE_INPUT)] ? $::env(TOP_CLOSURE_INPUT) : "7_route.odb"}]
read_db $top_dir/[expr {$closure_step eq "extract" ? $closure_input : "7_3_closure_input.odb"}]
read_trunk_views
source $platform_dir/liberty_suppressions.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]
top_settings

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

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The tap buffers bear their nets' names, which gave the clock nets wrong
# parasitics from a SPEF read back (run Q2), so they take the finish's suffix
# before anything is extracted. Extraction drops the router's patches from
# every wire, so the database is written first and the session ends.
if {$closure_step eq "extract"} {
  set renamed 0
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      $inst rename [$inst getName]_cell
      incr renamed
    }
  }
  puts "Instances renamed apart from nets of the same name: $renamed"
  write_db $top_dir/7_3_closure_input.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $top_dir/7_3_closure_before.spef
  puts "Extraction done after [elapsed]"
  exit
}

foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/7_3_closure_before_tw.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/ohrid_twc_func.sdc
set_propagated_clock [all_clocks]
stage_summary 7_3_closure_before
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $top_dir/7_3_closure_before_drv.rpt
set_case_analysis 0 [get_ports scan_en]
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $top_dir/7_3_closure_before_hold_$corner.rpt
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $top_dir/7_3_closure_before_setup_$corner.rpt
}
puts "Routed timing read after [elapsed]"

# Cell placement and pin connections, to find what the repair changed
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

# Global routing follows the edits from here on, with the route stage's
# layer reserve.
set_global_routing_layer_adjustment M2-M7 0.10
global_route -start_incremental
set before [design_state $block]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Slew, with the scan enable released from its case analysis: the
# global-route stage repairs under it, and the enable's inverted tree kept a
# 462 um net at 972 ps of slew (run V10).
# repair_design does not serve here. With the SPEF read, the nets that it
# makes have no parasitics (EST-0027, wire load models, which the kit leaves
# empty), so it took its new 288 um nets for free and drove them with BUFx2:
# 772 ps of slew after routing (run Z5). With placement estimates under the
# SPEF it judged the routed nets by those estimates and left 448 ps on a
# 220 um net of M2 to M4 (trial on Z5's input). Each pin over the limit less
# 30 ps at SS is mended here instead: the pins of one net that break it get
# repeaters on an L-shaped path from the driver, one every 150 um of
# Manhattan distance and at least one, the last taking those pins.
proc slew_pins {limit file} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators -digits 1 > $file
  set_max_transition 320 [current_design]
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $stream
  return $pins
}
# The slices' row, which holds no cell of the top: west, east and north
# edges in um
set slice_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "twc_slice"} continue
  set box [$inst getBBox]
  if {$slice_row eq ""} {
    set slice_row [list [$box xMin] [$box xMax] [$box yMax]]
  } else {
    lassign $slice_row w e t
    set slice_row [list [expr {min($w, [$box xMin])}] [expr {max($e, [$box xMax])}] [expr {max($t, [$box yMax])}]]
  }
}
set slice_row [lmap v $slice_row { expr {$v / double($dbu)} }]
# insert_buffer appends a number to the name that it is given, so the new
# buffer is found as the driver of a pin that it took.
proc new_buffer_input {load} {
  set net [[sta::sta_to_db_pin $load] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/A]
    }
  }
  error "no driver on the net of [get_full_name $load]"
}
proc over_slices {x y} {
  lassign $::slice_row west east top
  expr {$x > $west && $x < $east && $y < $top}
}
proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
unset_case_analysis [get_ports scan_en]
set loads_by_net [dict create]
# A report's pin name is looked up with its brackets escaped, and a slice's
# bus pin, which that does not find, as it stands: the escaped lookup alone
# dropped g_slice[3].u_slice/coord_data[2] at 302.5 ps, which kept 324.3 ps
# after route (runs Z8 and V13).
foreach name [slew_pins 290 $top_dir/7_3_closure_slew_before.rpt] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
      puts "Slew: pin $name not found"
      continue
    }
  }
  if {[get_property $pin direction] ne "input"} continue
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend loads_by_net [[$iterm getNet] getName] [list $pin $iterm]
}
set slew_cells 0
dict for {net_name entries} $loads_by_net {
  set net [$block findNet $net_name]
  if {[$net getSigType] eq "CLOCK"} {
    puts "Slew: $net_name is a clock net, left to the tree"
    continue
  }
  set iterms [lmap entry $entries { lindex $entry 1 }]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    puts "Slew: $net_name has no cell driver, left"
    continue
  }
  lassign [pin_point $driver] dx dy
  set px 0.0
  set py 0.0
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    set px [expr {$px + $x / [llength $iterms]}]
    set py [expr {$py + $y / [llength $iterms]}]
  }
  # The path turns once, at the corner that lies outside the slice row, so
  # that the repeaters stand in the bands: a straight line from the west
  # column to the north band crosses the slices, and repeaters placed on it
  # were moved to the bands' edges and left 561 ps (run Z6).
  set corner [list $dx $py]
  if {[over_slices $dx $py] && ![over_slices $px $dy]} {
    set corner [list $px $dy]
  }
  lassign $corner cx cy
  set first  [expr {abs($cx - $dx) + abs($cy - $dy)}]
  set length [expr {$first + abs($px - $cx) + abs($py - $cy)}]
  set count [expr {max(1, int(ceil($length / 150.0)) - 1)}]
  set loads [lmap entry $entries { lindex $entry 0 }]
  for {set k $count} {$k >= 1} {incr k -1} {
    set along [expr {$length * $k / ($count + 1)}]
    if {$along <= $first && $first > 0} {
      set f [expr {$along / $first}]
      set location [list [expr {$dx + $f * ($cx - $dx)}] [expr {$dy + $f * ($cy - $dy)}]]
    } else {
      set f [expr {($along - $first) / ($length - $first)}]
      set location [list [expr {$cx + $f * ($px - $cx)}] [expr {$cy + $f * ($py - $cy)}]]
    }
    set name slew_repeater_$slew_cells
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $loads -location $location \
      -buffer_name $name -net_name $name
    set loads [new_buffer_input [lindex $loads 0]]
    incr slew_cells
  }
  puts [format "Slew: %s, %d pins %.0f um from the driver: %d repeaters" $net_name [llength $iterms] $length $count]
}
set_case_analysis 0 [get_ports scan_en]
puts "Slew repair: $slew_cells repeaters after [elapsed]"

# ------------------------------------------------------------------------------
# Slice inputs
# ------------------------------------------------------------------------------

# The slice's timing view gives each input one setup and one hold value
# (write_timing_model's scalar constraints), taken at an ideal transition at
# the pin. A slow edge makes the slice's first input buffer slower than the
# view says: u_config_crossing.dest_data[6] into slice 5 met setup by -9.3 ps
# on the view and -63.2 ps in flat timing, with 222 ps of slew at the pin
# (runs TW3 and Z3), about 0.24 ps for each ps of slew. A buffer at the pin
# costs about 25 ps at SS, so each input over 100 ps of slew at SS, where the
# view's error reaches that much, gets one, with the rest of its net left as
# it is. The transitions run to 300 ps on 2,076 such pins (Z3: 133 over
# 100 ps). The setup repair below keeps these buffers.
# This comes after the slew repair, which looks at the slice pins' own
# transitions: a buffer put at a slice pin takes the pin out of its net's
# parasitics, so that its own input reads a fast edge in this session.
set slice_input_limit 100.0
set slice_input_cells 0
foreach cell [get_cells -filter "ref_name == twc_slice"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slice_input_limit} continue
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name slice_input_$slice_input_cells -net_name slice_input_$slice_input_cells
    incr slice_input_cells
  }
}
puts "Slice inputs over $slice_input_limit ps of slew at SS: $slice_input_cells buffers at their pins"

# Hold in the functional view, then in shift mode's view with the scan enable
# free (top_shift_hold.tcl), with the delay cells. Setup is kept: a hold
# buffer goes only where setup keeps 10 ps.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -setup_margin 10
shift_hold_view 1
repair_timing -hold -hold_margin 8 -setup_margin 10
shift_hold_view 0
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
puts "Hold repair done after [elapsed]"

# Setup by sizing, threshold and pin swaps only: a buffer or a clone that the
# repair adds has no parasitics in this session (see the slew repair above),
# so its effect would be misjudged. The swap stage after this one takes what
# is left by threshold swaps on the routed result.
# The slice's timing view is written without the SDC's derates inside the
# slice, so a path into a slice reads longer in flat timing than on the
# view: on the configuration crossing into slice 5, 5% of the slice's clock
# insertion from its pin (about 274 ps, 13.7 ps early) and of the data path
# from the pin to its register (157 ps, 7.9 ps late), 22 ps in all, where the
# view read +3.4 ps and flat timing -17.0 ps (runs X10 and TW5). Paths into
# the slices are therefore repaired to 22 ps more, as setup uncertainty on the
# slices' clock pins over the SDC's 27 ps; the swap stage does the same.
set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == twc_slice"] -filter "is_clock"]
set_clock_uncertainty -setup [expr {27 + 22}] $slice_clock_pins
repair_timing -setup -setup_margin 5 -skip_buffer_removal -skip_buffering -skip_gate_cloning
unset_clock_uncertainty -setup $slice_clock_pins
puts "Setup repair done after [elapsed]"

# Useful skew
# A flip-flop whose data still arrives late, where its own hold and the paths
# that it launches have room, is clocked later by delay buffers between its
# leaf clock net and its clock pin. The mesh setup unit's read_address[28] to
# [31] missed by up to 27.4 ps after the route and the swaps, on paths from
# request_left[3] through the fetch engine; their hold at FF kept 42 ps and
# the paths that they launch 439 ps (run X9). The aim is 20 ps over the miss,
# since the route cost these paths 10 to 25 ps against this estimate (Z5:
# -15.0 ps here, -29.0 ps after route and swaps). Each BUFx2 is counted at
# 20 ps at SS and 12 ps at FF; a delay is taken only if the data pin's hold
# keeps 10 ps and the launched paths 50 ps, and it may not exceed 60 ps.
# A delayed register stays within the tree's range: its clock may not arrive
# after the top's latest register, each buffer counted at 26 ps in the
# arrival that the bound reads: on Z8 two buffers put the registers 50 to 52 ps
# after the arrival read here, 43 to 44 ps after their leaf's other registers
# once routed (probe Q7). Without that bound, Z8's three delayed registers
# came 44 ps after their leaf, the last of the tree, and the hierarchy's
# skew rose from 92.6 to 106.3 ps (TW4, TW5). A register with less room
# takes fewer buffers than it needs, or none.
# The paths' endpoints and slacks are read first: a pin's slack query updates
# timing and leaves the path objects dangling (a crash in Path::vertex).
set late {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
                -group_path_count 200 -endpoint_path_count 1] {
  lappend late [list [get_property $path endpoint] [get_property $path slack]]
}
set tree_late 0.0
foreach clock_pin [get_pins -hierarchical */CLK] {
  set ref [get_property [get_cells -of_objects $clock_pin] ref_name]
  if {![string match SDFH* $ref] && ![string match DFF* $ref]} continue
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival ne "" && $arrival > $tree_late} { set tree_late $arrival }
}
puts [format "Useful skew: the top's latest register clock arrives at %.1f ps" $tree_late]
set candidates {}
foreach entry $late {
  lassign $entry pin slack
  set cell [get_cells -of_objects $pin]
  if {$cell eq "" || [get_property $pin direction] ne "input"} continue
  set ref [get_property $cell ref_name]
  if {![string match SDFH* $ref] && ![string match DFF* $ref]} continue
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  if {[llength $clock_pin] != 1} continue
  set need [expr {20.0 - $slack}]
  set launched 1e9
  foreach q [get_pins -of_objects $cell -filter "direction == output"] {
    set launched [expr {min($launched, [get_property $q slack_max])}]
  }
  set room [expr {$tree_late - [get_property $clock_pin arrival_max_rise]}]
  lappend candidates [list $pin $cell $clock_pin $need $launched [get_property $pin slack_min] $room]
}
set skew_groups [dict create]
set skew_scan_inputs {}
foreach entry $candidates {
  lassign $entry pin cell clock_pin need launched hold room
  set buffers [expr {min(int(ceil($need / 20.0)), int(floor($room / 26.0)))}]
  if {$buffers < 1 || $buffers * 20 > 60 || $hold - $buffers * 12 < 10 || $launched - $buffers * 20 < 50} {
    puts [format "Useful skew: %s needs %.1f ps, hold %.1f ps, launched %.1f ps, room %.1f ps: left" \
      [get_full_name $pin] $need $hold $launched $room]
    continue
  }
  set key [get_full_name [get_nets -of_objects $clock_pin]],$buffers
  dict lappend skew_groups $key $clock_pin
  foreach si [get_pins -of_objects $cell -filter "lib_pin_name == SI"] {
    lappend skew_scan_inputs [list $si $buffers]
  }
  puts [format "Useful skew: %s needs %.1f ps, hold %.1f ps, launched %.1f ps, room %.1f ps: %d buffers" \
    [get_full_name $pin] $need $hold $launched $room $buffers]
}
set skew_cells 0
dict for {key loads} $skew_groups {
  set buffers [lindex [split $key ,] end]
  set box [[sta::sta_to_db_pin [lindex $loads 0]] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  for {set k 0} {$k < $buffers} {incr k} {
    set name useful_skew_$skew_cells
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads -location $location \
      -buffer_name $name -net_name $name
    set loads [new_buffer_input [lindex $loads 0]]
    incr skew_cells
  }
}
puts "Useful skew: $skew_cells delay buffers on [dict size $skew_groups] leaf clock nets"

# The later clock takes the same hold room from the register's scan input in
# shift mode (read_address[30] kept 19.6 ps there in X9). Each such scan
# input gets one HB1 delay cell for each clock buffer, at its pin. A second
# hold repair of the whole top here instead put a delay on axis_tready's
# fanout and left setup at -106.5 ps (run Z7, stopped).
set skew_hold_cells 0
foreach entry $skew_scan_inputs {
  lassign $entry si buffers
  set box [[sta::sta_to_db_pin $si] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set loads [list $si]
  for {set k 0} {$k < $buffers} {incr k} {
    set name skew_scan_hold_$skew_hold_cells
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $loads -location $location \
      -buffer_name $name -net_name $name
    set loads [new_buffer_input [lindex $loads 0]]
    incr skew_hold_cells
  }
}
puts "Useful skew: $skew_hold_cells delay cells at the scan inputs"

stage_summary 7_3_closure_repaired
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $top_dir/7_3_closure_repaired_drv.rpt
set_case_analysis 0 [get_ports scan_en]
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $top_dir/7_3_closure_repaired_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $top_dir/7_3_closure_repaired_hold_$corner.rpt
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# New cells over a slice move to the nearest band first, and only new and
# resized cells may move.
move_into_bands
set locked {}
dict for {name state} [dict get $before cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells kept from resizing refuse every new connection while they are
# dont_touch (ODB-0369): they are released for the supplies' connection.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { lappend kept $inst }
}
foreach inst $kept { $inst setDoNotTouch 0 }
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# A net changed when one of its pins was connected, disconnected or moved,
# or belongs to a cell that was added, resized or moved. Its wire goes before
# the incremental global route, which gives it new guides.
set after [design_state $block]
set changed_nets [dict create]
set inserted 0
set resized  0
set moved    0
dict for {name state} [dict get $after cells] {
  if {![dict exists $before cells $name]} {
    incr inserted
  } elseif {[dict get $before cells $name] eq $state} {
    continue
  } elseif {[lindex [dict get $before cells $name] 0] ne [lindex $state 0]} {
    incr resized
  } else {
    incr moved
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
puts [format "ECO cells             %d inserted, %d resized, %d moved, %d removed" \
  $inserted $resized $moved $removed]
puts [format "ECO nets              %d changed" $unrouted]

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

set congestion_report $top_dir/7_3_closure_congestion.rpt
global_route -end_incremental -congestion_report_file $congestion_report
set overflow [marker_count $congestion_report]
puts "Global route overflow: $overflow gcells after [elapsed]"
if {$overflow} {
  error "incremental global route leaves $overflow congested gcells"
}

# Detailed route
# Routed incrementally, around the changed nets only, the top stopped on a
# pin without an access point (DRT-1231, an untouched scan flop's SE pin);
# with the nets of its neighbours unrouted too, the router stalled at 518
# faults from its fourth pass to its thirtieth, mostly shorts between new and
# kept wires at gcell edges in the north band (run Z3). Every signal and
# clock wire is therefore taken off, the guides kept (the changed nets' from
# the incremental global route above, the trunk's from the route stage), and
# the top is routed again whole with the route stage's pass count.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "Wires taken off $cleared nets; guides kept"
set end_iter [expr {[info exists ::env(TOP_DROUTE_END_ITER)] ? $::env(TOP_DROUTE_END_ITER) : 30}]
check_antennas -report_file $top_dir/7_3_closure_antenna.rpt
set drc_report $top_dir/7_3_closure_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -drc_report_iter_step 5 \
  -droute_end_iter $end_iter \
  -verbose 1
check_antennas -report_file $top_dir/7_3_closure_antenna.rpt
puts "Detailed route violations: [marker_count $drc_report] after [elapsed]"

write_db $top_dir/7_3_closure.odb
puts [format "ECO cells             %d inserted, %d resized, %d moved, %d removed" \
  $inserted $resized $moved $removed]
puts "Closure stage done after [elapsed]"
