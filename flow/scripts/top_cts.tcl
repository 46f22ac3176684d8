# ------------------------------------------------------------------------------
# top_cts.tcl: clock trunk, balanced taps and repair of the top
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] top_setup.tcl]
read_db $top_dir/5_place.odb
read_trunk_views
source $platform_dir/liberty_suppressions.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start [clock seconds]

top_settings
read_sdc $::env(PROJECT_DIR)/constraints/ohrid_twc_func.sdc

proc um {value} { expr {round($value * $::dbu)} }
proc master {name} { [ord::get_db] findMaster $name }
proc centre {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }

# ------------------------------------------------------------------------------
# Budget and slice insertion
# ------------------------------------------------------------------------------

set insertion_limit 595
set slice_insertion(slow) [view_insertion $::env(SLICE_LIB_SLOW)]
set slice_insertion(fast) [view_insertion $::env(SLICE_LIB_FAST)]

# A view written with ideal clocks reports the unbuffered clock net, far
# beyond any built tree, and the taps cannot be balanced against it.
lassign $slice_insertion(slow) slice_early slice_late
if {$slice_late > $insertion_limit} {
  error "slice view gives [format %.0f $slice_late] ps of clock insertion: it was written without a clock tree"
}
set slice_middle [expr {($slice_early + $slice_late) / 2.0}]
puts [format "Slice insertion at SS: %.1f to %.1f ps" $slice_early $slice_late]

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "twc_slice"} { lappend slices $inst }
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
set band_south [[[lindex $slices 0] getBBox] yMax]
set band_y     [expr {$band_south + [um 3]}]
set west_x     [expr {[[[lindex $slices 0] getBBox] xMin] / 2}]
set east_x     [expr {([[[lindex $slices end] getBBox] xMax] + [$die xMax]) / 2}]

set core_port [$block findBTerm clk_core]
lassign [centre [[lindex [$core_port getBPins] 0] getBBox]] port_x port_y

# ------------------------------------------------------------------------------
# Slice clock pins off the net
# ------------------------------------------------------------------------------

set core_net [$core_port getNet]
set slice_pins {}
foreach slice $slices {
  set iterm [$slice findITerm clk_core]
  if {[$iterm getNet] ne $core_net} { error "[$slice getName]/clk_core is not on clk_core" }
  $iterm disconnect
  lappend slice_pins $iterm
}

# Clock gates
# Synthesis leaves ICGx1 in RVT, slow to drive the root buffer of its branch.
# The gates become ICGx4 in LVT, the tree's flavour.
set gate_master [master ICGx4_ASAP7_75t_L]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    if {[$inst getMaster] ne $gate_master} { $inst swapMaster $gate_master }
    lappend gates $inst
  }
}
puts "Clock gates: [llength $gates]"

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The trunk follows one path from the clk_core pin up the west column, east
# along the south edge of the north band, over the slice clock pins, and down
# the east band. Its inverters stand every trunk_step along it. The trunk wire
# carries only the next inverter, the slice taps and one hub per stage, and
# the register taps hang on the hubs: the registers need delay beyond the
# slices' anyway, and the light trunk reaches the slices sooner.
set trunk_step [um 120]
set tap_step   [um 60]
set corners [list [list [expr {$port_x + [um 3]}] $port_y] [list $west_x $port_y] \
  [list $west_x $band_y] [list $east_x $band_y] [list $east_x [um 20]]]

