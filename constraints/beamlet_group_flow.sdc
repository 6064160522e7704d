# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The flow leaves scan_enable free, so that placement and repair also see the shift paths and fix their hold.

source constraints/beamlet_group_interface.sdc

# SCAN ENABLE
# scan_enable is held by case analysis in every mode that sign-off times, and changes only between shift and capture,
# at the 5 ns test period. The flow leaves it free so that the shift paths through the scan flops' SI pins get their
# hold repaired, but its own paths are bounded by the test period only and get no hold repair: their hold repair put
# chains of a dozen buffers on it and cost 290 ps of setup at global route. Its network still gets slew and load
# repair.
set_max_delay 5000 -from [get_ports scan_enable]
set_false_path -hold -from [get_ports scan_enable]

# SCAN INPUTS
# The scan inputs are read only in shift mode, at the 5 ns test period, so their setup is bounded by that period.
# Their hold is kept, so that the flow delays them enough for shift.
set_max_delay 5000 -from [get_ports {scan_in[*]}]
