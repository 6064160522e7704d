# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the scan shift enable low, which also keeps the clock gates' test enable at 0.
set_case_analysis 0 [get_ports scan_enable]

source constraints/beamlet_group_interface.sdc

# SCAN INPUTS
# With scan_enable held low every scan flop takes D, so no scan input can change a register in this mode. The
# proof runs on the final netlist (make scan-func-proof-beamlet_group). The scan inputs are timed in shift mode at
# the 5 ns test period; here they keep that period as a bound, so that the chain heads' scan pins stay constrained,
# and no hold check.
set_max_delay 5000 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