# Location at a distance along the path
proc path_point {distance} {
  foreach from [lrange $::corners 0 end-1] to [lrange $::corners 1 end] {
    lassign $from x1 y1
    lassign $to x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $length} {
      set fraction [expr {$length ? double($distance) / $length : 0}]
      return [list [expr {round($x1 + ($x2 - $x1) * $fraction)}] [expr {round($y1 + ($y2 - $y1) * $fraction)}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $::corners end]
}
set path_length 0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  incr path_length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

# Inverter k stands at k trunk steps and drives the wire up to the next one.
# An inverter pair is about a sixth faster than a buffer over the same wire,
# because the buffer's own input stage adds its delay at every step. The
# wires after an even inverter (the first one, k = 0) carry the inverted clock.
# The trunk's inverters are SLVT. In LVT (run K1) the trunk reached the
# farthest slice pin at about 320 ps, and the slice's own tree takes up to
# 323 ps, so the 595 ps of insertion left the trunk at most 272 ps.
set trunk_master [master INVx13_ASAP7_75t_SL]
set trunk_nets   {}
set trunk_buffers {}
set input $core_net
for {set index 0} {$index * $trunk_step < $path_length} {incr index} {
  set buffer [odb::dbInst_create $block $trunk_master clk_trunk_$index]
  $buffer setLocation {*}[path_point [expr {$index * $trunk_step}]]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set input [odb::dbNet_create $block clk_trunk_$index]
  $input setSigType CLOCK
  [$buffer findITerm Y] connect $input
  lappend trunk_nets $input
  lappend trunk_buffers $buffer
}
proc inverted {net} { expr {[lsearch -exact $::trunk_nets $net] % 2 == 0} }
proc trunk_net {distance} {
  lindex $::trunk_nets [expr {min([llength $::trunk_nets] - 1, $distance / $::trunk_step)}]
}

# Tap points every tap_step along the path, with the distance of each
set tap_points {}
set tap_distances {}
for {set distance [expr {$tap_step / 2}]} {$distance < $path_length} {incr distance $tap_step} {
  lappend tap_points [path_point $distance]
  lappend tap_distances $distance
}
puts [format "Trunk: %.0f um, %d inverters, %d tap points" [expr {$path_length / double($dbu)}] \
  [llength $trunk_buffers] [llength $tap_points]]

# Hubs: a buffer (or an inverter on an inverted wire) at each trunk
# inverter's output, whose wire runs along the stage and upright again.
proc make_hub {index} {
  set net  [lindex $::trunk_nets $index]
  set kind [expr {[inverted $net] ? "INVx4" : "BUFx4"}]
  set hub  [odb::dbInst_create $::block [master ${kind}_ASAP7_75t_L] clk_hub_$index]
  $hub setLocation {*}[path_point [expr {$index * $::trunk_step}]]
  $hub setPlacementStatus PLACED
  [$hub findITerm A] connect $net
  set hub_net [odb::dbNet_create $::block clk_hub_$index]
  $hub_net setSigType CLOCK
  [$hub findITerm Y] connect $hub_net
  return $hub_net
}
set hub_nets [lmap net $trunk_nets { make_hub [lsearch -exact $trunk_nets $net] }]
proc hub_net {distance} {
  lindex $::hub_nets [expr {min([llength $::hub_nets] - 1, $distance / $::trunk_step)}]
}

# Nearest point of a location
proc nearest_point {points x y} {
  set best 0
  set best_distance {}
  set index 0
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# A tap is a buffer at a trunk point, or an inverter where the trunk wire
# carries the inverted clock. Its net is filled with sinks, and the tree
# builder grows the branch below it.
proc make_tap {name location input size} {
  set kind [expr {[lsearch -exact $::trunk_nets $input] >= 0 && [inverted $input] ? "INV" : "BUF"}]
  set buffer [odb::dbInst_create $::block [master ${kind}x${size}_ASAP7_75t_L] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Slice taps stand on the trunk right above each slice clock pin: an
# inverter under an inverted trunk wire, a small buffer under an upright one.
# A BUFx8 tap took 41 ps at SS there (trial K9), most of it its own input
# stage, and the latest slice pin sets the whole hierarchy's insertion. A
# slice pin joined to the trunk wire itself got the signal wires' estimate on
# that trunk wire (trial K10: 2.86 kohm against 0.22), so every pin has a tap.
set band_start [expr {abs($west_x - [lindex $corners 0 0]) + abs($band_y - $port_y)}]
set slice_heads {}
foreach iterm $slice_pins slice $slices {
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set distance [expr {$band_start + $pin_x - $west_x}]
  set input    [trunk_net $distance]
  set buffer   [make_tap "clk_slice_[lsearch $slices $slice]" [list $pin_x $band_y] $input \
    [expr {[inverted $input] ? 8 : 2}]]
  $iterm connect [[$buffer findITerm Y] getNet]
  lappend slice_heads [$buffer findITerm A]
}

# Register taps: each clock's sinks at their nearest point, the free-running
# registers and the clock gates apart, so that their branches can be delayed
# separately.
proc tap_registers {clock net points inputs} {
  set sinks [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clk_* [$inst getName]]} continue
    lassign [centre [$inst getBBox]] x y
    set kind [expr {[lsearch -exact $::gates $inst] >= 0 ? "gates" : "free"}]
    dict lappend sinks [nearest_point $points $x $y],$kind $iterm
  }
  set taps {}
  dict for {key iterms} $sinks {
    lassign [split $key ,] index kind
    set name   ${clock}_tap_${index}_$kind
    set buffer [make_tap $name [lindex $points $index] [lindex $inputs $index] 8]
    set tap_net [[$buffer findITerm Y] getNet]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend taps $buffer
    puts [format "  %-24s %5d sinks" $name [llength $iterms]]
  }
  return $taps
}

# Clock gates whose registers lie far apart
# The configuration crossing's capture gate clocks registers that stand beside
# their loads all over the die. Its one branch then spanned the die, and after
# legalization a leaf drove 215 um of wire with 649 ps of slew (run K2). Such a
# gate gets a copy for each cluster of at most 16 registers near one tap
# point, placed among them. The copies share the gate's enable and test
# inputs, and each drives its registers without a tree, so that it is clocked
# only a gate delay ahead of them: with a tree below each copy, the enable
# from the far side of the die missed by 180 ps (run K5).
set gate_span_limit [um 150]
set gate_cluster    16
set leaf_gate_nets  {}
proc split_gate {gate points} {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} { return 0 }
  set groups [dict create]
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
    dict lappend groups [nearest_point $points $x $y] [list $iterm $y]
  }
  if {![llength $xs]} { return 0 }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $::gate_span_limit || [dict size $groups] < 2} { return 0 }

  # Clusters of a tap point's registers, by strips along y
  set clusters {}
  dict for {index members} $groups {
    set members [lsort -integer -index 1 $members]
    set count   [expr {([llength $members] + $::gate_cluster - 1) / $::gate_cluster}]
    set size    [expr {([llength $members] + $count - 1) / $count}]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      set iterms [lmap member [lrange $members $first [expr {$first + $size - 1}]] { lindex $member 0 }]
      lappend clusters ${index}_[expr {$first / $size}] $iterms
    }
  }

  set copies 0
  dict for {index iterms} $clusters {
    if {$copies == 0} {
      set copy $gate
      set net  $output
    } else {
      set copy [odb::dbInst_create $::block [$gate getMaster] "[$gate getName]_tap_$index"]
      foreach pin {CLK ENA SE} {
        set input [[$gate findITerm $pin] getNet]
        if {$input ne "NULL"} { [$copy findITerm $pin] connect $input }
      }
      set net [odb::dbNet_create $::block "[$output getName]_tap_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      lappend ::gates $copy
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [centre [[$iterm getInst] getBBox]] x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $copy setPlacementStatus PLACED
    lappend ::leaf_gate_nets [$net getName]
    incr copies
  }
  puts [format "  %-48s %4.0f um of span, %d copies" [$gate getName] [expr {$span / double($::dbu)}] $copies]
  return [expr {$copies - 1}]
}

set gate_copies 0
foreach gate $gates {
  incr gate_copies [split_gate $gate $tap_points]
}
puts "Clock gates copied by tap point: $gate_copies"
move_into_bands

set register_taps [tap_registers clk_core $core_net $tap_points \
  [lmap distance $tap_distances { hub_net $distance }]]

# clk_apb has a root buffer and a single point beside its pin in the west
# column.
set apb_port [$block findBTerm clk_apb]
lassign [centre [[lindex [$apb_port getBPins] 0] getBBox]] apb_x apb_y
set apb_root [make_tap clk_apb_root [list $west_x $apb_y] [$apb_port getNet] 16f]
set apb_net  [[$apb_root findITerm Y] getNet]
foreach iterm [[$apb_port getNet] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $apb_root} {
    $iterm disconnect
    $iterm connect $apb_net
  }
}
lappend register_taps {*}[tap_registers clk_apb $apb_net [list [list $west_x $apb_y]] [list $apb_net]]

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------

