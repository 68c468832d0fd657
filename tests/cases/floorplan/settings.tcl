# Floorplan check test settings
set rams {fakeregfile_128x64}
set site_width 0.054
set row_height 0.27
set utilization 0.54
set core_sites 1100
set die_height_max 43.2
set core_margin 0.54
set macro_halo 2.16
set channel_rows 14.04
set pin_edge right
set pin_group_start 2.0
set pin_group_length 10.0
set pin_layers {M4 M6}
set supply_pin_layer M6
set signal_layers M2-M6
set clock_layers M4-M6
set scan_chains 2
set clock_port clk
