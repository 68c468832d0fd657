# Transform engine, 1.2 GHz grade, mission mode

# Times in ps and capacitances in fF, as the standard-cell libraries give them

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The RAM views have typical timing only, so their arcs carry 10% each way
set rams [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $rams
set_timing_derate -late 1.10 -cell_delay $rams

# Scan shift is off in mission mode
set_case_analysis 0 [get_ports scan_en]

# Engine ports by interface
set command [get_ports {rst_n cmd_valid cmd_op[*]}]
set status [get_ports busy]
set configuration [get_ports {cfg_q_high[*]}]
set data_in [get_ports {in_valid in_data[*]}]
set key_in [get_ports {key_valid key_data[*]}]
set data_out [get_ports {out_valid out_data[*]}]
set twiddle [get_ports {tw_write tw_addr[*] tw_data[*]}]
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set inputs [concat $command $configuration $data_in $key_in $twiddle $scan_in]
set outputs [concat $status $data_out $scan_out]

# Drive and load at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports clk] $inputs]
set_load 4 $outputs

# Fanout
# The smallest buffer, BUFx2, reaches the library's 320 ps transition at the
# slow corner with 47 loads of 0.94 fF each, pin and wire
set_max_fanout 47 [current_design]

# Every port has a register on both sides, and the tile spends at most 300 ps
# outside the engine on each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 300 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 300 $outputs
set_output_delay {*}$outside -min 0 $outputs
