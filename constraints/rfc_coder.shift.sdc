source /opt/signoff/sdc.tcl

# clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode: the reset tree follows its pin
set_case_analysis 1 [get_ports test_mode]

# scan ports: 3 ns of the 10 ns period outside
set port_delay 3000
source constraints/rfc_coder.sdc