# The trunk is routed five times as wide as the layers' minimum, 0.16 um on M6
# and M7 and 0.12 um on M5, the first widths that the kit's width tables allow:
# at double width the router gave the trunk single-width M6 pieces between M4
# and M5 steps, and sign-off's deck marked the double-width pieces that did
# stand (M6.W.3 and M7.W.3, run V3). In the band it runs in the corridor
# without rails that the floorplan leaves under it.
create_ndr -name clock_trunk -width {M5 0.12 M6:M7 0.16} -spacing {M5:M7 0.072}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The tree builder grows the branch of every tap and of every clock gate. Its
# own non-default rules stay off, because repair after the tree stops on them
# (ODB-0445). The net names go in as one plain string: the tree builder looks
# each word up as it stands, so Tcl's list quoting of brackets would hide them.
set tree_nets {}
foreach buffer $register_taps {
  lappend tree_nets [[[$buffer findITerm Y] getNet] getName]
}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net ne "NULL" && [lsearch -exact $leaf_gate_nets [$net getName]] < 0} {
    lappend tree_nets [$net getName]
  }
}
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -apply_ndr none
# Gates cloned by the tree builder come with a clone of their tap, placed by
# its registers and left on the tap's hub wire. Each clone moves onto the
# trunk beside it, on the hub wire that passes there.
proc path_distance {x y} {
  set best {}
  set walked 0
  foreach from [lrange $::corners 0 end-1] to [lrange $::corners 1 end] {
    lassign $from x1 y1
    lassign $to x2 y2
    set px [expr {max(min($x, max($x1, $x2)), min($x1, $x2))}]
    set py [expr {max(min($y, max($y1, $y2)), min($y1, $y2))}]
    set offset [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $offset < [lindex $best 0]} {
      set best [list $offset [expr {$walked + abs($px - $x1) + abs($py - $y1)}]]
    }
    incr walked [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return [lindex $best 1]
}
set moved 0
foreach net $hub_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match clone* [$inst getName]]} continue
    lassign [centre [$inst getBBox]] x y
    set distance [path_distance $x $y]
    $inst setLocation {*}[path_point $distance]
    set wire [hub_net $distance]
    if {$wire ne $net} {
      $iterm disconnect
      $iterm connect $wire
      incr moved
    }
  }
}
puts "tree built after [expr {[clock seconds] - $start}] s, $moved cloned taps moved onto the trunk"

