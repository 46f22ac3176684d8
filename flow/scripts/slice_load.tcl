# ------------------------------------------------------------------------------
# slice_load.tcl: libraries and settings shared by the slice stages
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)
set repo_root    $::env(REPO_ROOT)
set slice_dir    $::env(SLICE_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Libraries at SS, or at the corner that SLICE_CORNER names (views)
# LVT is the primary flavour (flops, ties, taps and clock buffers), RVT and SLVT
# serve the logic. A stage that repairs both corners sets slice_corners to
# {SS FF} before this file, and each corner then gets its own libraries.
if {![info exists slice_corners]} {
  set slice_corners [expr {[info exists ::env(SLICE_CORNER)] ? $::env(SLICE_CORNER) : "SS"}]
}
set slice_corner [lindex $slice_corners 0]
set slice_vts {LVT RVT SLVT}

proc slice_libs {platform_dir corner vts} {
  set libs {}
  foreach vt $vts {
    lappend libs \
      $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libs $platform_dir/lib/NLDM/fakeram_256x64.lib
  return $libs
}

source $platform_dir/liberty_suppressions.tcl
if {[llength $slice_corners] > 1} {
  define_corners {*}$slice_corners
  foreach corner $slice_corners {
    foreach lib [slice_libs $platform_dir $corner $slice_vts] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [slice_libs $platform_dir $slice_corner $slice_vts] {
    read_liberty $lib
  }
}

# Design
# A stage names its input in slice_input: the netlist for the floorplan, else
# the previous stage's database.
if {[file extension $slice_input] eq ".odb"} {
  read_db $slice_dir/$slice_input
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_verilog $slice_dir/$slice_input
  link_design twc_slice
}

# Cells kept out of repair
# The x1p and xp sizes are barred as in the platform. DFFHQx4 has no scan twin.
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DHL* DLL*} {
  set_dont_use [get_lib_cells */$pattern]
}

# Parasitic estimates and routing layers
# Signals stay on M2 to M6, because the top runs over the slice on M7 only.
# The platform estimates clock wires at 51 ohm/um, almost three times M5's,
# where the tree is routed, so clock nets take M5's values.
proc slice_routing {platform_dir} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M6 -clock M4-M6
}
if {[file extension $slice_input] eq ".odb"} {
  slice_routing $platform_dir
}

# ------------------------------------------------------------------------------
# Stage reports
# ------------------------------------------------------------------------------

# Conflict-check stage
# Its paths start at the window-mapping registers and at the held-word and
# second-service registers of the footprint merge unit. They keep 80 ps of setup
# slack for a later change in that cycle.
set conflict_reserve 80
proc conflict_starts {} {
  set cells [get_cells -quiet {u_window_map.map_* u_footprint_merge.g_held* u_footprint_merge.second_service*}]
  if {![llength $cells]} { error "no conflict-check start registers found" }
  return $cells
}

# Hold repair margin
# A margin of 10 ps covers the 4 to 6 ps of hold that a block loses in flat
# timing of the top.
set hold_margin 10

# Clock arrival at the registers and at the SRAM clock pins of one corner, as
# {min max mean count} for each group. Arrivals are those of the SDC's measure,
# midway between early and late.
proc clock_insertion {corner} {
  set groups {registers {} srams {}}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      set group [expr {[[[$pin instance] cell] name] eq "fakeram_256x64" ? "srams" : "registers"}]
      dict lappend groups $group [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  set result {}
  dict for {group times} $groups {
    if {![llength $times]} {
      dict set result $group {0 0 0 0}
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set result $group [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean [llength $times]]
  }
  return $result
}

# Summary of a stage, printed and written to NAME_summary.txt
proc stage_summary {name} {
  global slice_dir slice_corners conflict_reserve
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $slice_dir/${name}_summary.txt w]

  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set lines {}
  lappend lines [format "Cells                 %d (std cells with taps, no fill), %.1f um2" $cells $cell_area]
  lappend lines [format "Utilization           %.1f%% of the %.1f um2 core" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $core_area]

  if {[get_property [get_clocks clk_core] is_propagated]} {
    set corner [lindex $slice_corners 0]
    set insertion [clock_insertion $corner]
    lassign [dict get $insertion registers] low high mean count
    lappend lines [format "Insertion at %s       registers %.1f to %.1f ps, mean %.1f ps (%d pins), spread %.1f ps" \
      $corner $low $high $mean $count [expr {$high - $low}]]
    lassign [dict get $insertion srams] low high mean count
    lappend lines [format "                      SRAM clocks %.1f to %.1f ps, mean %.1f ps (%d pins)" \
      $low $high $mean $count]
  }

  foreach corner $slice_corners {
    lappend lines [format "Setup at %-3s          WNS %7.1f ps  TNS %9.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]]
    lappend lines [format "Hold at %-3s           WNS %7.1f ps  TNS %9.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
  }

  set path [find_timing_paths -from [conflict_starts] -scenes [lindex $slice_corners 0] \
    -path_delay max -group_path_count 1]
  set slack [get_property $path slack]
  lappend lines [format "Conflict-check slack  %.1f ps (reserve %d ps, margin %.1f ps)" \
    $slack $conflict_reserve [expr {$slack - $conflict_reserve}]]

  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}

# ------------------------------------------------------------------------------
# Buffer clusters
# ------------------------------------------------------------------------------

# The loads of a net are split by square bins, a bin with more than the limit
# into strips along y, and each cluster gets a buffer at its centre. Returns
# the new buffers.
proc buffer_clusters {net bin_um limit cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bins [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set key [list [expr {int($x / ($bin_um * $dbu))}] [expr {int($y / ($bin_um * $dbu))}]]
    dict lappend bins $key [list [$iterm getInst] [$iterm getMTerm] $x $y]
  }
  set buffers {}
  dict for {key loads} $bins {
    set loads  [lsort -integer -index 3 $loads]
    set strips [expr {([llength $loads] + $limit - 1) / $limit}]
    set size   [expr {([llength $loads] + $strips - 1) / $strips}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
        lassign $load inst mterm x y
        lappend pins [get_pins "[$inst getName]/[$mterm getName]"]
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {double($sum_x) / [llength $pins] / $dbu}]
      set y [expr {double($sum_y) / [llength $pins] / $dbu}]
      set index [llength $buffers]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_$index
      foreach iterm [[[$inst findITerm [$mterm getName]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend buffers [$iterm getInst]
        }
      }
    }
  }
  return $buffers
}
