# Every port runs on clk_pfN (200G), and the PCS budget is 500 ps.
set port_clock clk_pf
set pcs_budget 500
source [file join [file dirname [info script]] llr_top_functional.sdc]
