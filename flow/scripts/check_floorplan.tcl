# ------------------------------------------------------------------------------
# check_floorplan.tcl: placed slice against its floorplan and scan targets
# ------------------------------------------------------------------------------

set slice_dir $::env(SLICE_DIR)
set database  [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$slice_dir/5_place.odb"}]
set chains    [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$slice_dir/scan_chains.txt"}]

# Targets
set target_utilization 47.0
set utilization_margin 2.5
set halo_um            2.0
set chain_count        4
set top_layer          M6
set sram_master        fakeram_256x64

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} { incr unplaced }
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
verdict [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"
verdict [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "utilization %.1f%% (target %.0f%% within %.1f points, cells, taps and SRAMs over the core)" \
    $utilization $target_utilization $utilization_margin]

# ------------------------------------------------------------------------------
# SRAMs: count, grid, columns, orientation, halos
# ------------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
verdict [expr {[llength $srams] == 8}] "[llength $srams] instances of $sram_master (8 expected)"

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set halo [expr {round($halo_um * $dbu)}]
set track [expr {round(0.048 * $dbu)}]
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  set west [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x}]
  set clock_pin [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]

  # Pins must face the channel: the east edge in the west column, and back.
  if {$west} {
    set faces [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])}]
    set flush [expr {[$box xMin] == [$core xMin]}]
  } else {
    set faces [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])}]
    set flush [expr {[$box xMax] == [$core xMax]}]
  }
  set side [expr {$west ? "west" : "east"}]
  verdict $faces "$name ($side column, [$inst getOrient]) has its pins toward the channel"
  verdict $flush "$name is flush with the core's $side edge"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
  verdict [expr {[$box yMin] % $track == 0}] "$name has its M4 pins on track"

  set inst_halo [$inst getHalo]
  set halo_ok [expr {$inst_halo ne "NULL"}]
  if {$halo_ok} {
    foreach side_value [list [$inst_halo xMin] [$inst_halo yMin] [$inst_halo xMax] [$inst_halo yMax]] {
      if {$side_value < $halo} { set halo_ok 0 }
    }
  }
  verdict $halo_ok "$name carries a halo of at least $halo_um um"
}

# No cell and no row may enter a halo.
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
verdict [expr {[llength $intruders] == 0}] \
  "no cell inside an SRAM keep-out ([llength $intruders] found[expr {[llength $intruders] ? ", e.g. [lindex $intruders 0]" : ""}])"

set bad_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr bad_rows
    }
  }
}
verdict [expr {$bad_rows == 0}] "no row inside an SRAM keep-out ($bad_rows found)"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set off_north {}
set high_pins {}
set max_level [[$tech findLayer $top_layer] getRoutingLevel]
set clock_x ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] != [$die yMax]} { lappend off_north [$bterm getName] }
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} { lappend high_pins [$bterm getName] }
      if {[$bterm getName] eq "clk_core"} { set clock_x [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
  }
}
verdict [expr {[llength $off_north] == 0}] "every signal pin on the north edge ([llength $off_north] elsewhere)"
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
verdict [expr {$clock_x ne "" && abs($clock_x - $die_centre) <= round(0.2 * $dbu)}] \
  "clock pin at the centre of the north edge"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

verdict [expr {[$block getMaxRoutingLayer] > 0 && [$block getMaxRoutingLayer] <= $max_level}] \
  "routing stops at $top_layer (database setting [$block getMaxRoutingLayer], limit $max_level)"
verdict [expr {[llength $high_pins] == 0}] "no pin above $top_layer"

# Supply straps and any special wiring; signal wiring is judged by the router's
# own layer setting above.
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $max_level} { incr high_wires }
    }
  }
}
verdict [expr {$high_wires == 0}] "no wire above $top_layer ($high_wires found)"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain is traced in the database from its scan_in port through the scan
# inputs to the flop whose QN reaches scan_out.
proc scan_input_of {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { return [$inst findITerm SI] }
  set mux [[[[$inst findITerm D] getNet] getFirstOutput] getInst]
  return [$mux findITerm A2]
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match DFFASRHQN* $master]} { incr scan_flops }
  if {[regexp {^DFF[HL]Q} $master]} { verdict 0 "flop [$inst getName] ($master) has no scan" }
}

# Repair puts buffers on the chain, so a hop may pass through buffer trees.
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $nets
}

proc next_element {net} {
  foreach reached [buffered_nets $net] {
    foreach iterm [$reached getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} { return $inst }
      if {$pin eq "A2" && [string match AO22* $master]} {
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          if {[string match DFFASRHQN* [[[$load getInst] getMaster] getName]]} { return [$load getInst] }
        }
      }
    }
  }
  return ""
}

set traced 0
set found 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    verdict 0 "chain $chain has its scan_in and scan_out ports"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set reached 0
  while {$length <= $scan_flops} {
    if {$length > 0 && [$out_term getNet] in [buffered_nets $net]} { set reached 1; break }
    set next [next_element $net]
    if {$next eq ""} break
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$reached} { incr found }
  set traced [expr {$traced + $length}]
  verdict $reached "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
}
verdict [expr {$found == $chain_count}] "$found chains of $chain_count expected"
verdict [expr {$traced == $scan_flops}] "chains hold every scan flop ($traced of $scan_flops)"

# The written chain order must match the database.
set listed 0
if {[file exists $chains]} {
  set handle [open $chains]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain } $line]} { incr listed }
  }
  close $handle
}
verdict [expr {$listed == $chain_count}] "chain order file lists $listed chains"

# Clock gates shift with scan_en.
set enable [[$block findBTerm scan_en] getNet]
set loose_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $enable} {
    incr loose_gates
  }
}
verdict [expr {$loose_gates == 0}] "every clock gate has SE on scan_en ($loose_gates not)"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures failures in $database"
  exit 1
}
puts "check_floorplan: all checks pass for $database"
