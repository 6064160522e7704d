# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
set sdc_mode flow
# The flow times the functional mode, with scan_mode low as there.
set_case_analysis 0 [get_ports scan_mode]
# The flow leaves scan_enable free, so that placement and repair also see the shift paths and fix their hold.

source constraints/drift_compensator_interface.sdc

# SCAN ENABLE
# scan_enable is held by case analysis in every mode that sign-off times, and changes only between shift and capture,
# at the 5 ns test period. The flow leaves it free so that the shift paths through the scan flops' SI pins get their
# hold repaired, but its own paths are bounded by the test period only and get no hold repair: their hold repair would
# only add buffers to a net that has no timed transition. Its network still gets slew and load repair.
set_max_delay 5000 -from [get_ports scan_enable]
set_false_path -hold -from [get_ports scan_enable]
