# ------------------------------------------------------------------------------
# top_setup.tcl: libraries, corners and parasitics of the top level
# ------------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set top_dir      $::env(TOP_DIR)
set_thread_count $::env(THREADS)

# Timing views: slow for setup, fast for hold
define_corners slow fast
foreach {corner process slice_lib} [list slow SS $::env(SLICE_LIB_SLOW) fast FF $::env(SLICE_LIB_FAST)] {
  foreach vt {L R} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner \
        $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_${process}_nldm_220122.lib.gz
  read_liberty -corner $corner $slice_lib
}

proc read_physical_views {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $::env(SLICE_LEF)
}

# The SLVT inverters serve only the clock trunk. Databases placed before they
# were read get their library here.
proc read_trunk_views {} {
  global platform_dir
  if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
    read_lef -library $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
}

proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# ------------------------------------------------------------------------------
# Settings from the clock tree on
# ------------------------------------------------------------------------------

# Clock nets route on M5 to M7, so their horizontal runs, the trunk's along
# the north band among them, take M6. The router takes the trunk down to M4
# and M5 around the via stacks under each M7 strap, and extraction of run D5
# put the slice pins at 305 to 404 ps at SS, where the tree had balanced them
# at 263 to 272 ps on an estimate of half the resistance of M6 and M7. Clock
# wires are estimated at 1.4 times that resistance (M6 11.9, M7 12.5 ohm/um),
# which came within 25 ps of the extracted arrivals on the same database.
proc top_settings {} {
  set_parasitics
  clock_wire_rc branch
  set_routing_layers -signal M2-M7 -clock M5-M7
  set_placement_padding -global -left 1 -right 1
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DHL* DLL* *_ASAP7_75t_SL} {
    set_dont_use [get_lib_cells */$pattern]
  }
  set_cmd_units -time ps
}

# The trunk is routed 0.16 um wide on M6 and M7 (0.12 um on M5) in a corridor
# without rails, where the layers' resistance is a fifth of that at their
# width: 2.4 and 2.5 ohm/um, taken 1.2 times for the vias at its pins. The
# branches keep the estimate above.
proc clock_wire_rc {kind} {
  if {$kind eq "trunk"} {
    set_wire_rc -clock -h_resistance 2.85e-3 -h_capacitance 2.5e-1 -v_resistance 3.0e-3 -v_capacitance 2.1e-1
  } else {
    set_wire_rc -clock -h_resistance 1.66e-2 -h_capacitance 1.76e-1 -v_resistance 1.75e-2 -v_capacitance 1.47e-1
  }
}

# ------------------------------------------------------------------------------
# Slice insertion
# ------------------------------------------------------------------------------

# The slice's own insertion, from the clock-tree-path arcs of its views:
# {earliest latest} register arrival behind its clock pin, in ps.
proc view_insertion {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} $kind]
    if {![regexp $pattern $text -> value($kind)]} {
      error "$file has no ${kind}_clock_tree_path arc on the slice clock pin"
    }
  }
  list $value(min) $value(max)
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Register arrivals (midway between early and late) in ps, by instance. The
# wires are estimated again from placement or global route, or else taken as
# they stand (extracted).
proc measure_registers {{estimate -placement}} {
  global arrival clock_shift
  array unset arrival
  array unset clock_shift
  if {$estimate eq "-placement" && [trunk_shifts]} {
    # estimated already, branch RC in place
  } elseif {$estimate ne ""} {
    estimate_parasitics $estimate
  }
  dict for {clock pins} [::clock_arrival::latencies twc_slice] {
    dict for {pin corners} $pins {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      dict for {corner time} $corners {
        set arrival($corner,$name) [expr {[sta::time_sta_ui $time] - [shift_of $corner $name]}]
        set arrival(clock,$name) $clock
      }
    }
  }
}

# Arrival at each slice clock pin, in ps, by slice instance
proc slice_arrivals {corner} {
  set result {}
  foreach cell [get_cells -filter "ref_name == twc_slice" *] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk_core"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set name [[sta::sta_to_db_inst $cell] getName]
    dict set result $name [expr {[sta::time_sta_ui [dict get $times clk_core $corner]] - [shift_of $corner $name]}]
  }
  return $result
}

# Trunk shifts
# On placement estimates every clock wire takes one RC, the branches' own,
# though the trunk is wide. Each pin that a trunk wire feeds (hubs, slice taps,
# their pads) is timed with the trunk's RC and with the branches', and every
# register and slice pin below it is taken earlier by the difference. The
# branch estimate stays in place. Returns 0 where the database has no trunk.
proc shift_of {corner name} {
  if {[info exists ::clock_shift($corner,$name)]} { return $::clock_shift($corner,$name) }
  return 0.0
}

proc shift_walk {net sink} {
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      shift_walk [[$inst findITerm GCLK] getNet] $sink
    } elseif {[regexp {^(BUF|HB|INV)} $master] && ![string match clk_trunk_* [$inst getName]]} {
      shift_walk [[$inst findITerm Y] getNet] $sink
    } else {
      dict set ::shift_owner [$inst getName] $sink
    }
  }
}

