# ------------------------------------------------------------------------------
# slice_scan.tcl: scan flop swap of the slice
# ------------------------------------------------------------------------------

set slice_input 3_pdn.odb
source [file join [file dirname [info script]] slice_load.tcl]
source [file join [file dirname [info script]] scan_insert.tcl]

set scan_enable_port scan_en
scan_swap

# New cells join the supplies before placement.
global_connect
write_db $slice_dir/4_scan.odb
