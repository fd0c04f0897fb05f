# ----------------------------------------------------------------------
# risk_timing.tcl
# Worst slack at read-pipeline stages and RAM pins
# ----------------------------------------------------------------------

foreach {name variable} {RISK_LEVEL level RISK_MODE mode RISK_CORNER corner RISK_REPORT report} {
  if {![info exists env($name)]} { error "$name is not set" }
  set $variable $env($name)
}
foreach {variable allowed} {level {bank top flat} mode {func shift mbist} corner {SS FF}} {
  if {[set $variable] ni $allowed} { error "$variable [set $variable] is not one of $allowed" }
}

set root [file normalize [file join [file dirname [info script]] .. ..]]
set report [file normalize $report]
set signoff $root/build/signoff
if {[info exists env(RISK_SIGNOFF)]} { set signoff [file normalize $env(RISK_SIGNOFF)] }

set bank_dir $signoff/pbuf_bank
set top_dir  $signoff/pbuf_top
set design   [expr {$level eq "bank" ? "pbuf_bank" : "pbuf_top"}]
set own_dir  [expr {$level eq "bank" ? $bank_dir : $top_dir}]

# ======================================================================
# Design
# ======================================================================

# Sign-off's rewritten copy of a cell library, where it exists, is read
# in place of the kit's file, so that both time the same arcs. The kit
# holds a later release of some FF libraries too, and the flow reads the
# first one.
suppress_msg 1212
set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach threshold {RVT LVT SLVT} {
    lappend libraries [lindex [lsort [glob $kit/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_*]] 0]
  }
}
lappend libraries {*}[lmap macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46} {
  string cat $kit/$macro.lib
}]
if {$level eq "top"} {
  set view [dict get {SS slow FF fast} $corner]
  lappend libraries $root/build/flow/pbuf_bank/abstract/pbuf_bank_$view.lib
}
foreach library $libraries {
  if {[file exists $own_dir/liberty$library]} { set library $own_dir/liberty$library }
  read_liberty $library
}

if {$level ne "top"} { read_verilog $bank_dir/layout/final.v }
if {$level ne "bank"} { read_verilog $top_dir/layout/final.v }
link_design -no_black_boxes $design

# The top's SPEF goes first, because a later read would replace the
# partition side of every port net.
if {$level eq "bank"} {
  read_spef $bank_dir/parasitics/$corner.spef
} else {
  read_spef $top_dir/parasitics/$corner.spef
}
if {$level eq "flat"} {
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    read_spef -path $bank $bank_dir/parasitics/$corner.spef
  }
}

# The budget helper in the SDC measures the mean clock arrival only on a
# built tree.
set clock_tree_built 1
cd $root
source flow/sdc/${design}_$mode.sdc
source flow/sdc/${design}_interfaces.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# ======================================================================
# Endpoints
# ======================================================================

# Partition registers carry no prefix alone and u_bankN/ in the flat
# netlist.
set inside [expr {$level eq "flat" ? {u_bank[0-3]/} : {}}]

set instances {}
foreach cell [get_cells -hierarchical *] {
  lappend instances [list [get_full_name $cell] $cell [get_property $cell ref_name]]
}

# Input pins named PINS of the cells whose name matches PATTERN and whose
# library cell matches MASTER.
proc cell_pins {pattern master pins} {
  set found {}
  foreach entry $::instances {
    lassign $entry name cell library_cell
    if {![regexp $pattern $name] || ![regexp $master $library_cell]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [regexp $pins [get_property $pin lib_pin_name]]} {
        lappend found $pin
      }
    }
  }
  return $found
}

proc register_pins {pattern} {
  return [cell_pins $pattern {DFF|SDF} {^D$}]
}

proc shift_pins {pattern} {
  return [cell_pins $pattern {SDF} {^SI$}]
}

set bank_ram {fakeram_256x64}
set table_ram {fakeram7_256x32}
set address {^(addr_in|ce_in|we_in)}
set data {^wd_in}
set inputs {^(addr_in|ce_in|we_in|wd_in)}
set bist {^(u_bank[0-3]/)?(u_mbist\.|mbist_run_q)}
set lane {^u_reclaim\.u_walk\.g_lane\[\d\]\.u_lane\.}

