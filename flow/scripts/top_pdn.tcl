# ------------------------------------------------------------------------------
# top_pdn.tcl: rails, M7 straps, M8 and M9 mesh, bump feeds
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] top_setup.tcl]
read_db $top_dir/2_floorplan.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Bands and slices
# ------------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Cell rails in the bands and channels
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 over the whole die: over a slice it lands on the slice's M6 block pins, in
# the bands the rails reach it by via stacks. No M5 or M6 straps are used, so
# the north band keeps those layers for east-west signals.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# M8 and M9 mesh: every 10.8 um on M8, and on M9 a group of six straps along
# each bump column. The four inner ones lie under the pad, so that a bump's
# whole pad feeds the grid. The two outer ones carry current up to the north
# edge, where VDD dropped 4.26% with four straps a column (run V2).
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
set bump_pitch 50.0
set pad_straps {-6.0 -2.0 2.0 6.0}
set column_straps {-10.0 -6.0 -2.0 2.0 6.0 10.0}
foreach net {VDD VSS} first {25.0 50.0} {
  foreach strap $column_straps {
    add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $bump_pitch -nets $net \
      -offset [expr {$first + $strap - 0.8}]
  }
}

add_pdn_connect -grid top -layers {M1 M2}
# The rails' stacks up to M7: pdngen's default V6 arrays stand 34 nm apart
# where the kit's deck asks 45 nm (V6 spacing at 60,127 places in run V3).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}

# Default cut arrays between M8 and M9 break the spacing rules of the kit
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The slices' M6 block pins meet the M7 straps. pdngen's default V6 arrays stand
# closer than the kit's cut spacing allows.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells twc_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

puts "pdngen start [clock format [clock seconds] -format %T]"
pdngen
puts "pdngen end [clock format [clock seconds] -format %T]"

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# One VDD and one VSS bump every 50 um in each direction, VSS offset by half a
# pitch in both. Each is modelled as a 16 um pad: its feed points are spread
# along the M9 straps that it covers, every 4 um. The rows stand 6 um north of
# the columns' pattern, so that the last VSS pad still fits below the north
# edge and the last VDD row lies 6 um nearer to the dense north band.
set pad 16.0
set row_shift 6.0
set bumps [open $top_dir/3_pdn_bumps.csv w]
puts $bumps "net,x_um,y_um"
set count(VDD) 0
set count(VSS) 0
foreach net {VDD VSS} first {25.0 50.0} {
  for {set x $first} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$first + $row_shift}]} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      incr count($net)
      foreach strap $pad_straps {
        for {set dy [expr {-$pad / 2}]} {$dy <= $pad / 2} {set dy [expr {$dy + 4.0}]} {
          puts $bumps [format "%s,%.3f,%.3f" $net [expr {$x + $strap}] [expr {$y + $dy}]]
        }
      }
    }
  }
}
close $bumps
puts [format "bumps: %d VDD, %d VSS" $count(VDD) $count(VSS)]

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $top_dir/3_pdn.odb
