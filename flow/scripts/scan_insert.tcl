# ------------------------------------------------------------------------------
# scan_insert.tcl: scan flop swap and chain stitching by location
# ------------------------------------------------------------------------------
# The caller sets, before scan_swap and scan_stitch:
#   scan_enable_port   name of the shift enable port
#   scan_chains        list of {clock scan_in_port scan_out_port}, chains of one
#                      clock share that clock's flops
#   scan_chain_file    where the chain order is written
#   scan_sync_pattern  instance pattern of synchronizer first stages
# OpenROAD's scan_replace crashes on ASAP7, so the swap edits the database.

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getNet]
}

proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "scan: no cell $name" }
  return $master
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Every DFFHQNx1-3 becomes the SDFH of the same size and flavour (both have only
# QN). SDFH has no asynchronous reset, so each DFFASRHQNx1 keeps its cell and
# gets an AO22 multiplexer in front of D.
proc scan_swap {} {
  global scan_enable_port
  set block [ord::get_db_block]
  set enable [scan_port_net $scan_enable_port]

  set swapped 0
  set muxed 0
  set enable_low "NULL"
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $cell -> size vt]} {
      set name [$inst getName]
      set nets {}
      foreach pin {D CLK QN} { dict set nets $pin [scan_pin_net $inst $pin] }
      odb::dbInst_destroy $inst
      set scan [odb::dbInst_create $block [scan_master SDFHx${size}_ASAP7_75t_$vt] $name]
      dict for {pin net} $nets {
        if {$net ne "NULL"} { scan_connect $scan $pin $net }
      }
      scan_connect $scan SE $enable
      incr swapped
    } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_(L|R|SL)$} $cell]} {
      if {$enable_low eq "NULL"} {
        set enable_low [odb::dbNet_create $block scan_enable_low]
        set inverter [odb::dbInst_create $block [scan_master INVx1_ASAP7_75t_L] scan_enable_inverter]
        scan_connect $inverter A $enable
        scan_connect $inverter Y $enable_low
      }
      set name [$inst getName]
      set data [scan_pin_net $inst D]
      set muxed_data [odb::dbNet_create $block ${name}_scan_d]
      set mux [odb::dbInst_create $block [scan_master AO22x1_ASAP7_75t_L] ${name}_scan_mux]
      scan_connect $mux A1 $enable
      scan_connect $mux B1 $enable_low
      if {$data ne "NULL"} { scan_connect $mux B2 $data }
      scan_connect $mux Y $muxed_data
      scan_connect $inst D $muxed_data
      incr muxed
    }
  }

  # Clock gates must pass the clock while shifting.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [scan_pin_net $inst SE]
    if {$net ne $enable} {
      puts "scan: clock gate [$inst getName] had SE off scan_en, now connected"
      scan_connect $inst SE $enable
    }
    incr gates
  }

  set left 0
  foreach inst [$block getInsts] {
    if {[regexp {^DFF(H|L)Q} [[$inst getMaster] getName]]} { incr left }
  }
  if {$left} { error "scan: $left flops have no scan twin" }
  puts "scan: $swapped flops swapped to SDFH, $muxed asynchronous flops muxed, $gates clock gates on $scan_enable_port"
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Scan elements of a clock: SDFH cells (input SI) and the muxed asynchronous
# flops (input A2 of their multiplexer).
proc scan_elements {clock} {
  set elements {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend elements [list $inst $inst SI]
    } elseif {[string match DFFASRHQN* $master]} {
      set mux [[[[$inst findITerm D] getNet] getFirstOutput] getInst]
      if {![string match AO22* [[$mux getMaster] getName]]} {
        error "scan: [$inst getName] has no scan multiplexer"
      }
      lappend elements [list $inst $mux A2]
    }
  }
  return $elements
}

proc scan_x {element} { return [lindex [[lindex $element 0] getLocation] 0] }
proc scan_y {element} { return [lindex [[lindex $element 0] getLocation] 1] }

proc scan_sort {elements key decreasing} {
  set keyed {}
  foreach element $elements { lappend keyed [list [$key $element] $element] }
  set order [expr {$decreasing ? "-decreasing" : "-increasing"}]
  set sorted {}
  foreach pair [lsort -integer -index 0 $order $keyed] { lappend sorted [lindex $pair 1] }
  return $sorted
}

# A chain may not end on a synchronizer's first stage or on a flop whose QN is
# already a port.
proc scan_good_end {element} {
  global scan_sync_pattern
  set inst [lindex $element 0]
  if {[string match $scan_sync_pattern [$inst getName]]} { return 0 }
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]]} { return 0 }
  return 1
}

# The chains of one clock split its flops into vertical strips of equal count.
# Each strip runs down its west half and up its east half, so both ends lie near
# the north edge.
proc scan_stitch {} {
  global scan_chains scan_chain_file
  set block [ord::get_db_block]
  set by_clock {}
  foreach chain $scan_chains {
    dict lappend by_clock [lindex $chain 0] $chain
  }

  set report [open $scan_chain_file w]
  puts $report "# chain clock scan_in scan_out length"
  puts $report "# then one line per element from scan_in: position instance cell scan_input_pin"
  puts $report "# Every element shifts from its scan input to QN, so each hop inverts."
  set index 0
  dict for {clock chains} $by_clock {
    set elements [scan_sort [scan_elements $clock] scan_x 0]
    set count [llength $elements]
    set strips [llength $chains]
    for {set strip 0} {$strip < $strips} {incr strip} {
      lassign [lindex $chains $strip] clock scan_in scan_out
      set first [expr {$strip * $count / $strips}]
      set last  [expr {($strip + 1) * $count / $strips - 1}]
      set members [lrange $elements $first $last]
      set half [expr {[llength $members] / 2}]
      set order [concat \
        [scan_sort [lrange $members 0 [expr {$half - 1}]] scan_y 1] \
        [scan_sort [lrange $members $half end] scan_y 0]]

      set position [expr {[llength $order] - 1}]
      while {$position > 0 && ![scan_good_end [lindex $order $position]]} { incr position -1 }
      if {$position == 0} { error "scan: chain $scan_out has no flop fit to end it" }
      set end [lindex $order $position]
      set order [concat [lreplace $order $position $position] [list $end]]

      # Link the chain from scan_in through each QN to scan_out.
      set previous [scan_port_net $scan_in]
      foreach element $order {
        lassign $element flop scan_inst scan_pin
        scan_connect $scan_inst $scan_pin $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block [$flop getName]_scan_q]
        }
        set previous [$output getNet]
      }
      set out_term [$block findBTerm $scan_out]
      set old [$out_term getNet]
      if {$old ne "NULL"} {
        $out_term disconnect
        if {[llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
          foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
          }
          odb::dbNet_destroy $old
        }
      }
      $out_term connect $previous

      puts $report "chain $index $clock $scan_in $scan_out [llength $order]"
      set position 0
      foreach element $order {
        lassign $element flop scan_inst scan_pin
        puts $report "  $position [$flop getName] [[$flop getMaster] getName] [$scan_inst getName]/$scan_pin"
        incr position
      }
      puts "scan: chain $index on $clock from $scan_in to $scan_out, [llength $order] flops"
      incr index
    }
  }
  close $report
}
