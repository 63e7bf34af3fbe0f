set port_clock clk_ph
set pcs_budget 1000
source [file join [file dirname [info script]] llr_port_functional.sdc]
