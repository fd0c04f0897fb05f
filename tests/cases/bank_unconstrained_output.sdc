# ----------------------------------------------------------------------
# bank_unconstrained_output.sdc
# Output budget of rd_valid removed
# ----------------------------------------------------------------------

unset_output_delay -clock clk [get_ports rd_valid]