# Hubs left without a tap go.
foreach net $hub_nets {
  if {[llength [$net getITerms]] == 1} {
    set hub [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $hub
    odb::dbNet_destroy $net
  }
}

# Register taps, clones included
set register_taps {}
foreach net [concat $hub_nets [list $apb_net]] {
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal]} {
      lappend register_taps [$iterm getInst]
    }
  }
}
# The tree builder's buffers of a branch can stand over a slice, where no row
# is. They are moved into the bands and legalized before the branches are
# balanced, so that the balance sees their final wires.
move_into_bands
detailed_placement
write_db $top_dir/6_0_cts_tree.odb

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Branch heads
# ------------------------------------------------------------------------------

# Below a register tap, the registers reached without a clock gate belong to
# the tap's input pin, and those behind a clock gate to the gate's clock pin.
# The tree builder clones gates whose registers lie far apart, so gates are
# known by their master.

proc walk_branch {net head at_tap} {
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} { walk_branch $output [expr {$at_tap ? $iterm : $head}] 0 }
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      walk_branch [[$inst findITerm Y] getNet] $head $at_tap
    } else {
      dict lappend ::branch_registers $head [$inst getName]
      dict set ::branch_tap $head $::walk_tap
    }
  }
}

proc find_branches {} {
  set ::branch_registers [dict create]
  set ::branch_tap [dict create]
  foreach tap $::register_taps {
    set ::walk_tap $tap
    walk_branch [[$tap findITerm Y] getNet] [$tap findITerm A] 1
  }
}

