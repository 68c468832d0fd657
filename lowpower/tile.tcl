# Tile flow settings of the low-power build, read after flow/tile/settings.tcl
# (make TILE_GRADE_SETTINGS=lowpower/tile.tcl)

# Pins
# Every signal pin is copied from release 1.1's tile after the metal change,
# whose place in the accelerator this build takes
set pins_from $::env(TILE_PINS_FROM)

# Clock tree
# The tree is built from LVT buffers and delayed at its root by one LVT
# buffer. With release 1.1's RVT buffers this build's tree came out 25 to
# 50 ps later than release 1.1's at SS, which the key inputs pay for. LVT
# upper levels over RVT leaves brought it 65 ps earlier, but the registers
# then spread differently at SS and FF, and the flat timing, which counts both
# corners from one register, failed on the key and result inputs. With every
# level in LVT the spread is that of one threshold voltage. The root delay
# brings the top's registers nearer the engines' registers, which the
# engine's own tree clocks later than release 1.1's. A BUFx4 there left the
# routed tree's mean at 298.2 ps at SS but 182.1 ps at FF, later than release
# 1.1's 179.7 ps; a BUFx6f, which drives the root's load faster, gave a mean
# 9.8 ps earlier at SS and 5.8 ps earlier at FF on the same tree at placement.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ram_clock_buffer BUFx12f_ASAP7_75t_L
set ram_tap_buffer BUFx6f_ASAP7_75t_L
set clock_tree_aim 290
set clock_tree_delay_buffer BUFx6f_ASAP7_75t_L

# Hold repair on the global routes
# Only the ends that miss the margin are padded. The repair otherwise kept
# hold in hand at ends that met it, such as all 256 read outputs of a key
# buffer RAM with over 100 ps of hold slack: 1,282 buffers at that stage
# against 149, and 0.24 mW in the hold buffers outside the key, RAM and scan
# groups against 0.04 mW once routed. The repair after routing keeps its
# margin in hand, so that sign-off's hold stays as in release 1.1.
set route_hold_missed_only 1

# Repair after routing
# The key inputs are padded for hold again on the extracted routes, with LVT
# buffers and capture registers, as in the 1.2 GHz grade, to release 1.1's
# hold margin
set post_route_repair 1
set key_input_low_vt 1
set post_route_hold_margin 5
set key_input_hold_trim ""

# Power recovery
# Cells off the critical paths are downsized with 15 ps of setup kept, the
# cells between the ports and their registers left as they are. A smaller
# cell's output edge is held to half the 320 ps slew limit at SS, because
# routed again its net can come out longer: without that bound eight pins
# of nets that BUFx2 drove to the key buffer's RAMs reached 375 ps.
set power_recovery 1
set power_recovery_setup_margin 15
set power_recovery_keep_ports 1
set power_recovery_slew_limit 160
