source /opt/signoff/sdc.tcl

# clock
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# functional mode: scan shift off, reset tree behind its synchronizer
set_case_analysis 0 [get_ports scan_en]
# functional mode: test bypasses off
set_case_analysis 0 [get_ports test_mode]

# partition ports: the top takes 60% of the period
set port_delay 750
source constraints/rfc_coder.sdc