# ------------------------------------------------------------------------------
# Delay pads
# ------------------------------------------------------------------------------

# Pads are delay cells and buffers put right in front of a branch head. Their
# delays at SS with one pin of load, in ps:
set pad_delays {BUFx2_ASAP7_75t_L 18 HB1xp67_ASAP7_75t_L 28 HB2xp67_ASAP7_75t_L 40 HB3xp67_ASAP7_75t_L 50 HB4xp67_ASAP7_75t_L 60}
set pad_count 0
set pads [dict create]

proc pad_cells {delay} {
  set cells {}
  while {$delay > 70} {
    lappend cells HB4xp67_ASAP7_75t_L
    set delay [expr {$delay - 60}]
  }
  set best {}
  set best_error [expr {abs($delay)}]
  dict for {cell nominal} $::pad_delays {
    if {abs($delay - $nominal) < $best_error} {
      set best $cell
      set best_error [expr {abs($delay - $nominal)}]
    }
  }
  if {$best ne ""} { lappend cells $best }
  return $cells
}

proc add_pad {head cell} {
  set inst [$head getInst]
  set net  [$head getNet]
  set name clk_pad_$::pad_count
  incr ::pad_count
  set pad [odb::dbInst_create $::block [master $cell] $name]
  if {[[$inst getMaster] isBlock]} {
    $pad setLocation {*}[centre [$head getBBox]]
  } else {
    $pad setLocation {*}[lrange [$inst getLocation] 0 1]
  }
  $pad setPlacementStatus PLACED
  $head disconnect
  [$pad findITerm A] connect $net
  set pad_net [odb::dbNet_create $::block $name]
  $pad_net setSigType CLOCK
  [$pad findITerm Y] connect $pad_net
  $head connect $pad_net
  dict lappend ::pads $head $pad
}

# The pad next to the head is taken out again where a branch came out late.
proc remove_pad {head} {
  set pad  [lindex [dict get $::pads $head] end]
  set net  [[$pad findITerm A] getNet]
  set pad_net [$head getNet]
  $head disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $head connect $net
  dict set ::pads $head [lrange [dict get $::pads $head] 0 end-1]
}

