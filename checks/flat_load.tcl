# ------------------------------------------------------------------------------
# flat_load.tcl: both levels linked flat in one sta session
# ------------------------------------------------------------------------------
# The caller sets check_name, flat_mode and flat_corner, then sources this file.

set repo_root  $::env(REPO_ROOT)
set top_run    $::env(HIER_TOP_RUN)
set slice_run  $::env(HIER_SLICE_RUN)
set work_dir   $::env(HIER_WORK)
set nldm_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc give_up {text} {
  global check_name
  puts "$check_name: FAIL $text"
  exit 1
}

proc need_file {path what} {
  if {![file readable $path]} { give_up "missing $what ($path)" }
  return $path
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set top_netlist   [need_file $top_run/layout/final.v "top netlist"]
set slice_netlist [need_file $slice_run/layout/final.v "slice netlist"]
set top_parasitics [expr {[info exists ::env(HIER_TOP_PARASITICS)] ? $::env(HIER_TOP_PARASITICS) : "$top_run/parasitics"}]
set top_spef      [need_file $top_parasitics/$flat_corner.spef "top $flat_corner parasitics"]
set slice_spef    [need_file $slice_run/parasitics/$flat_corner.spef "slice $flat_corner parasitics"]
set mode_sdc      [need_file $repo_root/constraints/ohrid_twc_$flat_mode.sdc "$flat_mode constraints"]

set scratch $work_dir/flat_${flat_mode}_$flat_corner
file mkdir $scratch

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Threshold flavours in use at either level
set flavours {RVT}
foreach netlist [list $top_netlist $slice_netlist] {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  foreach {suffix flavour} {L LVT SL SLVT SRAM SRAM} {
    if {[regexp "_ASAP7_75t_$suffix\\M" $text]} { lappend flavours $flavour }
  }
}
set flavours [lsort -unique $flavours]
unset text

# A clock gate held open by scan_en has a falling-only arc whose condition
# disables its default arc, so no rising edge would pass. Each sequential
# library is read from a copy without that condition, as signoff reads it.
proc mended_library {path} {
  global scratch
  set handle [open $path]
  set text [read $handle]
  close $handle
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} { return $path }
  set copy $scratch/[file tail $path]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

suppress_msg 1212
foreach flavour $flavours {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty [need_file $nldm_dir/asap7sc7p5t_[format $pattern $flavour $flat_corner] "cell library"]
  }
  set sequential [need_file $nldm_dir/asap7sc7p5t_SEQ_${flavour}_${flat_corner}_nldm_220123.lib "cell library"]
  read_liberty [mended_library $sequential]
}
read_liberty [need_file $nldm_dir/fakeram_256x64.lib "SRAM library"]

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The slice is read as a module, so no Liberty view of it is loaded.
read_verilog $top_netlist
read_verilog $slice_netlist
if {[catch {link_design -no_black_boxes ohrid_twc} linked] || !$linked} {
  give_up "the top does not link with the slice netlist and the cell libraries"
}

set slices {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "twc_slice"} { lappend slices $cell }
}
if {![llength $slices]} { give_up "no twc_slice instance in the top netlist" }
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    give_up "[get_full_name $slice] is not linked to the slice netlist"
  }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Where a level's names hold slashes, signoff writes the SPEF with divider |.
# The netlist reader keeps those slashes escaped, so a copy with divider / and
# escaped slashes is read instead.
proc readable_spef {path} {
  global scratch
  set handle [open $path]
  set divider ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $handle
  if {$divider eq "/"} { return $path }
  if {$divider ne "|"} { give_up "no *DIVIDER of / or | in $path" }
  set copy $scratch/[file rootname [file tail [file dirname [file dirname $path]]]]_[file tail $path]
  exec sed -e {1,/^\*DIVIDER/b header} -e {s#/#\\/#g} -e b -e :header -e {s/^\*DIVIDER |$/*DIVIDER \//} \
    $path > $copy
  return $copy
}

set top_spef   [readable_spef $top_spef]
set slice_spef [readable_spef $slice_spef]
proc read_parasitics {} {
  global top_spef slice_spef slices
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
}
read_parasitics

# Drivers that reach a load and still have no parasitics show a SPEF that does
# not match its netlist. Unconnected and unloaded outputs are left out.
proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { return 1 }
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} { set net [[$pin term] net] }
  if {$net eq "NULL"} { return 0 }
  set found 0
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_leaf] && [$other is_load]} { set found 1; break }
  }
  $iterator finish
  return $found
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name] && [has_load $name]} { lappend unannotated $name }
}
if {[llength $unannotated]} {
  give_up "[llength $unannotated] loaded drivers have no parasitics, e.g. [lindex $unannotated 0]"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# As in signoff's sessions: the tree is built, so the SDC references its port
# delays to the mean register arrival, here over both levels.
set ::clock_tree_built 1
set role [dict get {SS slow TT typical FF fast} $flat_corner]
foreach {name value} [list SIGNOFF_MODE $flat_mode SIGNOFF_CORNER $flat_corner SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $repo_root
if {[catch {source $mode_sdc} message]} { give_up "$mode_sdc: $message" }
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Once the SDC has asked for an arrival, the timer keeps each net's reduced
# model, which a later set_load does not reach. The parasitics are read again.
read_parasitics
