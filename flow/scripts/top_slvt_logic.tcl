# ------------------------------------------------------------------------------
# top_slvt_logic.tcl: SLVT logic views for the swap stage and the finish
# ------------------------------------------------------------------------------

# The top is placed and repaired in LVT and RVT, and top_setup.tcl reads only
# the SLVT inverters and buffers, which serve the clock trunk. With those
# views alone the swap stage could take no logic cell from LVT to SLVT: on
# N14 the mesh setup unit's read_address[30] kept -1.5 ps at SS, with every
# logic cell of its path in LVT and no step left (probe Q13). The swap stage
# and the finish also read the SLVT logic views (AO, OA, SIMPLE). Flip-flops
# stay in LVT and RVT: their scan paths are timed in shift mode, which the
# swap stage does not read. SLVT stays below its share of the cells (at most
# 28% of all levels' cells, Ohrid-TWC Specification, section 1).
foreach {corner process} {slow SS fast FF} {
  foreach group {AO OA SIMPLE} {
    read_liberty -corner $corner \
      $platform_dir/lib/NLDM/asap7sc7p5t_${group}_SLVT_${process}_nldm_211120.lib.gz
  }
}