# Returns the nominal delay added (or taken out) in front of the head
proc shift_head {head delay} {
  set applied 0
  if {$delay > 0} {
    foreach cell [pad_cells $delay] {
      add_pad $head $cell
      incr applied [dict get $::pad_delays $cell]
    }
  } elseif {[dict exists $::pads $head] && [llength [dict get $::pads $head]]} {
    # The last pad goes, and the rest of the delay is padded again, unless
    # keeping it leaves the smaller error.
    set pad [lindex [dict get $::pads $head] end]
    set nominal [dict get $::pad_delays [[$pad getMaster] getName]]
    set cells [pad_cells [expr {$nominal + $delay}]]
    set added 0
    foreach cell $cells { incr added [dict get $::pad_delays $cell] }
    if {abs($delay + $nominal - $added) < abs($delay)} {
      remove_pad $head
      foreach cell $cells { add_pad $head $cell }
      set applied [expr {$added - $nominal}]
    }
  }
  return $applied
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Every branch mean is brought to one target at SS: the slice pins to the
# target less the slice's middle insertion, so that the slice registers spread
# around the same time as the top's. clk_apb is balanced to its own latest
# branch.
set tolerance 10
# The slices' own trees spread their registers over 89 ps at SS, so their
# pins are held closer, with the buffer pads among the delay cells.
set slice_tolerance 4
find_branches
measure_registers
set slice_arrival [slice_arrivals slow]

proc branch_means {} {
  set means [dict create]
  dict for {head names} $::branch_registers {
    set times {}
    foreach name $names {
      if {[info exists ::arrival(slow,$name)]} { lappend times $::arrival(slow,$name) }
    }
    if {[llength $times]} { dict set means $head [mean $times] }
  }
  return $means
}

proc head_clock {head} {
  expr {[string match clk_apb_* [[dict get $::branch_tap $head] getName]] ? "clk_apb" : "clk_core"}
}

set means [branch_means]
set latest(clk_core) 0
set latest(clk_apb)  0
dict for {head value} $means {
  set clock [head_clock $head]
  set latest($clock) [expr {max($latest($clock), $value)}]
}
set slice_latest [tcl::mathfunc::max {*}[dict values $slice_arrival]]
set target(clk_core) [expr {max($latest(clk_core), $slice_latest + $slice_middle)}]
set target(clk_apb)  $latest(clk_apb)
set slice_target     [expr {$target(clk_core) - $slice_middle}]
puts [format "Before balance: slice pins up to %.1f ps, latest clk_core branch %.1f ps" $slice_latest $latest(clk_core)]
puts [format "Targets: clk_core registers %.1f ps, slice pins %.1f ps, clk_apb %.1f ps" \
  $target(clk_core) $slice_target $target(clk_apb)]

# The pads stand on their heads until they are legalized. After the first
# pass the tree is legalized and measured again, and a second pass corrects
# what legalization moved.
set clock_file $top_dir/6_cts_clock.rpt
file delete $clock_file
foreach {pass rounds} {1 6 2 3} {
  set last_state {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set worst 0.0
    set settled 1

    # Slice pins
    foreach head $slice_heads slice $slices {
      set error [expr {$slice_target - [dict get $slice_arrival [$slice getName]]}]
      set worst [expr {max($worst, abs($error))}]
      if {abs($error) > $slice_tolerance} {
        shift_head $head $error
        set settled 0
      }
    }

    # Register branches: a tap first takes the delay that all its branches
    # share, a gate then the rest of its own.
    set tap_shift [dict create]
    dict for {head value} $means {
      set tap   [dict get $branch_tap $head]
      set error [expr {$target([head_clock $head]) - $value}]
      set worst [expr {max($worst, abs($error))}]
      if {![dict exists $tap_shift $tap] || $error < [dict get $tap_shift $tap]} {
        dict set tap_shift $tap $error
      }
    }
    dict for {tap shared} $tap_shift {
      set tap_head [$tap findITerm A]
      set applied [expr {abs($shared) > $tolerance ? [shift_head $tap_head $shared] : 0}]
      dict for {head value} $means {
        if {[dict get $branch_tap $head] ne $tap || $head eq $tap_head} continue
        set error [expr {$target([head_clock $head]) - $value - $applied}]
        if {abs($error) > $tolerance} { shift_head $head $error }
      }
    }
    puts [format "Balance pass %d round %d: worst error %.1f ps before, %d pads" $pass $round $worst $pad_count]
    set pad_state [lsort [dict values $pads]]
    if {($settled && $worst <= $tolerance) || ($round > 1 && $pad_state eq $last_state)} break
    set last_state $pad_state

    measure_registers
    set slice_arrival [slice_arrivals slow]
    set means [branch_means]
  }

  move_into_bands
  detailed_placement
  clock_report "Clock tree after balance pass $pass, legalized" $clock_file
  set slice_arrival [slice_arrivals slow]
  set means [branch_means]
}

# Registers that no branch head reaches, or far from their target
proc stray_registers {} {
  set known [dict create]
  dict for {head names} $::branch_registers { foreach name $names { dict set known $name $head } }
  set strays {}
  foreach key [array names ::arrival slow,*] {
    set name [string range $key 5 end]
    set clock $::arrival(clock,$name)
    set error [expr {$::arrival($key) - $::target($clock)}]
    if {abs($error) > 40} {
      lappend strays [list $name $clock [format %.1f $error] [dict exists $known $name]]
    }
  }
  return [lsort -real -index 2 $strays]
}

set strays [stray_registers]
puts "Registers more than 40 ps off their target: [llength $strays]"
foreach stray [lrange $strays 0 20] { puts "  $stray" }
puts "tree balanced after [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] top_shift_hold.tcl]

# The scan enable counts from the registers' mean clock arrival in shift
# mode, and reaches every scan flop, the late ones too: at SS it missed hold
# by 48.4 ps on signoff's parasitics and by 19.0 ps with the trunk's
# resistance scaled by width (runs V8, TW2). Four delay cells between the
# port and its input buffer delay the whole enable tree alike, about 240 ps
# at SS and half that at FF, against a shift period of 10 ns. The enable is
# constant in the functional mode.
set scan_enable_port [$block findBTerm scan_en]
set scan_enable_net  [$scan_enable_port getNet]
set scan_enable_loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal]} { lappend scan_enable_loads $iterm }
}
set scan_enable_at [lrange [[[lindex $scan_enable_loads 0] getInst] getLocation] 0 1]
set input $scan_enable_net
set scan_enable_delays {}
for {set index 0} {$index < 4} {incr index} {
  set cell [odb::dbInst_create $block [master HB4xp67_ASAP7_75t_L] scan_en_hold_delay_$index]
  $cell setLocation {*}$scan_enable_at
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $input
  set input [odb::dbNet_create $block scan_en_hold_delayed_$index]
  [$cell findITerm Y] connect $input
  lappend scan_enable_delays $cell
}
foreach iterm $scan_enable_loads {
  $iterm disconnect
  $iterm connect $input
}
foreach cell $scan_enable_delays { $cell setDoNotTouch 1 }
puts "Scan enable: 4 delay cells ahead of [llength $scan_enable_loads] loads"

