# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The line memories come with a typical view only, so they are derated by 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every budget counts from the mean clock arrival at the partition's registers, because the top drives the clock
# pin early by the partition's own insertion delay. The setup uncertainty is charged inside the partition, so the
# top's side of a port path gets its full outside delay. The split of each port group and its minimum delay come
# from flat timing of the four placed copies, with the margins that the specification derives (Floorplan, Partition
# port budget). A negative minimum delay means the partition must hold the port for that long after the mean
# clock arrival; a positive one is a promise of the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set period [get_property [get_clocks clk] period]

# Clock and reset
set_input_delay {*}$outside -max [expr {$period - 730}] [get_ports rst_n]
set_input_delay {*}$outside -min -20 [get_ports rst_n]

# Stream input
set stream_inputs [get_ports {in_valid in_data[*] in_line_start in_subfield_end}]
set_input_delay {*}$outside -max [expr {$period - 470}] $stream_inputs
set_input_delay {*}$outside -min -20 $stream_inputs

# Pixel output
set_input_delay {*}$outside -max [expr {$period - 640}] [get_ports pix_ready]
set_input_delay {*}$outside -min 30 [get_ports pix_ready]
set pixel_outputs [get_ports {pix_valid pix_data[*] pix_line_end pix_line_first}]
set_output_delay {*}$outside -max [expr {$period - 450}] $pixel_outputs
set_output_delay {*}$outside -min -50 $pixel_outputs

# Estimate output
set_input_delay {*}$outside -max [expr {$period - 680}] [get_ports est_ready]
set_input_delay {*}$outside -min 10 [get_ports est_ready]
set estimate_outputs [get_ports {est_valid est_data[*]}]
set_output_delay {*}$outside -max [expr {$period - 770}] $estimate_outputs
set_output_delay {*}$outside -min -120 $estimate_outputs

# Configuration
set config_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max [expr {$period - 720}] $config_inputs
set_input_delay {*}$outside -min -30 $config_inputs
set config_outputs [get_ports {cfg_rdata[*] cfg_done}]
set_output_delay {*}$outside -max [expr {$period - 490}] $config_outputs
set_output_delay {*}$outside -min 40 $config_outputs

# Test
# The scan enable fans out to every scan flop and clock gate, so it gets 60% of the period inside the partition.
# The scan inputs are read only at the test period, at which the top takes up to 2,380 ps to bring them across the
# die; func mode bounds them by that period.
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports scan_enable]
set_input_delay {*}$outside -min 0 [get_ports scan_enable]
set_input_delay {*}$outside -max 2380 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -10 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$period - 230}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 20 [get_ports {scan_out[*]}]
