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


# SCAN INPUTS
# With scan_enable and scan_mode low every scan flop takes D, the partitions' too, so no scan input is read in this
# mode (make scan-func-proof-drift_compensator proves it on both levels' final netlists). They keep their port budget
# and their hold check, but get a second cycle for setup: from the north edge to the south partitions' scan pins the
# buffered route alone takes about the whole cycle that the 550 ps budget leaves.
set_multicycle_path 2 -setup -from [get_ports {scan_in[*]}]
set_multicycle_path 1 -hold -from [get_ports {scan_in[*]}]
