# ----------------------------------------------------------------------
# bank_unmatched_port.sdc
# Output budget on a misspelt port
# ----------------------------------------------------------------------

set_output_delay -clock clk -max 600 [get_ports wr_crdit]
