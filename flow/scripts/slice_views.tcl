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
}
