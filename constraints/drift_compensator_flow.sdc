# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
set sdc_mode flow
# The flow times the functional and the test paths together. It leaves scan_mode and scan_enable free, so that
# placement and repair also see the shift paths and the reset bypass, fix their hold, and buffer both nets.

source constraints/drift_compensator_interface.sdc

# SCAN ENABLE AND SCAN MODE
# scan_enable is held by case analysis in every mode that sign-off times, and changes only between shift and capture,
# at the 5 ns test period. scan_mode is held in every mode and changes only between functional use and test. The flow
# leaves both free so that the shift paths through the scan flops' SI pins and the reset bypass get their hold
# repaired, but their own paths are bounded by the test period only and get no hold repair: their hold repair would
# only add buffers to nets that have no timed transition. Their networks still get slew and load repair.
set_max_delay 5000 -from [get_ports {scan_enable scan_mode}]
set_false_path -hold -from [get_ports {scan_enable scan_mode}]

# SCAN INPUTS
# Chain 0's input reaches only reg_clk flops, which sign-off times at the 10 ns register clock in every mode. Under
# the flow's constraints the timer read it against a 1 ns bound instead (-581.5 ps at global route in dc-05, cause
# not found), so here it keeps the test period as its bound, and its hold check.
set_max_delay 5000 -from [get_ports {scan_in[0]}]
# The other scan inputs reach only the scan flops' SI pins, which are read only in shift mode, at the 5 ns test
# period. Functional mode gives them a second cycle for setup (make scan-func-proof-drift_compensator proves on both
# levels' final netlists that no scan input is read there), and capture mode runs at the test period. The flow gives
# them the same second cycle and keeps their hold check, so that placement, the tree stage and the ECO no longer
# repair them against one core cycle, which no sign-off mode asks for. scan_in[0] keeps its bound above, which
# takes precedence over the multicycle.
set_multicycle_path 2 -setup -from [get_ports {scan_in[*]}]
set_multicycle_path 1 -hold -from [get_ports {scan_in[*]}]

# FANOUT
# The flow's repair splits every net of more than 64 loads into a tree of buffers over clusters of its loads. In
# dc-11 a row-buffer net of 81 loads along a 56 um memory column (u_row_buffer/_0042_, one INVx8 from synthesis) read
# 198 ps of slew at SS on the placement estimate, which the repair left alone, and up to 345.5 ps on the extracted
# parasitics against the 320 ps limit; only the ECO mended it, there and in dc-09 and dc-10. Sign-off's modes set no
# fanout limit.
set_max_fanout 64 [current_design]