write_db $top_dir/6_1_cts_tree.odb

# The port budgets count from the mean clock arrival at the registers, which
# the tree has now fixed, so the constraints are read again.
# Repair times the clock wires with the trunk's RC: the branches come out a
# little early all alike, where the branches' RC would make the trunk's far
# end late by its whole length.
set ::clock_tree_built 1
clock_wire_rc trunk
read_sdc $::env(PROJECT_DIR)/constraints/ohrid_twc_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

stage_summary 6_cts_before_repair

# Slew, load and wire length first, then setup and hold at both corners.
# The placement leaves nets of 300 um between repeaters on the east-west
# buses, 0.3 ns each at SS, which setup repair does not split.
# The scan enable is held low by case analysis here, and the repair passes
# over a constant net, though it switches in shift mode. It is released
# for the slew and load repair.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 150
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0

# Hold repair may use the delay cells, which the platform bars with the other
# xp sizes: with buffers alone it took 9,215 cells, most on scan hops.
# It runs with the scan enable free, as in shift mode, so that the scan hops
# and the enable's own paths are repaired too (shift_hold_view).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set cells_before [llength [$block getInsts]]
shift_hold_view 1
repair_timing -hold -hold_margin 10
shift_hold_view 0
puts "Hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

move_into_bands
detailed_placement
check_placement -verbose

# Tree, pads, repair and hold cells join the supplies
global_connect

# The tap buffers, pads, hubs and trunk inverters bear their nets' names. A
# module's nets and instances share one name space in Verilog, and a SPEF
# read back gave such clock nets parasitics that were not theirs (run Q2):
# the instances take a suffix.
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
    incr renamed
  }
}
puts "Instances renamed apart from nets of the same name: $renamed"
write_db $top_dir/6_cts.odb
puts "repair done after [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

clock_report "Clock tree after repair" $clock_file
clock_wire_rc trunk
estimate_parasitics -placement
stage_summary 6_cts
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $top_dir/6_cts_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $top_dir/6_cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_dir/6_cts_drv.rpt
puts "Run time [expr {[clock seconds] - $start}] s"