# Each group is a label, its startpoints (all, bist, functional, rams or
# writer) and its endpoints.
set groups {}
if {$level ne "top"} {
  lappend groups "stage 2 partition input registers" all \
    [register_pins "^${inside}(rq_valid_q|rq_page_q|rq_tag_q|gnt_valid_q|gnt_group_q)\[\\\[\$\]"]
  lappend groups "stage 3 bank RAM address and enables" all [cell_pins "^${inside}u_array" $bank_ram $address]
  lappend groups "stage 3 access registers" all \
    [register_pins "^${inside}(access_valid|take_row|access_group|access_tag|u_hold\\.forward_select|u_hold\\.forward_valid)\[\\\[\$\]"]
  lappend groups "stage 4 read data registers" all [register_pins "^${inside}(rd_data|rd_valid|rd_group|rd_tag)\[\\\[\$\]"]
  lappend groups "stage 4 read data from the bank RAMs" rams [register_pins "^${inside}rd_data\\\["]
  lappend groups "bank RAM write data" all [cell_pins "^${inside}u_array" $bank_ram $data]
  lappend groups "bank RAM pins from the MBIST logic" bist [cell_pins "^${inside}u_array" $bank_ram $inputs]
  lappend groups "bank RAM pins from functional logic" functional [cell_pins "^${inside}u_array" $bank_ram $inputs]
}
if {$level eq "bank"} {
  lappend groups "stage 4 to partition outputs" all [get_ports {rd_valid rd_group* rd_tag* rd_data*}]
}
if {$level eq "top"} {
  set partition_inputs {}
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    foreach pin [get_pins -of_objects [get_cells $bank]] {
      if {[regexp {^(rq_valid|rq_page|rq_tag|gnt_valid|gnt_group)} [get_property $pin lib_pin_name]]} {
        lappend partition_inputs $pin
      }
    }
  }
  lappend groups "stage 2 partition request pins" all $partition_inputs
}
if {$level ne "bank"} {
  lappend groups "stage 0 east-edge request registers" all \
    [register_pins {^u_xbar\.g_request\[\d\]\.u_request\.(head|skid)_}]
  lappend groups "stage 1 scheduler registers" all [register_pins {^u_xbar\.u_scheduler\.bk_(rq|gnt)_}]
  lappend groups "stage 5 return output registers" all \
    [register_pins {^u_xbar\.g_return\[\d\]\.u_return\.(rd_data|rd_valid|rd_tag)[\[$]}]
  lappend groups "stage 6 read data ports" all [get_ports {rd_valid* rd_data* rd_tag*}]
  lappend groups "page-table RAM address and enables" all [cell_pins {^u_page_table} $table_ram $address]
  lappend groups "page-table RAM write data" all [cell_pins {^u_page_table} $table_ram $data]
  lappend groups "page-table RAM pins from the BIST controller" bist [cell_pins {^u_page_table} $table_ram $inputs]
  lappend groups "page-table RAM pins from functional logic" functional [cell_pins {^u_page_table} $table_ram $inputs]
  lappend groups "reclaim lane request registers" all [register_pins "${lane}(rc_|request_)"]
  lappend groups "reclaim lane read and write queue registers" all [register_pins "${lane}(read_|held_|push_)"]
  lappend groups "writer page-table registers" all [register_pins {^u_writer\.ptw_}]
  lappend groups "reclaim lane registers from page-table read data" rams [register_pins $lane]
  lappend groups "reclaim lane registers from the writer" writer [register_pins $lane]
  lappend groups "reclaim lane scan inputs" all [shift_pins $lane]
}

# Startpoint sets
set starts [dict create bist {} functional {} rams {} writer {}]
foreach cell [all_registers -edge_triggered] {
  set name [get_full_name $cell]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} { dict lappend starts rams $cell }
  if {[regexp {^u_writer\.ptw_} $name]} { dict lappend starts writer $cell }
  if {[regexp $bist $name]} {
    dict lappend starts bist $cell
  } else {
    dict lappend starts functional $cell
  }
}

# ======================================================================
# Report
# ======================================================================

set_cmd_units -time ns
set out [open $report w]
puts $out "risk_timing $level $mode $corner"
puts $out [format "%-48s %-5s %9s %6s  %s" group check slack ends "worst path"]

foreach {label from ends} $groups {
  if {![llength $ends]} { error "group '$label' matches no pin" }
  foreach {side check} {max setup min hold} {
    set options [list -to $ends -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {$from ne "all"} { lappend options -from [dict get $starts $from] }
    set worst ""
    foreach path [find_timing_paths {*}$options] {
      if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
    }
    if {$worst eq ""} {
      puts $out [format "%-48s %-5s %9s %6d  %s" $label $check none [llength $ends] "no constrained path"]
      continue
    }
    set slack [format %.1f [expr {[sta::time_sta_ui [$worst slack]] * 1000.0}]]
    set start_pin [get_full_name [get_property $worst startpoint]]
    set end_pin   [get_full_name [$worst pin]]
    puts $out [format "%-48s %-5s %9s %6d  %s -> %s" $label $check $slack [llength $ends] $start_pin $end_pin]
  }
}
close $out
puts "risk_timing: wrote $report"
