# ----------------------------------------------------------------------
# scan_port_missing.tcl
# Port scan_out[6] removed from the partition
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set port  [$block findBTerm {scan_out[6]}]
$port disconnect
odb::dbBTerm_destroy $port
