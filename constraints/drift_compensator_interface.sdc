# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The row buffer memories come with a typical view only, so they are derated by 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# PARTITIONS
# No latency is set on the partitions' clock pins. Their views fold the partition's own clock tree into the setup,
# hold and clock-to-output arcs at the pin, and give its insertion delay as min_clock_tree_path and
# max_clock_tree_path. The tree builder reads that as the pins' insertion delay and drives them early by it. The
# timer does not use it with ideal clocks, so until the top's tree is built, views written from a partition with its
# tree read that tree's delay late at the partition's outputs and early at its inputs.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every budget counts from the mean clock arrival at the top's registers. The tester gives every port 2000 ps in
# shift and capture.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]
if {$sdc_mode in {shift capture}} {
    set detector_input 2000
    set mosaic_input 2000
    set mosaic_output 2000
    set register_input 2000
    set register_output 2000
    set test_input 2000
    set test_output 2000
} else {
    set detector_input 550
    set mosaic_input 550
    set mosaic_output 450
    set register_input 4000
    set register_output 4000
    set test_input 550
    set test_output 450
}

# Detector streams
set detector_inputs [get_ports {det*_valid det*_data[*] det*_line_start det*_subfield_end}]
set_input_delay {*}$core_outside -max $detector_input $detector_inputs
set_input_delay {*}$core_outside -min 0 $detector_inputs

# Mosaic output
set_input_delay {*}$core_outside -max $mosaic_input [get_ports mosaic_ready]
set_input_delay {*}$core_outside -min 0 [get_ports mosaic_ready]
set mosaic_outputs [get_ports {mosaic_valid mosaic_data[*] mosaic_row_start mosaic_row_end mosaic_header}]
set_output_delay {*}$core_outside -max $mosaic_output $mosaic_outputs
set_output_delay {*}$core_outside -min 0 $mosaic_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -max $register_input $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -max $register_output $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# Test
# Chain 0 holds the register port's reg_clk flops alone, so its ports count from reg_clk.
set register_chain_input [get_ports {scan_in[0]}]
set register_chain_output [get_ports {scan_out[0]}]
set test_inputs [get_ports {scan_mode scan_in[*]}]
set test_inputs [lsearch -all -inline -not -exact $test_inputs $register_chain_input]
set test_outputs [get_ports {scan_out[*]}]
set test_outputs [lsearch -all -inline -not -exact $test_outputs $register_chain_output]
set_input_delay {*}$core_outside -max $test_input $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $test_output $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs
set_input_delay {*}$register_outside -max $test_input $register_chain_input
set_input_delay {*}$register_outside -min 0 $register_chain_input
set_output_delay {*}$register_outside -max $test_output $register_chain_output
set_output_delay {*}$register_outside -min 0 $register_chain_output

# The flow gives scan_enable the whole core period. It changes only between shift and capture, at the test period,
# and the flow leaves it free only so that the shift paths get their hold repaired. In shift and capture the
# partitions count it from 2000 ps outside; the top's net to their pins takes up to 477 ps (flat timing, run ft-04),
# so the tester gets 1450 ps: 2000 less that net and the partition budget's 50 ps margin (specification, section
# Scan).
set scan_enable_input [dict get {flow 0 func 550 shift 1450 capture 1450} $sdc_mode]
set_input_delay {*}$core_outside -max $scan_enable_input [get_ports scan_enable]
set_input_delay {*}$core_outside -min 0 [get_ports scan_enable]

# RESETS
if {$sdc_mode in {shift capture}} {
    set_input_delay {*}$core_outside -max 2000 [get_ports rst_n]
    set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
    set_input_delay {*}$register_outside -max 2000 [get_ports reg_rst_n]
    set_input_delay {*}$register_outside -min 0 [get_ports reg_rst_n]
} else {
    # The resets are asynchronous and reach only the first stage of their reset synchronizer. The zero input delay
    # only gives the timer a clocked start, and the path is bounded by its maximum delay instead of a budget.
    # In func mode the start is the clock's source edge, with no reference register: -ignore_clock_latency leaves out
    # the capturing register's clock latency but not a reference register's arrival, so counted from the mean
    # arrival the bound would shrink by the whole insertion delay (run dc-09: 776 ps of a 1000 ps bound). The bound
    # is then the delay from the pin to the first stage alone. The flow keeps the mean arrival, because it times the
    # resets' hold for the test modes' reset bypass from there.
    if {$sdc_mode eq "func"} {
        set_input_delay -clock clk 0 [get_ports rst_n]
        set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
    } else {
        set_input_delay {*}$core_outside 0 [get_ports rst_n]
        set_input_delay {*}$register_outside 0 [get_ports reg_rst_n]
    }
    # rst_n is bounded from the pin to its synchronizer's first stage, whose hold is not checked in functional mode.
    # The flow leaves scan_mode free, so it also sees the reset bypass from the pins to every register, which only
    # the test modes use, at the 5 ns test period: there the bound is that period.
    set reset_bound [expr {$sdc_mode eq "flow" ? 5000 : 1000}]
    set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
    # reg_rst_n likewise, to the first stage of the register port's reset synchronizer.
    set_max_delay $reset_bound -ignore_clock_latency -from [get_ports reg_rst_n]
    # The flow keeps the hold checks of both resets, which shift and capture time through the reset bypass with the
    # same minimum input delay of 0, so that hold repair covers the test modes.
    if {$sdc_mode eq "func"} {
        set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
    }
}

# CROSSINGS
# In functional use clk and reg_clk are asynchronous. A path between them ends on a synchronizer's first stage or
# on a bundled register that the handshake holds still while it is read, so it is bounded to 1000 ps.
# In shift and capture the tester drives both clocks in phase from one source, so paths between them, scan paths
# included, are timed as synchronous. The flow keeps that hold check in its functional timing too, so that hold
# repair covers the crossings for the test modes.
if {$sdc_mode in {func flow}} {
    # Bound from clk to the register port's synchronizers and its read data register
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
    # Bound from reg_clk to the core's request synchronizer and the registers that read the bundled request
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
}
if {$sdc_mode eq "func"} {
    # The first stages are synchronizers and the bundled registers are stable when read, so hold is not checked.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
    # Likewise from reg_clk to clk
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
}
