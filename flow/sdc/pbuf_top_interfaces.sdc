# ----------------------------------------------------------------------
# pbuf_top_interfaces.sdc
# Slice top derates, crossings, boundary and port budgets
# ----------------------------------------------------------------------

# Read after a mode file, which sets clocks_asynchronous and
# scan_port_delay.

# ---- Derates ---------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The page-table, free-list and span-log macros have only a typical
# view, so their delays are derated by 10%.
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only

# ---- Crossings -------------------------------------------------------
if {$clocks_asynchronous} {
  # Every clk to pclk crossing passes a synchronizer or a handshake, so it
  # is bounded to one clk period with latency left out.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  # Every pclk to clk crossing passes a synchronizer or a handshake, so it
  # is bounded to one clk period with latency left out.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  # The clocks are asynchronous, so no clk to pclk crossing has a hold check.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
  # The clocks are asynchronous, so no pclk to clk crossing has a hold check.
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# ---- Boundary --------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---- Port budgets ----------------------------------------------------
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# West edge, ingress cells
set ingress_in  [get_ports {in_valid in_data[*] in_sop in_eop in_copies[*]}]
set ingress_out [get_ports in_ready]
set_input_delay  {*}$core -max 400 $ingress_in
set_input_delay  {*}$core -min 0   $ingress_in
set_output_delay {*}$core -max 400 $ingress_out
set_output_delay {*}$core -min 0   $ingress_out

# East edge, egress requests
set request_in  [get_ports {req_valid[*] req_page[*] req_cell[*] req_tag[*]}]
set request_out [get_ports {req_ready[*]}]
set_input_delay  {*}$core -max 500 $request_in
set_input_delay  {*}$core -min 0   $request_in
set_output_delay {*}$core -max 500 $request_out
set_output_delay {*}$core -min 0   $request_out

# East edge, read data
set read_out [get_ports {rd_valid[*] rd_data[*] rd_tag[*]}]
set_output_delay {*}$core -max 550 $read_out
set_output_delay {*}$core -min 0   $read_out

# East edge, span records
set span_in  [get_ports {span_valid[*] span_head[*] span_pages[*]}]
set span_out [get_ports {span_ready[*]}]
set_input_delay  {*}$core -max 450 $span_in
set_input_delay  {*}$core -min 0   $span_in
set_output_delay {*}$core -max 450 $span_out
set_output_delay {*}$core -min 0   $span_out

# North edge, queue-manager records
set record_out [get_ports {qm_valid qm_page[*] qm_cells[*] qm_sop qm_eop qm_copies[*]}]
set_output_delay {*}$core -max 450 $record_out
set_output_delay {*}$core -min 0   $record_out

# North edge, APB
set apb_in  [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay  {*}$apb -max 4000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# South edge, scan
set scan_in  [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay  {*}$core -max $scan_port_delay $scan_in
set_input_delay  {*}$core -min 0                $scan_in

# The top chain that holds the pclk flops ends on one of them, so its
# scan output is timed against pclk. The chain is known only once it is
# stitched, so the port is found by the clock of its launching flop.
set scan_out_core {}
set scan_out_apb  {}
foreach port [get_ports {scan_out[*]}] {
  set launch core
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq "pclk"} { set launch apb }
    }
  }
  lappend scan_out_$launch $port
}
if {[llength $scan_out_core]} {
  set_output_delay {*}$core -max $scan_port_delay $scan_out_core
  set_output_delay {*}$core -min 0                $scan_out_core
}
if {[llength $scan_out_apb]} {
  set_output_delay {*}$apb -max $scan_port_delay $scan_out_apb
  set_output_delay {*}$apb -min 0                $scan_out_apb
}

# ---- Resets ----------------------------------------------------------
# rst_n and presetn are asynchronous. Each gets a zero input delay, so
# that every input is constrained, and the bound below then replaces it.
set core_reset [get_ports rst_n]
set apb_reset  [get_ports presetn]
set_input_delay {*}$core 0 $core_reset
set_input_delay {*}$apb  0 $apb_reset

# rst_n enters only through its reset synchronizer, so its path is bounded
# to one clk period with latency left out.
set_max_delay 1000 -ignore_clock_latency -from $core_reset
# The reset synchronizer resolves any edge of rst_n, so it has no hold check.
set_false_path -hold -from $core_reset
# presetn enters only through its reset synchronizer, so its path is
# bounded to one clk period with latency left out.
set_max_delay 1000 -ignore_clock_latency -from $apb_reset
# The reset synchronizer resolves any edge of presetn, so it has no hold check.
set_false_path -hold -from $apb_reset
