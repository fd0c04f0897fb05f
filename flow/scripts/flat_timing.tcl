# ----------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the slice across both levels
# ----------------------------------------------------------------------

# ---- Options ---------------------------------------------------------
set root    [file normalize [file join [file dirname [info script]] .. ..]]
set level   $env(FLAT_LEVEL)
set mode    $env(FLAT_MODE)
set corner  $env(FLAT_CORNER)
set report  [file normalize $env(FLAT_REPORT)]
set signoff [file normalize [expr {[info exists env(FLAT_SIGNOFF)] ? $env(FLAT_SIGNOFF) : "$root/build/signoff"}]]

if {$level ni {top bank}}        { error "FLAT_LEVEL must be top or bank, not $level" }
if {$mode ni {func shift mbist}} { error "FLAT_MODE must be func, shift or mbist, not $mode" }
if {$corner ni {SS TT FF}}       { error "FLAT_CORNER must be SS, TT or FF, not $corner" }

set bank_dir $signoff/pbuf_bank
set top_dir  $signoff/pbuf_top
set own_dir  [expr {$level eq "top" ? $top_dir : $bank_dir}]
set design   [expr {$level eq "top" ? "pbuf_top" : "pbuf_bank"}]
set banks    [expr {$level eq "top" ? {u_bank0 u_bank1 u_bank2 u_bank3} : {}}]

# The top's netlist and SPEF files can come from repaired copies.
set top_netlist $top_dir/layout/final.v
set top_spef    $top_dir/parasitics/$corner.spef
if {[info exists env(FLAT_TOP_NETLIST)]}  { set top_netlist $env(FLAT_TOP_NETLIST) }
if {[info exists env(FLAT_TOP_SPEF_DIR)]} { set top_spef $env(FLAT_TOP_SPEF_DIR)/pbuf_top_$corner.spef }
set own_netlist [expr {$level eq "top" ? $top_netlist : "$bank_dir/layout/final.v"}]
set own_spef    [expr {$level eq "top" ? $top_spef : "$bank_dir/parasitics/$corner.spef"}]

foreach file [list $bank_dir/layout/final.v $bank_dir/parasitics/$corner.spef $own_netlist $own_spef] {
  if {![file readable $file]} { error "missing input $file" }
}

# ======================================================================
# Libraries
# ======================================================================

