# Every port runs on clk_phN (100G), and the PCS budget is 1,000 ps.
set port_clock clk_ph
set pcs_budget 1000
source [file join [file dirname [info script]] llr_top_functional.sdc]
