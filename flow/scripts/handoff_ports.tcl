# ----------------------------------------------------------------------
# handoff_ports.tcl
# Flat figures of chosen slice ports, as Liberty arcs
# ----------------------------------------------------------------------

# The flat timing script runs first, and its session then reads each
# port's worst path as the slice's Liberty gives it.
source [file join [file dirname [info script]] flat_timing.tcl]

set figures [open $env(HANDOFF_PORTS_FIGURES) w]

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# The worst register check from an input port, or the worst path to an
# output port, among the paths of every group.
proc worst_end {port side} {
  set pin [get_ports $port]
  if {[get_property $pin direction] eq "input"} {
    set ends [find_timing_paths -from $pin -path_delay $side -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      if {[$end is_check]} { return $end }
    }
  } else {
    set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      if {[$end is_output_delay]} { return $end }
    }
  }
  return ""
}

# Sources are at zero latency, so an output's arrival is its
# clock-to-output delay. An input's figure leaves out the port's own
# input delay and the clock uncertainty, as the Liberty arc does.
proc port_figure {port side} {
  set end [worst_end $port $side]
  if {$end eq ""} { return "none" }
  set path [$end path]
  set from [get_full_name [[$path start_path] pin]]
  set to   [get_full_name [$end pin]]
  if {[get_property [get_ports $port] direction] eq "input"} {
    set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
    set clock [$end target_clk_delay]
    if {$side eq "max"} {
      set figure [expr {$data + [$end margin] - $clock}]
    } else {
      set figure [expr {[$end margin] + $clock - $data}]
    }
  } else {
    set figure [$end data_arrival_time]
  }
  return [list [ps $figure] $from $to]
}

# ---- Figures as signed off ---------------------------------------------
foreach port $env(HANDOFF_PORTS) {
  foreach side {max min} {
    puts $figures [join [concat flat $port $side [port_figure $port $side]] \t]
  }
}

# ---- Figures without the global derates --------------------------------
# The slice's views are written with the global derates at 1.0, so the
# same paths are read again that way. The typical-only macros keep
# their own derates in both.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late  -cell_delay 1.0
set_timing_derate -early -net_delay  1.0
set_timing_derate -late  -net_delay  1.0
foreach port $env(HANDOFF_PORTS) {
  foreach side {max min} {
    puts $figures [join [concat underated $port $side [port_figure $port $side]] \t]
  }
}

close $figures
puts "handoff: port figures written"
