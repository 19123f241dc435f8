set shift_period 10000

# shift clock
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls
# scan flops take SI in shift mode
set_case_analysis 1 [get_ports scan_en]
# resets come straight from the pins in shift mode
set_case_analysis 1 [get_ports scan_mode]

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

# every port at 30% of the shift period
set port_delay [expr {0.30 * $shift_period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max $port_delay $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $port_delay [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# hold at the slice edges, as in the functional mode
# Scan flops check hold at D whatever scan_en holds, so the lane inputs keep their functional minimum.
set eastward_inputs [get_ports -filter "direction == input" {west_lane0_* west_lane1_* west_drain_req_* west_spill_hold}]
set eastward_outputs [get_ports -filter "direction == output" {east_lane0_* east_lane1_* east_drain_req_* east_spill_hold}]
set westward_inputs [get_ports -filter "direction == input" {east_credit east_busy east_drain_*}]
set scan_inputs [get_ports {west_scan_in east_scan_ret_in}]
set scan_outputs [get_ports {east_scan_out west_scan_ret_out}]
set_input_delay {*}$core -min 53 $eastward_inputs
set_output_delay {*}$core -min -65 $eastward_outputs
set_input_delay {*}$core -min -12 $westward_inputs
set_input_delay {*}$core -min 3 $scan_inputs
set_output_delay {*}$core -min -15 $scan_outputs
