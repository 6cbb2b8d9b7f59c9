# Scan shift mode constraints

set core_period 40.0
set axil_period 40.0

# Shift clocks
# The tester runs both clock ports at 25 MHz in phase, so the two clocks are timed against each other.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]

# Uncertainty
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Hold scan mode on, so that every reset synchroniser is bypassed and the reset ports reach the flops.
set_case_analysis 1 [get_ports scan_mode]
# Hold shift on, so that every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Interfaces
source constraints/interfaces.sdc

# Scan data, south edge
set_input_delay {*}$core_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
