# ------------------------------------------------------------------------------
# slice_views.tcl: abstract and timing model of the slice for the top
# ------------------------------------------------------------------------------
# One session per corner (SLICE_CORNER), because a session with several corners
# gives every view the slow clock-to-output.

# Early views from the clock tree (SLICE_VIEWS_STAGE=6_cts) let the top start
# while the slice routes. Their wires are placement estimates, and they are
# written to SLICE_VIEWS_DIR.
set slice_stage [expr {[info exists ::env(SLICE_VIEWS_STAGE)] ? $::env(SLICE_VIEWS_STAGE) : "8_finish"}]
set slice_input $slice_stage.odb
source [file join [file dirname [info script]] slice_load.tcl]
set views_dir [expr {[info exists ::env(SLICE_VIEWS_DIR)] ? $::env(SLICE_VIEWS_DIR) : $slice_dir}]
file mkdir $views_dir

# Parasitics and the constraints without input drivers
if {$slice_stage eq "8_finish"} {
  read_spef $slice_dir/8_finish.spef
}
set ::clock_tree_built 1
read_sdc $repo_root/constraints/twc_slice_views.sdc
set_propagated_clock [all_clocks]
if {$slice_stage ne "8_finish"} {
  estimate_parasitics -placement
}

# Views
write_timing_model -library_name twc_slice_$slice_corner $views_dir/twc_slice_$slice_corner.lib
if {$slice_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/twc_slice.lef

  # Each occupied layer's obstruction is widened to the whole outline, so that
  # the early abstract and the final one are the same file. The top's
  # database keeps the abstract that its floorplan read, and the bounding box
  # of the occupied shapes moves as the slice is routed: run V19's macros
  # check found the final LEF's obstructions 0.077 um nearer the west and
  # south edges than those of the early abstract, on all twelve layers.
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set outline [format "RECT %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set stream [open $views_dir/twc_slice.lef]
  set lef [read $stream]
  close $stream
  set start [string first "\n  OBS\n" $lef]
  set end   [string first "\n  END\n" $lef $start]
  if {$start < 0 || $end < 0} {
    error "no obstruction section in $views_dir/twc_slice.lef"
  }
  set obstructions [string range $lef $start $end]
  set widened [regsub -all -line {RECT\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s*;} $obstructions $outline]
  if {[regexp -line {RECT|POLYGON} [regsub -all -line {RECT\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s*;} $obstructions {}]]} {
    error "an obstruction shape in $views_dir/twc_slice.lef that this script does not read"
  }
  set stream [open $views_dir/twc_slice.lef w]
  puts -nonewline $stream "[string range $lef 0 [expr {$start - 1}]]$widened[string range $lef [expr {$end + 1}] end]"
  close $stream
}
