# ------------------------------------------------------------------------------
# slice_pdn.tcl: rails, M5 and M6 straps and SRAM connections
# ------------------------------------------------------------------------------

set slice_input 2_floorplan.odb
source [file join [file dirname [info script]] slice_load.tcl]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Slice grid
# ------------------------------------------------------------------------------

# The M6 straps are the block's supply pins, reached by the top's M7 straps.
# Strap widths equal the bar-via lengths of V4 (0.12) and V5 (0.288), which the
# deck wants to span the full width of the upper strap.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.120 -spacing 0.072 -pitch 4.32 -offset 0.300
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513

# Cuts of the stacked vias keep 58 nm pitches, above the deck's 33 nm spacing
# for a 24 nm cut, so neighbouring arrays cannot close in on each other.
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6} -cut_pitch {0.058 0.058}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The M5 straps run over every SRAM and drop onto its horizontal M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5} -cut_pitch {0.058 0.058}

pdngen

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $slice_dir/3_pdn.odb