proc trunk_shifts {} {
  global clock_shift
  set block [ord::get_db_block]
  set sinks {}
  for {set index 0} {[set net [$block findNet clk_trunk_$index]] ne "NULL"} {incr index} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match clk_trunk_* [[$iterm getInst] getName]]} continue
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} { return 0 }
  set slice_pins [dict create]
  foreach cell [get_cells -filter "ref_name == twc_slice" *] {
    dict set slice_pins [[sta::sta_to_db_inst $cell] getName] \
      [get_pins -of_objects $cell -filter "lib_pin_name == clk_core"]
  }
  set ::shift_owner [dict create]
  set pins {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      dict set ::shift_owner $name $name
      lappend pins $name [dict get $slice_pins $name]
    } else {
      shift_walk [[$inst findITerm Y] getNet] $name
      lappend pins $name [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  foreach kind {trunk branch} {
    clock_wire_rc $kind
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach {name pin} $pins {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      foreach corner {slow fast} {
        set at($kind,$corner,$name) [sta::time_sta_ui [dict get $times clk_core $corner]]
      }
    }
  }
  dict for {owner sink} $::shift_owner {
    foreach corner {slow fast} {
      set clock_shift($corner,$owner) [expr {$at(branch,$corner,$sink) - $at(trunk,$corner,$sink)}]
    }
  }
  return 1
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# ------------------------------------------------------------------------------
# Clock and stage reports
# ------------------------------------------------------------------------------

# Arrivals at both corners across the hierarchy: the slice pins, the top's
# registers, and the slice registers implied by the slice's own insertion.
proc clock_report {title file {estimate -placement}} {
  global arrival slice_insertion
  measure_registers $estimate
  set report [open $file a]
  puts $report "$title\n"
  foreach corner {slow fast} {
    lassign $slice_insertion($corner) early late
    set pins [slice_arrivals $corner]
    puts $report [format "%s corner, slice insertion %.1f to %.1f ps" $corner $early $late]
    puts $report [format "  %-26s %8s %14s %14s" slice pin_ps registers_from registers_to]
    set low {}
    set high {}
    dict for {name time} $pins {
      puts $report [format "  %-26s %8.1f %14.1f %14.1f" $name $time [expr {$time + $early}] [expr {$time + $late}]]
      lappend low  [expr {$time + $early}]
      lappend high [expr {$time + $late}]
    }
    foreach clock {clk_core clk_apb} {
      set times {}
      foreach key [array names arrival clock,*] {
        if {$arrival($key) eq $clock} { lappend times $arrival($corner,[string range $key 6 end]) }
      }
      if {![llength $times]} continue
      set times [lsort -real $times]
      puts $report [format "  %-26s min %7.1f  max %7.1f  mean %7.1f  (%d registers)" "top $clock" \
        [lindex $times 0] [lindex $times end] [mean $times] [llength $times]]
      if {$clock eq "clk_core"} {
        lappend low  [lindex $times 0]
        lappend high [lindex $times end]
      }
    }
    set earliest [tcl::mathfunc::min {*}$low]
    set latest   [tcl::mathfunc::max {*}$high]
    puts $report [format "  clk_core across the hierarchy: %.1f to %.1f ps, skew %.1f ps\n" \
      $earliest $latest [expr {$latest - $earliest}]]
  }
  close $report
}

# Cells and worst slack of both corners, printed and written to NAME_summary.txt
proc stage_summary {name} {
  set report [open $::top_dir/${name}_summary.txt w]
  set cells 0
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
  }
  set lines [list [format "Cells                 %d (std cells with taps), %.1f um2" $cells $area]]
  foreach corner {slow fast} {
    foreach {side label} {max Setup min Hold} {
      lappend lines [format "%-5s at %-4s         WNS %7.1f ps  TNS %9.1f ps" $label $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]]
    }
  }
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}

# ------------------------------------------------------------------------------
# Cells over the slice row
# ------------------------------------------------------------------------------

# Repair puts new cells on the straight line between their pins, over a slice
# or a channel too, where no row is, and the legalizer searches only nearby.
# Each such cell first moves to the nearest band edge: north, west or east.
proc move_into_bands {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set west {}
  set east {}
  set top {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "twc_slice"} continue
    set box [$inst getBBox]
    set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
    set east [expr {$east eq "" ? [$box xMax] : max($east, [$box xMax])}]
    set top  [expr {$top eq "" ? [$box yMax] : max($top, [$box yMax])}]
  }
  set margin [expr {round(1.5 * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$x + $width <= $west || $x >= $east || $y >= $top} continue
    set to_north [expr {$top + $margin - $y}]
    set to_west  [expr {$x + $width - $west + $margin}]
    set to_east  [expr {$east + $margin - $x}]
    if {$to_north <= $to_west && $to_north <= $to_east} {
      $inst setLocation $x [expr {$top + $margin}]
    } elseif {$to_west <= $to_east} {
      $inst setLocation [expr {$west - $width - $margin}] $y
    } else {
      $inst setLocation [expr {$east + $margin}] $y
    }
    incr moved
  }
  puts "move_into_bands: $moved cells"
}
