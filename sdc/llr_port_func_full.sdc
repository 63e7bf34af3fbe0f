set port_clock clk_pf
set pcs_budget 500
source [file join [file dirname [info script]] llr_port_functional.sdc]
