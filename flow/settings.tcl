# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram7_64x256.lef \
  $platform_dir/lef/fakeregfile_64x64.lef]
set lib_dir $platform_dir/lib/NLDM
set lib_vts {R L SL}
set macro_libs [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_64x64.lib]
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# placement grid
# Both levels step on 1.728 um in x (sites, M3, M5 and M7 tracks) and 2.16 um in y (rows, M4 tracks).
set x_grid 1.728
set y_grid 2.16

# slice outline
set slice_rows 592
set slice_width 160.704
set slice_utilization 0.46

# slice macros
set acc_master fakeram7_64x256
set tag_master fakeregfile_64x64
set acc_bank_regexp {bank\W*([01])}
set acc_lower_regexp {low}
set acc_column_gap 0.72
set tag_x_fraction 0.40
set macro_halo 1.08

# slice pins
set slice_band_m4_top 60.0
set slice_m4_step 2
set slice_m6_step 2
set slice_north_ports {core_clk core_rst scan_en scan_mode}

# top outline
set top_rows 622
set top_west_width 140.0
set slice_channel 8.64
set top_east_margin 8.64
set slice_instances_regexp {^u_slice[0-3]$}
set east_slice_instance u_slice3
set east_inputs_per_tie 16
set staging_master fakeram7_64x256
set staging_north_margin 10.8
set staging_gap 21.6
set staging_west_regexp {low}

# top pins
set top_pin_step 3
set pin_edge_inset 4.32

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_row_min_width 4.0

# power grid up to M6
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.16
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513

# power grid above the slices
set m7_width 0.544
set m7_spacing 0.224
set m7_pitch 10.8
set m7_offset 2.0
set m8_width 1.6
set m8_spacing 1.0
# M8 at the M9 pitch: at 21.6 um the top's own drop read 2.34% against its 2% share
set m8_pitch 10.8
set m8_offset 4.0
set m9_width 1.6
set m9_spacing 1.0
set m9_pitch 10.8
set m9_offset 2.8
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set bump_pitch 43.2
set bump_pad 16.0

# routing layers
set slice_signal_layers M2-M6
set top_signal_layers M2-M7
set clock_layers_slice M4-M6
set clock_layers_top M4-M7

# placement
set port_buffer BUFx4_ASAP7_75t_R
set port_register_reach 10.0
set route_adjustment 0.25
set place_density 0.62
set place_seed 1

# scan chains
set sync_first_stage_regexp {stage1}

# spares
# Groups stand beside the logic that the revisions change, and on a grid over the rest of each
# level. The gates at the router, the key compare and the skid buffers are fast cells, because the
# sends, the key bits and the skid buffers' valid are the top's latest nets.
set spare_prefix spare_
set spare_tie TIELOx1_ASAP7_75t_R
set spare_inputs_per_tie 16
set spare_group_width 6.0
set spare_count_min_slice 200
set spare_count_min_top 500
set spare_tie_reach 10.0
set spare_router_reach 20.0
set router_regexp {^u_router\.}
set spare_flavor_penalty 20.0
set spare_reach 40.0
# functional setup slack that an end needs to take a delay cell for its hold
set eco_delay_setup_min 90.0
set spare_mix_router {
  SDFHx1_ASAP7_75t_R 4 AND3x1_ASAP7_75t_SL 6 XNOR2x2_ASAP7_75t_SL 5 OR2x2_ASAP7_75t_SL 4
  AND2x2_ASAP7_75t_SL 4 AO22x1_ASAP7_75t_SL 3 NAND2x1_ASAP7_75t_SL 2 INVx2_ASAP7_75t_SL 2
  BUFx2_ASAP7_75t_SL 2 HB1xp67_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_SL 1 XOR2x2_ASAP7_75t_SL 1 NOR2x1_ASAP7_75t_SL 1
  AO31x2_ASAP7_75t_SL 2 OA31x2_ASAP7_75t_SL 2 AO21x2_ASAP7_75t_SL 1}
set spare_mix_keys {
  NAND4xp75_ASAP7_75t_SL 6 NOR4xp75_ASAP7_75t_SL 2 NAND2x1_ASAP7_75t_SL 1 INVx2_ASAP7_75t_SL 2
  BUFx2_ASAP7_75t_SL 1 AND2x2_ASAP7_75t_SL 1 OR2x2_ASAP7_75t_SL 1 AO21x2_ASAP7_75t_SL 1}
