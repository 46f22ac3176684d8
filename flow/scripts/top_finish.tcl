# ------------------------------------------------------------------------------
# top_finish.tcl: fill, hand-off files and final timing of the top
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] top_slvt_logic.tcl]
read_db $top_dir/[expr {[info exists ::env(TOP_FINISH_INPUT)] ? $::env(TOP_FINISH_INPUT) : "7_3_closure.odb"}]
read_trunk_views
source $platform_dir/liberty_suppressions.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]
top_settings

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fillers only, because the decap cells carry M1 shapes that the routed pin
# wiring has not been kept clear of. Each flavour has its own, since a gap
# takes the filler of its neighbours' threshold implant, and the trunk and
# some repair cells are SLVT.
set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose

# Cells kept from resizing (the scan enable's delay cells) refuse every new
# connection while they are dont_touch (ODB-0369), so global_connect had left
# their supply pins on no net, and signoff's ir could not count their
# current (run V10). They are released for it and kept again.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { lappend kept $inst }
}
foreach inst $kept { $inst setDoNotTouch 0 }
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }
puts "Supplies joined, [llength $kept] dont_touch cells released for it"

# ------------------------------------------------------------------------------
# Instance names
# ------------------------------------------------------------------------------

# The clock-tree stage names each tap buffer after the net it drives
# (clk_apb_root, clk_trunk_0 and 560 more), which Verilog does not allow: a
# module's nets and instances share one name space, and Yosys stopped on the
# netlist that sign-off writes (run V1). The buffers take a suffix.
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
    incr renamed
  }
}
puts "Instances renamed apart from nets of the same name: $renamed"

# ------------------------------------------------------------------------------
# Hand-off files
# ------------------------------------------------------------------------------

# These are written ahead of extraction, which drops the router's patches.
write_db      $top_dir/8_finish.odb
write_def     $top_dir/8_finish.def
write_verilog $top_dir/8_finish.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/8_finish.spef
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/8_finish.spef
}

# ------------------------------------------------------------------------------
# Final timing
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/ohrid_twc_func.sdc
set_propagated_clock [all_clocks]
stage_summary 8_finish

set slice_insertion(slow) [view_insertion $::env(SLICE_LIB_SLOW)]
set slice_insertion(fast) [view_insertion $::env(SLICE_LIB_FAST)]
set clock_file $top_dir/8_finish_clock.rpt
file delete $clock_file
clock_report "Clock tree on extracted wires" $clock_file ""

foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $top_dir/8_finish_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $top_dir/8_finish_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_dir/8_finish_drv.rpt

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

# Supply nets are hidden, because at this scale their straps cover the cells.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $top_dir/8_finish.png
puts "Run time [expr {[clock seconds] - $start}] s"
