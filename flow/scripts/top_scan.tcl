# ------------------------------------------------------------------------------
# top_scan.tcl: slice chain outputs and the top's own chains
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] top_setup.tcl]
read_db $top_dir/3_pdn.odb

set block [ord::get_db_block]
set slice_chains 4
set report [open $top_dir/4_scan.rpt w]

# ------------------------------------------------------------------------------
# Slice chains
# ------------------------------------------------------------------------------

# The RTL ties scan_out low and leaves the slices' scan_out pins open, so each
# slice chain is closed here: slice s, chain k drives scan_out[4s+k]. Its
# scan_in already reaches the slice in the RTL.
proc port_net {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} { error "no port $name" }
  return [$term getNet]
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "twc_slice"} continue
  set index [lindex [regexp -all -inline {[0-9]+} [$inst getName]] end]
  lappend slices [list $index $inst]
}
set slices [lmap entry [lsort -integer -index 0 $slices] { lindex $entry 1 }]

set orphans {}
set index 0
foreach slice $slices {
  for {set bit 0} {$bit < $slice_chains} {incr bit} {
    set chain [expr {$index * $slice_chains + $bit}]
    set net [port_net "scan_out\[$chain\]"]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend orphans [$iterm getInst]
        $iterm disconnect
      }
    }
    set pin [$slice findITerm "scan_out\[$bit\]"]
    if {[$pin getNet] ne "NULL"} { error "[$slice getName]/scan_out\[$bit\] is already connected" }
    $pin connect $net
    puts $report [format "chain %2d  %-24s -> scan_out\[%d\]" $chain "[$slice getName]/scan_out\[$bit\]" $chain]
  }
  incr index
}

# The tie buffers left without a load go, and so does the tie cell once nothing
# else reads it. They go in the order of their names: an order of the object
# handles, which carry addresses, made the database's later instance order
# and so the whole placement depend on the build folder's path (run L1).
set orphan_names [dict create]
foreach inst $orphans { dict set orphan_names [$inst getName] $inst }
foreach inst [lmap name [lsort [dict keys $orphan_names]] { dict get $orphan_names $name }] {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr loads }
  }
  if {$loads} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie_net [$iterm getNet]
      $iterm disconnect
      if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }
  odb::dbInst_destroy $inst
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Every flop of the top becomes a scan flop and every clock gate passes the
# clock while scan_en is high. The chains are stitched after global placement.
source $::env(SCAN_INSERT)
set scan_enable_port scan_en
scan_swap
global_connect

# The swap rebuilds every flop, so the new cells rejoin their unit's region by
# the unit's instance name.
foreach group [$block getGroups] {
  set prefix "[$group getName]/"
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
      incr added
    }
  }
  puts $report [format "region %-20s %6d cells, %6d rejoined after the swap" \
    [$group getName] [llength [$group getInsts]] $added]
}

close $report
write_db $top_dir/4_scan.odb
