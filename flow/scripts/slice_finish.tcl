# ------------------------------------------------------------------------------
# slice_finish.tcl: fill, hand-off files and final timing
# ------------------------------------------------------------------------------

set slice_input   7_4_eco.odb
set slice_corners {SS FF}
source [file join [file dirname [info script]] slice_load.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fillers only, because the decap cells carry M1 shapes that the routed pin
# wiring has not been kept clear of. Each flavour has its own, since a gap
# takes the filler of its neighbours' threshold implant.
set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Hand-off files
# ------------------------------------------------------------------------------

# These are written ahead of extraction, which drops the router's patches.
write_db      $slice_dir/8_finish.odb
write_def     $slice_dir/8_finish.def
write_verilog $slice_dir/8_finish.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $slice_dir/8_finish.spef
foreach corner $slice_corners {
  read_spef -corner $corner $slice_dir/8_finish.spef
}

# ------------------------------------------------------------------------------
# Final timing
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $repo_root/constraints/twc_slice_func.sdc
set_propagated_clock [all_clocks]
stage_summary 8_finish

report_clock_skew -setup -scenes SS -digits 1 > $slice_dir/8_finish_clock.rpt
report_clock_skew -hold -scenes FF -digits 1 >> $slice_dir/8_finish_clock.rpt
report_clock_latency -scenes SS -digits 1 >> $slice_dir/8_finish_clock.rpt
report_clock_latency -scenes FF -digits 1 >> $slice_dir/8_finish_clock.rpt
report_checks -from [conflict_starts] -scenes SS -path_delay max -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $slice_dir/8_finish_conflict.rpt
foreach corner $slice_corners {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $slice_dir/8_finish_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $slice_dir/8_finish_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $slice_dir/8_finish_drv.rpt

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

# Supply nets are hidden, because at this scale their straps cover the cells.
# The drawing is then halved and cut to 16 colours.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $slice_dir/8_finish_full.png
if {[catch {exec magick $slice_dir/8_finish_full.png -resize 50% -colors 16 $slice_dir/8_finish.png} message]} {
  puts "Layout picture kept at full size: $message"
  file copy -force $slice_dir/8_finish_full.png $slice_dir/8_finish.png
}
