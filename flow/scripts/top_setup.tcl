# ------------------------------------------------------------------------------
# top_setup.tcl: libraries, corners and parasitics of the top level
# ------------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set top_dir      $::env(TOP_DIR)
set_thread_count $::env(THREADS)

# Timing views: slow for setup, fast for hold
define_corners slow fast
foreach {corner process slice_lib} [list slow SS $::env(SLICE_LIB_SLOW) fast FF $::env(SLICE_LIB_FAST)] {
  foreach vt {L R} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner \
        $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $slice_lib
}

proc read_physical_views {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $::env(SLICE_LEF)
}

proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}
