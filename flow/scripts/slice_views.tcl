# ------------------------------------------------------------------------------
# slice_views.tcl: abstract and timing model of the slice for the top
# ------------------------------------------------------------------------------
# One session per corner (SLICE_CORNER), because a session with several corners
# gives every view the slow clock-to-output.

set slice_input 8_finish.odb
source [file join [file dirname [info script]] slice_load.tcl]

# Routed parasitics and the constraints without input drivers
read_spef $slice_dir/8_finish.spef
set ::clock_tree_built 1
read_sdc $repo_root/constraints/twc_slice_views.sdc
set_propagated_clock [all_clocks]

# Views
write_timing_model -library_name twc_slice_$slice_corner $slice_dir/twc_slice_$slice_corner.lib
if {$slice_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $slice_dir/twc_slice.lef
}
