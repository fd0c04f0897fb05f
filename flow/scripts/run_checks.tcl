# ----------------------------------------------------------------------
# run_checks.tcl
# Constraint checks of every mode from a flow stage
# ----------------------------------------------------------------------

# Each mode is read in a session of its own, because case analysis and
# clocks of one mode would stay behind in the next.
proc run_constraint_checks {stage} {
  set db_file $::env(OBJECTS_DIR)/check_$stage.odb
  write_db $db_file
  set failed {}
  foreach mode $::env(PBUF_CHECK_MODES) {
    set ::env(PBUF_CHECK_MODE) $mode
    set ::env(PBUF_CHECK_DB)   $db_file
    if {[catch {exec timeout 900 openroad -no_init -no_splash -exit \
                  $::env(PBUF_FLOW)/scripts/check_constraints.tcl 2>@1} output]} {
      lappend failed $mode
    }
    foreach line [split $output "\n"] {
      if {[string match check_constraints:* $line]} {
        puts $line
      }
    }
  }
  file delete $db_file
  if {[llength $failed]} {
    utl::error FLW 761 "Constraint check failed after $stage in modes: $failed"
  }
}
