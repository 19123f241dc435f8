set core_period 833
set fabric_period 2500

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty 75 [get_clocks fabric_clk]

# test controls
# the flow sets scw_scan_free to time shift paths beside functional ones, so that they get hold repair too
if {!([info exists ::scw_scan_free] && $::scw_scan_free)} {
    # scan flops take D in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # resets come from the synchronizers in functional mode
    set_case_analysis 0 [get_ports scan_mode]
}

# slice chain
set tied_targets [get_pins {
    u_slice0/east_lane0_target[3] u_slice0/east_lane1_target[3] u_slice0/east_drain_req_target[3]
    u_slice1/east_lane0_target[3] u_slice1/east_lane1_target[3] u_slice1/east_drain_req_target[3]
    u_slice2/east_lane0_target[3] u_slice2/east_lane1_target[3] u_slice2/east_drain_req_target[3]}]
# each slice drives bit 3 of its eastward target vectors from a tie cell, which its timing view cannot show
set_case_analysis 0 $tied_targets

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# port drive and load
# timing views are written without the driver, which write_timing_model would count into every arc
if {!([info exists ::scw_no_driver] && $::scw_no_driver)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# The array gives no minimum delay at its ports, so every input counts from 0. Every output holds its data for a
# stated time past the hold check, which the array's own inputs can count on.

# contribution ports, south
set contrib_inputs [get_ports -filter "direction == input" {contrib0_* contrib1_*}]
set contrib_outputs [get_ports -filter "direction == output" {contrib0_* contrib1_*}]
set_input_delay {*}$core -max 375 $contrib_inputs
set_input_delay {*}$core -min 0 $contrib_inputs
set_output_delay {*}$core -max 375 $contrib_outputs
set_output_delay {*}$core -min -30 $contrib_outputs

# AXI4 write, north
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 470 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 470 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# sequencer, west
set seq_inputs [get_ports -filter "direction == input" seq_*]
set seq_outputs [get_ports -filter "direction == output" seq_*]
set_input_delay {*}$core -max 515 $seq_inputs
set_input_delay {*}$core -min 0 $seq_inputs
set_output_delay {*}$core -max 515 $seq_outputs
set_output_delay {*}$core -min -15 $seq_outputs

# AHB-Lite on the fabric clock, west
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan on the west edge, chains 0 to 3 in the core domain and chain 4 in the fabric domain
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max [expr {0.30 * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.30 * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min -10 $core_scan_outputs
set_input_delay {*}$fabric -max [expr {0.30 * $fabric_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$fabric -max [expr {0.30 * $fabric_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$fabric -min -10 [get_ports {scan_out[4]}]

# asynchronous resets
# each reset pin is asserted at once and released through a synchronizer in both domains, so its path is bounded
# by the core period and takes no removal check
set reset_pins [get_ports {core_rst_n fabric_rst_n}]
# bound on the asserting edge of both resets
set_max_delay $core_period -ignore_clock_latency -from $reset_pins
# no removal check on the asynchronous resets
set_false_path -hold -from $reset_pins

# configuration crossing
# a request level, its acknowledge and the core end's ready level cross through two-flop synchronizers, and the
# request data and read data stay in their registers until the other end has seen the level, so each path is
# bounded by one period of the destination clock without the clock trees and has no hold check
set core_sync [get_cells {u_crossing.u_request_sync.stage1*}]
set fabric_sync [get_cells {u_crossing.u_acknowledge_sync.stage1* u_crossing.u_ready_sync.stage1*}]
set request_data [get_cells {u_crossing.write_q* u_crossing.index_q* u_crossing.wdata_q*}]
set response_data [get_cells {u_crossing.rdata_q*}]
# request level into the core synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to $core_sync
# request level, asynchronous to the core clock
set_false_path -hold -from [get_clocks fabric_clk] -to $core_sync
# held request data, read only after the synchronized request rises
set_max_delay $core_period -ignore_clock_latency -from $request_data -to [get_clocks core_clk]
# held request data, asynchronous to the core clock
set_false_path -hold -from $request_data -to [get_clocks core_clk]
# acknowledge and core-ready levels into the fabric synchronizers
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_sync
# acknowledge and core-ready levels, asynchronous to the fabric clock
set_false_path -hold -from [get_clocks core_clk] -to $fabric_sync
# held read data, read only after the synchronized acknowledge rises
set_max_delay $fabric_period -ignore_clock_latency -from $response_data -to [get_clocks fabric_clk]
# held read data, asynchronous to the fabric clock
set_false_path -hold -from $response_data -to [get_clocks fabric_clk]
