# ----------------------------------------------------------------------
# pbuf_bank_interfaces.sdc
# Bank partition derates, boundary and port budgets
# ----------------------------------------------------------------------

# ---- Derates ---------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# fakeram_256x64 has only a typical view, so its delays are derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ---- Boundary --------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---- Port budgets ----------------------------------------------------
# Every crossing gives the top 600 ps and the partition 400 ps, in all
# four placements.
source /opt/signoff/sdc.tcl
set outside   [at_mean_arrival clk]
set top_share 600

# Write channel
set write_in  [get_ports {wr_valid wr_page[*] wr_data[*]}]
set write_out [get_ports wr_credit]
set_input_delay  {*}$outside -max $top_share $write_in
set_input_delay  {*}$outside -min 0          $write_in
set_output_delay {*}$outside -max $top_share $write_out
set_output_delay {*}$outside -min 0          $write_out

# Request channel
set request_in [get_ports {rq_valid[*] rq_page[*] rq_tag[*] gnt_valid gnt_group[*]}]
set_input_delay  {*}$outside -max $top_share $request_in
set_input_delay  {*}$outside -min 0          $request_in

# Read data channel
set read_out [get_ports {rd_valid rd_group[*] rd_tag[*] rd_data[*]}]
set_output_delay {*}$outside -max $top_share $read_out
set_output_delay {*}$outside -min 0          $read_out

# Reset and MBIST
set control_in  [get_ports {rst_n mbist_run}]
set control_out [get_ports {mbist_done mbist_fail[*]}]
set_input_delay  {*}$outside -max $top_share $control_in
set_input_delay  {*}$outside -min 0          $control_in
set_output_delay {*}$outside -max $top_share $control_out
set_output_delay {*}$outside -min 0          $control_out

# Scan
set scan_in  [get_ports {scan_in[*] scan_en test_mode}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max $scan_port_delay $scan_in
set_input_delay  {*}$outside -min 0                $scan_in
set_output_delay {*}$outside -max $scan_port_delay $scan_out
set_output_delay {*}$outside -min 0                $scan_out
