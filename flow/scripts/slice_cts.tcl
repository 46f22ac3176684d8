# ------------------------------------------------------------------------------
# slice_cts.tcl: clock tree and repair at SS and FF
# ------------------------------------------------------------------------------

set slice_input   5_place.odb
set slice_corners {SS FF}
source [file join [file dirname [info script]] slice_load.tcl]
read_sdc $repo_root/constraints/twc_slice_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocks them well
# apart from the registers. The SRAM clock pins are therefore taken off the
# net while the tree is built and joined to the registers' tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set iterm [$inst findITerm clk]
  if {[[$iterm getNet] getName] ne "clk_core"} {
    error "[$inst getName] is not clocked from clk_core"
  }
  $iterm disconnect
  lappend sram_clocks $iterm
}

# Clock gates
# Synthesis maps every gate to ICGx1 in RVT, which takes 75 ps to drive the
# root buffer of its branch and so sets the longest path of the tree. The gates
# become ICGx4 in LVT, the tree's flavour, and are legalized before the tree.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Clock gates upsized to ICGx4: $gates"

# Root buffer under the pin
# The tree builder places its first buffers well inside the die, so the port
# would drive some 100 um of wire. A buffer in the row under the pin takes
# that load, which saves about 10 ps of insertion.
set port_net [[$block findBTerm clk_core] getNet]
set tree_net [odb::dbNet_create $block clknet_clk_core_pin]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $pin] connect $tree_net
}
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_clk_core_pin]
[$pin_buffer findITerm A] connect $port_net
[$pin_buffer findITerm Y] connect $tree_net
lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
$pin_buffer setLocation $pin_x [expr {[[$block getCoreArea] yMax] - 2 * [[$pin_buffer getMaster] getHeight]}]
$pin_buffer setPlacementStatus PLACED
detailed_placement

# LVT buffers on the M5 wire estimate, with clusters of up to 24 registers
# within 40 um. Clusters of 30 within 60 um left one crossbar leaf at 105 ps
# of clock slew at TT, against 60 ps (run W1).
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets
report_cts

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Nets of the free-running tree, driven by the pin buffer or a tree buffer.
# Branches behind a clock gate are left out.
proc free_running_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets {*}[free_running_nets $output] }
    }
  }
  return $nets
}

# Each SRAM is clocked through two buffers of its own: one beside the feeding
# net's driver, which keeps the long wire off the tree, and one beside the
# clock pin, which loads as much as 40 registers. The SRAMs are clocked about
# 30 ps ahead of the registers' mean: their inputs then meet the macro's 50 ps
# hold with few hold buffers, out of more than 200 ps of setup slack, and the
# read data gains the same. At 50 ps ahead (run C1) the SRAM clocks took half
# of the 100 ps of skew allowed across the hierarchy. The feed is the free-running net whose arrival
# comes nearest that aim, counting 55 ps for the two buffers and 0.15 ps for
# every um of wire, and no net feeds two SRAMs.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_aim [expr {[mean_clock_arrival clk_core SS] - 30}]
set candidates {}
foreach net [free_running_nets $tree_net] {
  set driver [[$net getFirstOutput] getInst]
  set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
  lappend candidates [list $net $driver $arrival]
}
puts [format "SRAM clock aim %.1f ps at SS, %d candidate nets" $sram_aim [llength $candidates]]

proc clock_buffer {name input output x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set buffer_width [[[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] getWidth]
set offset [expr {round(2.2 * $dbu)}]
set used {}
set index 0
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_cost {}
  foreach candidate $candidates {
    lassign $candidate net driver arrival
    if {[$net getName] in $used} continue
    lassign [$driver getLocation] x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set cost [expr {abs($arrival + 55 + 0.15 * $distance - $sram_aim)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best [list $net $driver $arrival $distance]
      set best_cost $cost
    }
  }
  lassign $best feed driver arrival distance
  lappend used [$feed getName]

  # The pin faces the channel, on the side away from the macro's centre.
  set sram_box [[$iterm getInst] getBBox]
  if {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set x [expr {$pin_x + $offset}]
  } else {
    set x [expr {$pin_x - $offset - $buffer_width}]
  }
  lassign [$driver getLocation] driver_x driver_y
  set wire [clock_net clknet_sram_${index}_0]
  set pin_net [clock_net clknet_sram_${index}_1]
  clock_buffer clkbuf_sram_${index}_0 $feed $wire $driver_x $driver_y
  clock_buffer clkbuf_sram_${index}_1 $wire $pin_net $x $pin_y
  $iterm connect $pin_net
  puts [format "  %-36s from %-36s at %.1f ps, %.1f um away" \
    [[$iterm getInst] getName] [$feed getName] $arrival $distance]
  incr index
}

# Tree legalized before repair
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Case analysis holds scan_en in the functional SDC, so repair passes over it
# (repair_design left it alone with the case analysis released as well),
# though it switches in shift mode and reaches every SE pin. The tree is built
# here: clusters of at most 50 SE pins in 15 um bins, a trunk buffer for the
# clusters of each quarter of the slice, and a buffer under the port pin that
# drives the trunk.
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
set enable_clusters [buffer_clusters $enable_net 15 50 BUFx4f_ASAP7_75t_L scan_enable]
set core      [$block getCoreArea]
set trunk_bin [expr {int(ceil(double([$core dy]) / $dbu / 4))}]
set enable_trunk [buffer_clusters $enable_net $trunk_bin 30 BUFx12f_ASAP7_75t_L scan_enable_trunk]

lassign [$enable_port getFirstPinLocation] found pin_x pin_y
set inset [expr {round(2.2 * $dbu)}]
set pin_x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
set pin_y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
set port_loads [lmap iterm [$enable_net getITerms] {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $port_loads \
  -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
  -buffer_name scan_enable_port_buffer -net_name scan_enable_port
puts "Scan enable: [llength $enable_clusters] cluster buffers, [llength $enable_trunk] trunk buffers and a port buffer"

detailed_placement

# ------------------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# the tree has now fixed, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $repo_root/constraints/twc_slice_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_summary 6_cts_tree

# The conflict-check stage is held to a bound 80 ps below the period during
# repair, as at placement, and the bound is dropped after.
set period [get_property [get_clocks clk_core] period]
set_max_delay [expr {$period - $conflict_reserve}] -from [conflict_starts]
repair_timing -setup -setup_margin 0

set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "Hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
unset_path_exceptions -setup -from [conflict_starts]

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# Tree, repair and hold cells join the supplies
global_connect
write_db $slice_dir/6_cts.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
stage_summary 6_cts

report_clock_skew -setup -scenes SS -digits 1 > $slice_dir/6_cts_clock.rpt
report_clock_skew -hold -scenes FF -digits 1 >> $slice_dir/6_cts_clock.rpt
report_clock_latency -scenes SS -digits 1 >> $slice_dir/6_cts_clock.rpt
report_clock_latency -scenes FF -digits 1 >> $slice_dir/6_cts_clock.rpt
report_checks -from [conflict_starts] -scenes SS -path_delay max -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $slice_dir/6_cts_conflict.rpt
foreach corner $slice_corners {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $slice_dir/6_cts_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $slice_dir/6_cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $slice_dir/6_cts_drv.rpt
