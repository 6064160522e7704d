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
# With scan_enable and scan_mode held low every scan flop takes D, and the partitions' own scan flops likewise, so no
# scan input can change a register, a memory or an output in this mode. The proof runs on the final netlists of both
# levels (make scan-func-proof-drift_compensator). The scan inputs are timed in shift mode at the 5 ns test period;
# here they keep that period as a bound, so that the chain heads' scan pins and the partitions' scan inputs stay
# constrained, and no hold check.
set_max_delay 5000 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
