# ----------------------------------------------------------------------
# check_constraints.tcl
# One mode's constraints matched and every endpoint timed
# ----------------------------------------------------------------------

# Run as 'openroad -no_init -exit' with PBUF_CHECK_DB, PBUF_CHECK_MODE,
# PBUF_SDC_DIR, DESIGN_NAME and SLOW_LIB_FILES set. Files named in
# PBUF_SDC_EXTRA are read after the mode's own. Exits 1 on a fault.

proc fail {message} {
  puts "check_constraints: FAIL $message"
  exit 1
}

set mode    $::env(PBUF_CHECK_MODE)
set design  $::env(DESIGN_NAME)
set sdc_dir $::env(PBUF_SDC_DIR)

# ---- Design ----------------------------------------------------------
if {[catch {
  read_db $::env(PBUF_CHECK_DB)
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
} message]} {
  fail "cannot load the design: $message"
}

# ---- Constraints -----------------------------------------------------
# Every warning or error while the files are read counts, so a name that
# matches nothing fails here instead of dropping its constraint.
set files [list $sdc_dir/${design}_${mode}.sdc $sdc_dir/${design}_interfaces.sdc]
if {[info exists ::env(PBUF_SDC_EXTRA)]} {
  lappend files {*}$::env(PBUF_SDC_EXTRA)
}
foreach file $files {
  if {![file readable $file]} {
    fail "no constraint file $file"
  }
}
utl::teeStringBegin
set failed 0
foreach file $files {
  if {[catch {source $file} message]} {
    set failed 1
    set lines [split $::errorInfo "\n"]
    set command [lindex $lines [expr {[lsearch $lines "*while executing*"] + 1}]]
    break
  }
}
set log [utl::teeStringEnd]
if {$failed} {
  fail "$mode: $message at $command in [file tail $file]"
}
set problems [lsearch -all -inline -regexp [split $log "\n"] {WARNING|ERROR|Warning|Error}]
if {[llength $problems]} {
  fail "$mode: [join $problems {; }]"
}

# ---- Endpoints -------------------------------------------------------
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at
# 1, so in shift the registers behind each gate read as untimed. Those
# endpoints are counted and reported, and any other one fails.
proc clock_source {pin} {
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} { return "" }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[string match ICG* [get_property $cell ref_name]] || [llength $inputs] != 1} {
      return $cell
    }
    set pin $inputs
  }
}

proc behind_held_gate {clock_pin} {
  set gate [clock_source $clock_pin]
  if {$gate eq "" || ![string match ICG* [get_property $gate ref_name]]} { return 0 }
  foreach enable {SE ENA} {
    set pin [get_pins [get_full_name $gate]/$enable]
    if {[sta::pin_sim_logic_value $pin] eq "1"} { return 1 }
  }
  return 0
}

proc gated_endpoint {name} {
  set endpoint [get_ports -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_pins $name]
    set capture [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock"]
    if {$capture ne "" && [behind_held_gate $capture]} { return 1 }
  }
  set starts [get_fanin -to $endpoint -startpoints_only -flat]
  if {$starts eq ""} { return 0 }
  foreach start $starts {
    if {![get_property $start is_register_clock] || ![behind_held_gate $start]} { return 0 }
  }
  return 1
}

utl::teeStringBegin
check_setup -verbose
set log [utl::teeStringEnd]
set gated 0
set problems {}
set listing 0
foreach line [split $log "\n"] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    if {[gated_endpoint $endpoint]} {
      incr gated
    } else {
      lappend problems "unconstrained $endpoint"
    }
  } elseif {[string trim $line] ne ""} {
    set listing 0
    lappend problems $line
  }
}
if {[llength $problems]} {
  fail "$mode: [llength $problems] problems: [join [lrange $problems 0 9] {; }]"
}
if {$gated} {
  puts "check_constraints: note $mode: $gated endpoints behind clock gates held open are untimed by OpenSTA"
}

# ---- Ports -----------------------------------------------------------
# check_setup does not count an output with no output delay, so every
# port must start or end a constrained path. Clock sources, constant
# ports and inputs that drive nothing are exempt.
set sources {}
foreach clock [all_clocks] {
  lappend sources {*}[get_full_name [get_property $clock sources]]
}
set untimed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $sources} continue
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
  if {[get_property $port direction] eq "output"} {
    if {[llength [find_timing_paths -to $port -path_delay max]]} continue
    if {[gated_endpoint $name]} continue
  } else {
    set loads [get_fanout -from $port -endpoints_only -flat]
    if {![llength $loads]} continue
    if {[llength [find_timing_paths -from $port -path_delay max]]} continue
    set held 1
    foreach load $loads {
      set capture [get_pins -quiet -of_objects [get_cells -quiet -of_objects $load] -filter "is_register_clock"]
      if {$capture eq "" || ![behind_held_gate $capture]} {
        set held 0
        break
      }
    }
    if {$held} continue
  }
  lappend untimed $name
}
if {[llength $untimed]} {
  fail "$mode: [llength $untimed] ports on no constrained path: [lrange $untimed 0 9]"
}

if {[llength [all_clocks]] == 0} {
  fail "$mode: no clock defined"
}
puts "check_constraints: PASS $mode ([llength $files] files, [llength [all_clocks]] clocks)"
exit 0
