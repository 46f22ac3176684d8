# ------------------------------------------------------------------------------
# top_route_repair_fx.tcl: trial variants of top_route_repair.tcl (runs FX1
# to FX3), not in the flow
# ------------------------------------------------------------------------------
#
# Runs FX1 and FX2 set TOP_REPAIR_ENABLE_STEP=1 (FX2 with TOP_DROUTE_END_ITER=30),
# FX3 leaves it unset; each ran on L2's 7_3_closure.odb in a scratch TOP_DIR,
# with the environment of make top-fix. None cleared the closure route's three
# faults (runs/l3_leaf_split.rst), and the flow keeps top_route_repair.tcl.

# The route stage's pass cap leaves faults in the crowded spots of the north
# band, such as the repeaters above slices 0 and 1 (194 after nine passes,
# run D6). Further passes of the whole router run on one core. Here only the
# nets at the faults and their neighbours lose their wires, the global router
# gives them new guides, and the detailed router routes them around the rest.
#
# TOP_ROUTE_REPAIR_INPUT names the routed database (7_route by default) and
# its fault report (<input>_drc.rpt), TOP_ROUTE_REPAIR_OUTPUT the result
# (7_2_route_repair), and TOP_ROUTE_REPAIR_MARGIN the reach around each
# fault in um (1.0). The closure's route goes through here as 7_3_fix: an
# input without a fault is written out unchanged.

source [file join [file dirname [info script]] .. scripts top_setup.tcl]
set repair_input  [expr {[info exists ::env(TOP_ROUTE_REPAIR_INPUT)] ? $::env(TOP_ROUTE_REPAIR_INPUT) : "7_route"}]
set repair_output [expr {[info exists ::env(TOP_ROUTE_REPAIR_OUTPUT)] ? $::env(TOP_ROUTE_REPAIR_OUTPUT) : "7_2_route_repair"}]
set repair_margin [expr {[info exists ::env(TOP_ROUTE_REPAIR_MARGIN)] ? $::env(TOP_ROUTE_REPAIR_MARGIN) : 1.0}]
read_db $top_dir/$repair_input.odb
read_trunk_views
source $platform_dir/liberty_suppressions.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]
top_settings

proc elapsed {} { return "[expr {[clock seconds] - $::start}] s" }

proc marker_count {file} {
  if {![file exists $file]} { return 0 }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# ------------------------------------------------------------------------------
# Nets at the faults
# ------------------------------------------------------------------------------

# Each fault's box, widened by the margin, takes the signal nets of every cell
# it touches, besides the nets and cells that the report names.
set margin [expr {round($repair_margin * $dbu)}]
set stream [open $top_dir/${repair_input}_drc.rpt]
set report [read $stream]
close $stream

#
# A net that the report names is always taken. Of the nets around a fault,
# clock nets and nets of more than 16 pins are left wired: the scan enable
# nets of the north band have some 60 pins each across the band, and once
# such a net had lost its wire the router stopped on the SE pin of a scan
# flop far from any fault (DRT-1231, four times in a row in L2's top).
set big_net_pins 16
set nets [dict create]
proc take_net {net {named 0}} {
  if {$net eq "NULL" || [$net isSpecial]} return
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} return
  if {!$named && ($type eq "CLOCK" || [llength [$net getITerms]] > $::big_net_pins)} return
  dict set ::nets [$net getName] $net
}
proc take_inst {inst} {
  foreach iterm [$inst getITerms] {
    take_net [$iterm getNet]
  }
}
proc find_named {kind name} {
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} { return $object }
  }
  return "NULL"
}

# Cells are binned on a 5 um grid, so that each box looks at a few bins only.
set bin [expr {5 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend bins $bx,$by $inst
    }
  }
}

set faults 0
foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
    {srcs:([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $report] {
  incr faults
  foreach source [split [string trim $sources]] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      take_net [find_named Net $name] 1
    } elseif {[regexp {^inst:(.+)$} $source -> name]} {
      set inst [find_named Inst $name]
      if {$inst ne "NULL"} { take_inst $inst }
    }
  }
  set lx [expr {round($x1 * $dbu) - $margin}]
  set ly [expr {round($y1 * $dbu) - $margin}]
  set ux [expr {round($x2 * $dbu) + $margin}]
  set uy [expr {round($y2 * $dbu) + $margin}]
  for {set bx [expr {$lx / $bin}]} {$bx <= $ux / $bin} {incr bx} {
    for {set by [expr {$ly / $bin}]} {$by <= $uy / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach inst [dict get $bins $bx,$by] {
        set box [$inst getBBox]
        if {[$box xMax] < $lx || [$box xMin] > $ux || [$box yMax] < $ly || [$box yMin] > $uy} continue
        take_inst $inst
      }
    }
  }
}
puts "Faults read: $faults; nets to route again: [dict size $nets] after [elapsed]"
if {!$faults} {
  if {[regexp {violation type:} $report]} {
    error "faults in $top_dir/${repair_input}_drc.rpt that this script does not read"
  }
  write_db $top_dir/$repair_output.odb
  puts "No fault in $top_dir/${repair_input}_drc.rpt: $repair_output.odb is the input unchanged"
  exit
}

