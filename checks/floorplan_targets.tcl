# ------------------------------------------------------------------------------
# floorplan_targets.tcl: slice utilization and channels between slices
# ------------------------------------------------------------------------------

set check_name     floorplan_targets
set slice_database $::env(HIER_SLICE_RUN)/layout/final.odb
set top_database   $::env(HIER_TOP_RUN)/layout/final.odb
set target_pct     [expr {[info exists ::env(UTILIZATION_TARGET_PCT)] ? $::env(UTILIZATION_TARGET_PCT) : 47}]
set tolerance_pct  [expr {[info exists ::env(UTILIZATION_TOLERANCE_PCT)] ? $::env(UTILIZATION_TOLERANCE_PCT) : 2}]
set channel_limit  [expr {[info exists ::env(CHANNEL_LIMIT_UM)] ? $::env(CHANNEL_LIMIT_UM) : 12}]
set slice_master   twc_slice

proc give_up {text} {
  global check_name
  puts "$check_name: FAIL $text"
  exit 1
}

# Each level is read into a database of its own.
proc open_block {path} {
  if {![file readable $path]} { give_up "missing database $path" }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} { give_up "cannot read $path: $message" }
  set block [[$database getChip] getBlock]
  if {$block eq "NULL"} { give_up "$path holds no block" }
  return $block
}

set failures {}

# ------------------------------------------------------------------------------
# Slice utilization
# ------------------------------------------------------------------------------

# Logic cells, taps and SRAMs over the core, as signoff's utilisation_pct
# counts them. Fillers and decaps stay out, since the routed slice holds them.
set block [open_block $slice_database]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set cell_area  0.0
set sram_area  0.0
set left_out   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  set signals 0
  foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
  if {[$master getType] eq "CORE_SPACER" || (!$signals && [$master getType] ne "CORE_WELLTAP")} {
    incr left_out
    continue
  }
  set cell_area [expr {$cell_area + $area}]
}
if {$core_area <= 0} { give_up "$slice_database has no core area" }
set utilization [expr {100 * ($cell_area + $sram_area) / $core_area}]
set distance    [expr {$utilization - $target_pct}]

puts "Slice utilization from $slice_database"
puts [format "  %-28s %12.1f um2" "core"               $core_area]
puts [format "  %-28s %12.1f um2" "cells and taps"     $cell_area]
puts [format "  %-28s %12.1f um2" "SRAMs"              $sram_area]
puts [format "  %-28s %12d"       "fillers and decaps" $left_out]
puts [format "  %-28s %12.1f %%  (%+.1f points from %g%%, tolerance %g)" "utilization" \
        $utilization $distance $target_pct $tolerance_pct]
if {abs($distance) > $tolerance_pct} {
  lappend failures [format "utilization %.1f%% (%+.1f points)" $utilization $distance]
}

# ------------------------------------------------------------------------------
# Channels between slices
# ------------------------------------------------------------------------------

set block [open_block $top_database]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  if {![$inst isPlaced]} { give_up "[$inst getName] is not placed" }
  set box [$inst getBBox]
  lappend boxes [list [string map {\\ ""} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] < 2} { give_up "[llength $boxes] instances of $slice_master in $top_database" }

# The channel of a slice is the gap to its nearest neighbour to the east, and
# to the north, among the slices that face it.
set channels {}
foreach one $boxes {
  lassign $one name x0 y0 x1 y1
  set east  ""
  set north ""
  foreach other $boxes {
    lassign $other other_name u0 v0 u1 v1
    if {$other_name eq $name} continue
    if {$v0 < $y1 && $v1 > $y0 && $u0 >= $x0 && ($east eq "" || $u0 < [lindex $east 1])} {
      set east [list $other_name $u0]
    }
    if {$u0 < $x1 && $u1 > $x0 && $v0 >= $y0 && ($north eq "" || $v0 < [lindex $north 1])} {
      set north [list $other_name $v0]
    }
  }
  if {$east ne ""}  { lappend channels [list $name [lindex $east 0]  [expr {([lindex $east 1] - $x1) / $dbu}]] }
  if {$north ne ""} { lappend channels [list $name [lindex $north 0] [expr {([lindex $north 1] - $y1) / $dbu}]] }
}
if {![llength $channels]} { give_up "no two slices face each other in $top_database" }

puts "\nChannels between the [llength $boxes] slices of $top_database (um)"
set widest 0.0
foreach channel [lsort -real -index 2 $channels] {
  lassign $channel from to width
  puts [format "  %-22s %-22s %8.3f" $from $to $width]
  set widest [expr {max($widest, $width)}]
  if {$width < 0} { lappend failures "$from overlaps $to" }
}
if {$widest > $channel_limit} {
  lappend failures [format "channel of %.3f um" $widest]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  puts "$check_name: FAIL [join $failures {, }] (utilization ${target_pct}% +/- $tolerance_pct points, channels at most $channel_limit um)"
  exit 1
}
puts [format "%s: PASS slice utilization %.1f%% (%+.1f points from %g%%), widest channel %.3f um (at most %g)" \
        $check_name $utilization $distance $target_pct $widest $channel_limit]
