# ----------------------------------------------------------------------
# pdn.tcl
# Slice top power grid from the M9 supply pins down
# ----------------------------------------------------------------------

# ---- Supplies --------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Top grid --------------------------------------------------------
# Rails and the M5 and M6 straps serve the top region, where the rows
# are. M7 to M9 run over the whole die and feed the partitions.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0 -extend_to_boundary
# M8 and M9 carry the bump current across the die at 0.4 ohm/sq, so
# each rail takes a 1.6 um strap every 7.2 um on both layers. Straps over
# 1 um wide need 1 um of spacing on long parallel runs.
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.0   -pitch 7.2  -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.0   -pitch 7.2  -offset 2.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 array breaks the via spacing rule, and the default V8
# array the stream-out, so both take a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---- Partitions ------------------------------------------------------
# Each partition brings its supplies up as M6 pins, which the top's M7
# straps cross and tie down to.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pbuf_bank
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---- Top RAMs --------------------------------------------------------
# The RAMs carry their supplies on M4 across the whole macro, so M5
# straps are laid over each one and tied down to M4 and up to M6. In
# sign-off's drop, a RAM's current enters at one node of one M4 pin, so
# the straps repeat every 1.08 um: at 2.7 um the span-log RAMs dropped
# 2.81% on the routed top, and 2.03% with only this grid rebuilt at
# 1.08 um on the same database.
define_pdn_grid -name rams -voltage_domains CORE -macro \
  -cells {fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
