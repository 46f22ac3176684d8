# ------------------------------------------------------------------------------
# slice_views.tcl: abstract and timing model of the slice for the top
# ------------------------------------------------------------------------------
# One session per corner, because a session with several corners gives every
# view the slow clock-to-output. The views come from the latest slice database.

set slice_input $::env(VIEW_DB)
source [file join [file dirname [info script]] slice_load.tcl]
read_sdc $repo_root/constraints/twc_slice_func.sdc

# The model still counts the SDC's port driver into its input arcs (about
# 25 ps); views for sign-off of the top are to be written from the routed
# slice with a constraint file that has no driving cell.
estimate_parasitics -placement

# Views
set corner_name [expr {$slice_corner eq "SS" ? "slow" : "fast"}]
write_timing_model -library_name twc_slice_$corner_name $slice_dir/twc_slice_$corner_name.lib
if {$slice_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $slice_dir/twc_slice.lef
}
