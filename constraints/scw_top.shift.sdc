set shift_period 10000

# shift clocks, one for each domain's chains
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]
set_clock_uncertainty -setup 28 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# test controls
# scan flops take SI in shift mode
set_case_analysis 1 [get_ports scan_en]
# resets come straight from the pins in shift mode
set_case_analysis 1 [get_ports scan_mode]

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
set port_delay [expr {0.30 * $shift_period}]

# fabric domain ports, AHB-Lite with its reset and scan chain 4
set fabric_inputs [get_ports {ahb_hsel ahb_hready ahb_hwrite ahb_haddr ahb_htrans ahb_hsize ahb_hwdata fabric_rst_n scan_in[4]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata scan_out[4]}]
set_input_delay {*}$fabric -max $port_delay $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max $port_delay $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
set_output_delay {*}$fabric -min -10 [get_ports {scan_out[4]}]

# core domain ports
set core_inputs [get_ports -filter "direction == input" {contrib0_* contrib1_* axi_* seq_* core_rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports -filter "direction == output" {contrib0_* contrib1_* axi_* seq_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max $port_delay $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $port_delay $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
# the scan outputs keep their functional promise to the tester
set_output_delay {*}$core -min -10 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# asynchronous resets
# the tester holds both reset pins released while it shifts, and the eight synchronizer flops that they clear are
# off the chains and bypassed by scan_mode, so a release has no removal check and only the assertion is bounded
set reset_pins [get_ports {core_rst_n fabric_rst_n}]
# bound on the asserting edge of both resets
set_max_delay $shift_period -ignore_clock_latency -from $reset_pins
# no removal check on the asynchronous resets
set_false_path -hold -from $reset_pins

# configuration crossing
# the functional crossings keep their bounds in shift mode, where the flops take SI and not these paths, so each path
# is bounded by the shift period without the clock trees and has no hold check, since the two trees are not balanced
set core_sync [get_cells {u_crossing.u_request_sync.stage1*}]
set fabric_sync [get_cells {u_crossing.u_acknowledge_sync.stage1* u_crossing.u_ready_sync.stage1*}]
set request_data [get_cells {u_crossing.write_q* u_crossing.index_q* u_crossing.wdata_q*}]
set response_data [get_cells {u_crossing.rdata_q*}]
# request level into the core synchronizer
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks fabric_clk] -to $core_sync
# request level, asynchronous to the core clock
set_false_path -hold -from [get_clocks fabric_clk] -to $core_sync
# held request data, read only after the synchronized request rises
set_max_delay $shift_period -ignore_clock_latency -from $request_data -to [get_clocks core_clk]
# held request data, asynchronous to the core clock
set_false_path -hold -from $request_data -to [get_clocks core_clk]
# acknowledge and core-ready levels into the fabric synchronizers
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_sync
# acknowledge and core-ready levels, asynchronous to the fabric clock
set_false_path -hold -from [get_clocks core_clk] -to $fabric_sync
# held read data, read only after the synchronized acknowledge rises
set_max_delay $shift_period -ignore_clock_latency -from $response_data -to [get_clocks fabric_clk]
# held read data, asynchronous to the fabric clock
set_false_path -hold -from $response_data -to [get_clocks fabric_clk]
