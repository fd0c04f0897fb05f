# ----------------------------------------------------------------------
# pbuf_top_flat.sdc
# Partition RAM derate for flat timing
# ----------------------------------------------------------------------

# Read by flat timing alone, after the top's own files. The partitions'
# fakeram_256x64 has only a typical view and gets the 10% of the
# partition's sign-off. The top holds none, and its flow fails on a
# constraint that matches nothing.
set partition_rams [get_lib_cells */fakeram_256x64]
if {[llength $partition_rams] == 0} {
  error "pbuf_top_flat.sdc: no fakeram_256x64 cell is loaded"
}
set_timing_derate -early -cell_delay 0.90 $partition_rams
set_timing_derate -late  -cell_delay 1.10 $partition_rams
