# Blind-rotation tile, 1.2 GHz grade, mission mode

# Times in ps and capacitances in fF, as the standard-cell libraries give them

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock, asynchronous to the core clock
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 27 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The RAM views have typical timing only, so their arcs carry 10% each way;
# the engines have views of their own at every corner
set rams [get_lib_cells {*/fakeram7_256x32 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $rams
set_timing_derate -late 1.10 -cell_delay $rams

# Scan shift is off in mission mode
set_case_analysis 0 [get_ports scan_en]

# Tile ports by interface
set key_in [get_ports {key_valid key_data[*]}]
set key_out [get_ports key_credit]
set ciphertext_in [get_ports {ct_valid ct_data[*]}]
set ciphertext_out [get_ports ct_ready]
set result_in [get_ports res_ready]
set result_out [get_ports {res_valid res_data[*]}]
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set resets [get_ports {rst_n rst_reg_n}]
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

# Chains 0 to 18 shift on the core clock, chain 19 on the register port clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set register_scan_in [get_ports {scan_in[19]}]
set register_scan_out [get_ports {scan_out[19]}]
set clocks [get_ports {clk clk_reg}]

# Drive and load at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
  [concat $clocks $key_in $ciphertext_in $result_in $register_in $resets $scan_in]
set_load 4 [concat $key_out $ciphertext_out $result_out $register_out $scan_out]

# Fanout
# The smallest buffer, BUFx2, reaches the library's 320 ps transition at the
# slow corner with 47 loads of 0.94 fF each, pin and wire
set_max_fanout 47 [current_design]

source /opt/signoff/sdc.tcl

# Key stream from the memory fabric, whose route spends 590 ps of the cycle
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 590 $key_in
set_input_delay {*}$core_outside -min 0 $key_in
set_output_delay {*}$core_outside -max 590 $key_out
set_output_delay {*}$core_outside -min 0 $key_out

# Ciphertexts in from the west and results out to the east, 410 ps outside
set_input_delay {*}$core_outside -max 410 [concat $ciphertext_in $result_in]
set_input_delay {*}$core_outside -min 0 [concat $ciphertext_in $result_in]
set_output_delay {*}$core_outside -max 410 [concat $ciphertext_out $result_out]
set_output_delay {*}$core_outside -min 0 [concat $ciphertext_out $result_out]

# Register port on its own clock, half its cycle outside
set register_outside [at_mean_arrival clk_reg]
set_input_delay {*}$register_outside -max 2500 $register_in
set_input_delay {*}$register_outside -min 0 $register_in
set_output_delay {*}$register_outside -max 2500 $register_out
set_output_delay {*}$register_outside -min 0 $register_out

# The resets are asynchronous and pass two-flop synchronizers in each domain
# they reach. Each starts on its own clock at no delay so that the timer
# follows it, is bounded to one core cycle up to the first stages, and has no
# hold check, which the synchronizers make moot.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set_max_delay 833 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The register port's request, address and data cross from clk_reg into clk,
# and the acknowledge and read data back, through two-flop synchronizers with
# the data held stable meanwhile; bound each way to one core cycle so that the
# held words settle before the synchronized strobe, and drop hold
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# Scan ports keep the shift budget of half the shift cycle outside the tile
set_input_delay {*}$core_outside -max 2500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$register_outside -max 2500 $register_scan_in
set_input_delay {*}$register_outside -min 0 $register_scan_in
set_output_delay {*}$register_outside -max 2500 $register_scan_out
set_output_delay {*}$register_outside -min 0 $register_scan_out

# With scan_en held at 0, no scan input is captured and no scan output is
# read in mission mode, so their paths have no setup check at the core
# clock; hold stays checked
set_false_path -setup -from $scan_in
set_false_path -setup -to $scan_out