# Standard cells of every threshold voltage at the corner, and the macros'
# typical views at every corner. Sign-off rewrites some cell libraries,
# and where its output holds such a copy (under liberty/ by the original
# path), that copy is read, so that both runs time the same arcs.
set library_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_files {
  AO      211120  .lib.gz
  INVBUF  220122  .lib.gz
  OA      211120  .lib.gz
  SEQ     220123  .lib
  SIMPLE  211120  .lib.gz
}
set libraries {}
foreach threshold {RVT LVT SLVT} {
  foreach {group version suffix} $cell_files {
    lappend libraries $library_dir/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_${version}${suffix}
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46} {
  lappend libraries $library_dir/$macro.lib
}

# The kit's cell libraries put timing groups on output ports, and the
# timer warns once for every such group.
suppress_msg 1212
foreach library $libraries {
  set rewritten $own_dir/liberty$library
  if {[file exists $rewritten]} { set library $rewritten }
  puts "flat: liberty $library"
  read_liberty $library
}

# ======================================================================
# Netlists and parasitics
# ======================================================================

read_verilog $bank_dir/layout/final.v
if {$level eq "top"} { read_verilog $top_netlist }
link_design -no_black_boxes $design

# The partitions' port nets join the top's nets. The top's SPEF must be
# read first, because reading it after a partition's replaces that
# partition's side of every port net. Each file is read once, because a
# second read adds the joined nets' parasitics again.
if {$level eq "top"} {
  read_spef $top_spef
  foreach bank $banks { read_spef -path $bank $bank_dir/parasitics/$corner.spef }
} else {
  read_spef $bank_dir/parasitics/$corner.spef
}

# ======================================================================
# Constraints
# ======================================================================

# The port budgets count from the mean clock arrival, which the SDC helper
# measures only on a built tree, so the tree is declared built and the
# clocks are propagated before the SDC is read.
set clock_tree_built 1
set sdc_files [list $root/flow/sdc/${design}_$mode.sdc $root/flow/sdc/${design}_interfaces.sdc]
if {$level eq "top"} {
  lappend sdc_files $root/flow/sdc/pbuf_top_flat.sdc
}
cd $root
foreach file $sdc_files {
  puts "flat: sdc $file"
  source $file
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ======================================================================
# Reports
# ======================================================================

set_cmd_units -time ns -capacitance fF -resistance kohm
set out [open $report w]

proc section {title} {
  puts $::out "==== $title"
}

proc ns {value} {
  format %.6f $value
}

# ---- Checks ----------------------------------------------------------
section checks
check_setup -verbose > $report.check_setup
set check_file [open $report.check_setup r]
set check_lines [split [string trim [read $check_file]] \n]
close $check_file
file delete $report.check_setup
puts $out "warnings [llength [lsearch -all -inline -not $check_lines {}]]"
foreach line $check_lines { if {$line ne ""} { puts $out "  $line" } }

# ---- Parasitics ------------------------------------------------------
# A driver without a load (a tree's dummy load, an unread input) has no
# parasitics to annotate, so only drivers with a load are counted.
section parasitics
report_parasitic_annotation -report_unannotated > $report.annotation
set annotation_file [open $report.annotation r]
set annotation_lines [split [read $annotation_file] \n]
close $annotation_file
file delete $report.annotation
set kind ""
array set missing {full {} partial {}}
foreach line $annotation_lines {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set kind full
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set kind partial
  } elseif {[regexp {^  \S} $line] && $kind eq "partial"} {
    continue
  } elseif {[regexp {^ (\S+)$} $line -> name] && $kind ne ""} {
    if {$kind eq "full"} {
      set driver [get_pins -quiet $name]
      if {![llength $driver]} { set driver [get_ports -quiet $name] }
      if {![llength $driver]} { error "report_parasitic_annotation names $name, which is no pin or port" }
      if {[llength [get_fanout -flat -from $driver -pin_levels 1]] < 2} continue
    }
    lappend missing($kind) $name
  } elseif {[string trim $line] ne ""} {
    error "unexpected line in report_parasitic_annotation: $line"
  }
}
foreach kind {full partial} {
  puts $out [format "unannotated %-7s %d" $kind [llength $missing($kind)]]
  foreach name [lrange $missing($kind) 0 19] { puts $out "  $name" }
}

# ---- Totals ----------------------------------------------------------
section totals
foreach {side check} {max setup min hold} {
  puts $out [format "%-6s wns %s tns %s violators %d" $check \
    [ns [worst_slack -$side]] [ns [total_negative_slack -$side]] [sta::endpoint_violation_count $side]]
}

# ---- Worst slack by level --------------------------------------------
# Each endpoint's worst path is classed by where its startpoint and
# endpoint lie: inside one partition, across a partition boundary, or in
# the top only. Each class's worst path is named by its two ends.
proc place_of {pin} {
  global level
  set name [get_full_name $pin]
  if {$level eq "bank"} {
    return [expr {[$pin is_top_level_port] ? "top" : "bank"}]
  }
  if {[regexp {^(u_bank[0-3])/} $name -> bank]} { return $bank }
  return top
}

section levels
foreach {side check} {max setup min hold} {
  array unset worst
  array unset count
  foreach class {inside crossing top} {
    set worst($class) ""
    set count($class) 0
  }
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set from [place_of [get_property $end startpoint]]
    set to   [place_of [$end pin]]
    if {$from eq "top" && $to eq "top"} {
      set class top
    } elseif {$from eq $to} {
      set class inside
    } else {
      set class crossing
    }
    set slack [$end slack]
    incr count($class)
    if {$worst($class) eq "" || $slack < $worst($class)} {
      set worst($class) $slack
      set worst_path($class) "from [get_full_name [get_property $end startpoint]] to [get_full_name [$end pin]]"
    }
  }
  foreach class {inside crossing top} {
    set value none
    if {$worst($class) ne ""} {
      set value "[ns [sta::time_sta_ui $worst($class)]] $worst_path($class)"
    }
    puts $out [format "%-6s %-9s endpoints %7d worst %s" $check $class $count($class) $value]
  }
}

# ---- Clock arrival at registers --------------------------------------
section clocks

# Budget reference registers, this run's and sign-off's own. In sta the
# SDC helper can't tell macros from registers, so its mean includes the
# macros' clock pins and may settle on another register than sign-off.
proc reference {name source label} {
  set pin [get_pins $label]
  puts $::out [format "%-5s reference %-7s %s early %s late %s" $name $source $label \
    [ns [get_property $pin arrival_min_rise]] [ns [get_property $pin arrival_max_rise]]]
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] name label
  reference $name flat $label
}
set effective_sdc $own_dir/timing/$mode/$corner/effective.sdc
if {![file readable $effective_sdc]} { error "missing input $effective_sdc" }
set sdc_file [open $effective_sdc r]
array unset used
foreach line [split [read $sdc_file] \n] {
  if {[regexp {get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> name label]} {
    if {![info exists used($name)]} {
      set used($name) 1
      reference $name signoff $label
    }
  }
}
close $sdc_file

# Each register's clock arrival is taken midway between early and late, as
# the port budgets take it. Macros are left out, as sign-off leaves them
# out of the budgets' mean.
foreach clock [all_clocks] {
  set name [get_name $clock]
  array unset arrivals
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    set group [expr {[place_of $pin] eq "top" ? "top" : "partition"}]
    lappend arrivals($group) [expr {($early + $late) / 2.0}]
  }
  foreach group {partition top} {
    if {![info exists arrivals($group)]} {
      puts $out [format "%-5s %-9s registers %6d" $name $group 0]
      continue
    }
    set values $arrivals($group)
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $out [format "%-5s %-9s registers %6d min %s mean %s max %s" $name $group [llength $values] \
      [ns [tcl::mathfunc::min {*}$values]] [ns $mean] [ns [tcl::mathfunc::max {*}$values]]]
  }
}
close $out

# ---- Worst paths -----------------------------------------------------
foreach {side check} {max setup min hold} {
  set out [open $report a]
  section "$check paths"
  close $out
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 >> $report
}

set out [open $report a]
section end
close $out
puts "flat: finished $level $mode $corner"
