# ------------------------------------------------------------------------------
# slice_load.tcl: libraries and settings shared by the slice stages
# ------------------------------------------------------------------------------

set_thread_count $::env(THREADS)
set repo_root    $::env(REPO_ROOT)
set slice_dir    $::env(SLICE_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Libraries at SS, or at the corner that SLICE_CORNER names (FF for views)
# LVT is the primary flavour (flops, ties, taps and clock buffers), RVT and SLVT
# serve the logic.
set slice_corner [expr {[info exists ::env(SLICE_CORNER)] ? $::env(SLICE_CORNER) : "SS"}]
set slice_vts {LVT RVT SLVT}
set slice_libs {}
foreach vt $slice_vts {
  lappend slice_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${slice_corner}_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${slice_corner}_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${slice_corner}_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${slice_corner}_nldm_220123.lib \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${slice_corner}_nldm_211120.lib.gz
}
lappend slice_libs $platform_dir/lib/NLDM/fakeram_256x64.lib
source $platform_dir/liberty_suppressions.tcl
foreach lib $slice_libs {
  read_liberty $lib
}

# Design
# A stage names its input in slice_input: the netlist for the floorplan, else
# the previous stage's database.
if {[file extension $slice_input] eq ".odb"} {
  read_db $slice_dir/$slice_input
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_verilog $slice_dir/$slice_input
  link_design twc_slice
}

# Cells kept out of repair
# The x1p and xp sizes are barred as in the platform. DFFHQx4 has no scan twin.
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DHL* DLL*} {
  set_dont_use [get_lib_cells */$pattern]
}

# Parasitic estimates and routing layers
# Signals stay on M2 to M6, because the top runs over the slice on M7 only.
proc slice_routing {platform_dir} {
  source $platform_dir/setRC.tcl
  set_routing_layers -signal M2-M6 -clock M4-M6
}
if {[file extension $slice_input] eq ".odb"} {
  slice_routing $platform_dir
}
