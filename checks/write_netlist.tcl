# ------------------------------------------------------------------------------
# write_netlist.tcl: netlist and master pin directions of a database
# ------------------------------------------------------------------------------

read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)

# Master pins
set handle [open $::env(CHECK_PINS) w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set kind [expr {[$master isBlock] ? "block" : "cell"}]
    foreach mterm [$master getMTerms] {
      puts $handle "[$master getName] $kind [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
    }
  }
}
close $handle
