# ------------------------------------------------------------------------------
# slice_interface.tcl: pin views of the placed slice for the top's synthesis
# ------------------------------------------------------------------------------
# The top's synthesis reads the slice only as a black box with its pins, so it
# can start from the placed slice. Floorplan and timing of the top read the
# views of the routed slice (slice_views.tcl).

set slice_input 5_place.odb
source [file join [file dirname [info script]] slice_load.tcl]
read_sdc $repo_root/constraints/twc_slice_views.sdc

write_timing_model -library_name twc_slice_interface $slice_dir/twc_slice_interface.lib
write_abstract_lef -bloat_occupied_layers $slice_dir/twc_slice_interface.lef
