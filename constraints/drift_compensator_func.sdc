# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
set sdc_mode func
# Functional mode holds scan_mode low, so the reset synchronizers are in the reset paths.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode holds scan_enable low, which keeps every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_enable]

source constraints/drift_compensator_interface.sdc