set spare_mix_port {
  NAND4xp75_ASAP7_75t_SL 2 NOR4xp75_ASAP7_75t_SL 2 NAND2x1_ASAP7_75t_SL 2 NAND3x1_ASAP7_75t_SL 1
  AND3x1_ASAP7_75t_SL 1 AND2x2_ASAP7_75t_SL 2 AO21x2_ASAP7_75t_SL 1 AO22x1_ASAP7_75t_SL 1
  AOI22x1_ASAP7_75t_SL 1 INVx2_ASAP7_75t_SL 2 OR2x2_ASAP7_75t_SL 1 BUFx2_ASAP7_75t_SL 1 HB1xp67_ASAP7_75t_R 4}
set spare_mix_grid {
  SDFHx1_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 2
  HB1xp67_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 NAND3x1_ASAP7_75t_R 1
  AND3x1_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1 XNOR2x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1 OR3x1_ASAP7_75t_R 1}
# kind, {anchor CELLS GROUPS}, {pin PORTS GROUPS}, {net PORTS GROUPS}, {between PORTS CELLS FRACTIONS}
# or {grid {X0 Y0 X1 Y1} COLUMNS ROWS}, mix
# The key compare stands on the way from the key pins to the skid buffer, beside the valid's first gates.
set spare_groups_top {
  router {anchor {^u_router\.} 2} router
  keys0 {between {^contrib0_key} {^u_skid0\.} {0.35 0.5}} keys
  keys1 {between {^contrib1_key} {^u_skid1\.} {0.35 0.5}} keys
  port0 {anchor {^u_skid0\.} 3} port
  port1 {anchor {^u_skid1\.} 3} port
  fabric {anchor {^u_ahb_slave\.} 1} grid
  west {grid {0 0 slice0 167.94} 4 5} grid}
# clock of each kind's spare flops, core_clk where not named, and the farthest that a group may
# stand from a chain flop of an ungated leaf and keep its flops
set spare_clocks {fabric fabric_clk}
set spare_clock_reach 15.0
set spare_groups_slice {
  slice {grid {0 0 160.704 159.84} 4 4} grid}

# clock tree
# A skew limit of 0 asks for no skew on purpose, so that repair keeps the tree as built: port
# budgets count from the mean arrival, and port registers must stay near it.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Without a bound the tree builder spends skew on data paths, which left the slice's drain chain
# registers 55 ps after the mean, beyond the 5% of the period that port registers may stray.
set clock_max_skew 50
set clock_max_slew 55
set clock_wire_layer M5
set clock_ndr clock_double

# SRAM clock pins
set sram_clock_masters {fakeram7_64x256 fakeregfile_64x64}
set sram_clock_reach 40.0
set sram_buffer_offset 2.5
set sram_clock_tolerance 15.0

# slice clock pins at the top
# The estimates read the slices' registers about 20 ps earlier against the top's than the routed spine gives.
set slice_clock_buffer BUFx4_ASAP7_75t_L
set slice_clock_tolerance 35.0
set slice_clock_buffers_max 4

# port registers
# sign-off allows 5% of the period (46.85 ps) between a port register and the mean arrival
set port_clock_tolerance 25.0
set clock_branch_slew 30.0
set port_skew_free_ports {core_clk fabric_clk core_rst core_rst_n fabric_rst_n scan_en scan_mode}

# repair after the tree
# Slew and load margins cover the sign-off extraction, which reads some nets about 10% heavier.
set setup_margin 5
# Hold is repaired on the estimates only where it fails, and to the margin on extracted wires, because
# the estimates read some lane input paths 20 ps or more below what the routed slice gives.
set estimate_hold_margin 0
set hold_margin 5
set slew_margin 15
set cap_margin 10
set late_gate_master ICGx2_ASAP7_75t_SL

# routing
set route_start_slack -60.0
# The sign-off extraction read a lane input path 4 ps slower than the flow's own, so routed repair keeps 10 ps in hand.
# The top keeps 90 ps, because ECO 1 adds up to 83 ps on the router's send paths.
set slice_routed_setup_margin 10
set top_routed_setup_margin 90

# threshold voltages after routing
# The top's paths keep 95 ps for the revisions.
set slice_power_setup_floor 10.0
set top_power_setup_floor 95.0

# fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# a speed grade's own settings by stage, over these
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
