# Functional mode constraints

set core_period 9.433
set axil_period [expr {2 * $core_period}]

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# AXI4-Lite clock
# The chip's clock generator divides the core clock by two with rising edges aligned, so the port carries
# a clock generated from core_clk and every path between the two clocks is timed.
create_generated_clock -name axil_clk -source [get_ports core_clk] -divide_by 2 [get_ports axil_clk]

# Uncertainty
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Hold scan off in functional mode, which also puts the reset synchronisers back in the reset paths.
set_case_analysis 0 [get_ports scan_mode]
# Hold shift off, so that the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Interfaces
source constraints/interfaces.sdc

# Scan data
# Give the scan ports 40% of the period, as a share like the other south-edge ports. They carry data only
# in shift mode, which has its own budget.
set_input_delay {*}$core_outside -max 3.7 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 3.7 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