# ------------------------------------------------------------------------------
# Route again
# ------------------------------------------------------------------------------

# The nets lose their wires inside the global router's incremental mode, which
# gives them new guides when it closes.
set_global_routing_layer_adjustment M2-M7 0.10
global_route -start_incremental
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set congestion_report $top_dir/${repair_output}_congestion.rpt
global_route -end_incremental -congestion_report_file $congestion_report
puts "Global route overflow: [marker_count $congestion_report] gcells after [elapsed]"

# The router can stop on a pin without an access point (DRT-1231). The pin is
# named only in the router's log. Its access is blocked by the kept wires of
# other nets over its cell, so the pin's net and every net with a wire or via
# on M1 to M3 within 0.25 um of the cell lose their wires, and the router runs
# again. (The
# nets of the neighbouring cells, taken before, need not be the ones over the
# pin, and took the big scan enable nets with them.)
proc blocking_nets {inst} {
  set box [$inst getBBox]
  set reach [expr {$::dbu / 4}]
  set lx [expr {[$box xMin] - $reach}]
  set ly [expr {[$box yMin] - $reach}]
  set ux [expr {[$box xMax] + $reach}]
  set uy [expr {[$box yMax] + $reach}]
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set rect [$shape cget -shape]
        if {[$rect xMax] < $lx || [$rect xMin] > $ux || [$rect yMax] < $ly || [$rect yMin] > $uy} continue
        if {[$rect isVia]} {
          set via [$rect getTechVia]
          set layer [expr {$via eq "NULL" ? [[$rect getVia] getBottomLayer] : [$via getBottomLayer]}]
        } else {
          set layer [$rect getTechLayer]
        }
        if {[$layer getRoutingLevel] > 3} continue
        set hit 1
        break
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

set end_iter [expr {[info exists ::env(TOP_DROUTE_END_ITER)] ? $::env(TOP_DROUTE_END_ITER) : 8}]
set drc_report $top_dir/${repair_output}_drc.rpt
set enable_step [expr {[info exists ::env(TOP_REPAIR_ENABLE_STEP)] && $::env(TOP_REPAIR_ENABLE_STEP)}]
set enable_freed 0
for {set attempt 1} {1} {incr attempt} {
  set route_log $top_dir/${repair_output}_$attempt.log
  set failed [catch {
    tee -file $route_log [list detailed_route \
        -output_drc $drc_report \
        -drc_report_iter_step 5 \
        -droute_end_iter $end_iter \
        -verbose 1]
  } message]
  if {!$failed} break
  if {$attempt == ($enable_step ? 6 : 10) || ![string match *1231* $message]} {
    error $message
  }
  set stream [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  set freed 0
  # FX1 and FX2: at the first stop on an SE pin every scan enable net loses
  # its wire at once.
  if {$enable_step && !$enable_freed && [regexp {/SE$} [lindex $pins 1]]} {
    set enable_freed 1
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbWire_destroy [$net getWire]
          incr freed
          break
        }
      }
    }
    puts "  scan enable nets that lose their wires: $freed"
  }
  foreach {line word} $pins {
    set iterm [find_named ITerm $word]
    if {$iterm eq "NULL"} continue
    set own [$iterm getNet]
    set blockers [blocking_nets [$iterm getInst]]
    if {$own ne "NULL" && [$own getWire] ne "NULL"} {
      lappend blockers $own
    }
    foreach net [lsort -unique $blockers] {
      if {[$net getWire] eq "NULL"} continue
      puts "  $word: [$net getName] loses its wire"
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "Pin access failed on [expr {[llength $pins] / 2}] pins: $freed more nets lose their wires (attempt $attempt)"
  if {!$freed} {
    error "pin access failed on pins whose neighbours have no wire left: $message"
  }
}
set violations [marker_count $drc_report]
puts "Detailed route violations: $violations after [elapsed]"
check_antennas -report_file $top_dir/${repair_output}_antenna.rpt
write_db $top_dir/$repair_output.odb
puts "Route repair done after [elapsed]"
