# ----------------------------------------------------------------------
# pdn.tcl
# Bank partition power grid with M6 supply pins
# ----------------------------------------------------------------------

# ---- Supplies --------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Standard-cell grid ----------------------------------------------
# M5 straps every 1.35 um keep each rail within 0.7 um of a via stack,
# because the 18 nm rails and their single-cut stacks carry most of the
# drop. This takes about a quarter of the M5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 1.35 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---- Macro grid ------------------------------------------------------
# The RAMs carry their supplies on M4 across the whole macro, so M5
# straps are laid over each one and tied down to M4 and up to M6. The
# grid keeps its 2 um halo only on the sides, where the pins are. A halo
# above and below cut the core straps short of the strip's top row,
# which then had no via to M5 over the full width.
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name rams -voltage_domains CORE -macro -cells [lsort -unique $rams] \
  -halo {2.0 0.0}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.9
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
