set core_period 833

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls
# the flow sets scw_scan_free to time shift paths beside functional ones, so that they get hold repair too
if {!([info exists ::scw_scan_free] && $::scw_scan_free)} {
    # scan flops take D in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # resets come from the synchronizers in functional mode
    set_case_analysis 0 [get_ports scan_mode]
}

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

# north edge: reset and test controls from the top's spine
set north_inputs [get_ports {core_rst scan_en scan_mode}]
set_input_delay {*}$core -max 450 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs

# eastward lanes, drain requests and spill hold, registered at the west edge
# Each driver holds its data for at least 65 ps past the hold check, and the receiver counts on that less the
# 20 ps that any two levels' clocks may stand apart, so the lane registers need no hold buffers.
set eastward_inputs [get_ports -filter "direction == input" {west_lane0_* west_lane1_* west_drain_req_* west_spill_hold}]
set eastward_outputs [get_ports -filter "direction == output" {east_lane0_* east_lane1_* east_drain_req_* east_spill_hold}]
set_input_delay {*}$core -max 620 $eastward_inputs
set_input_delay {*}$core -min 53 $eastward_inputs
set_output_delay {*}$core -max 225 $eastward_outputs
set_output_delay {*}$core -min -65 $eastward_outputs

# westward credits, busy and drain chain, registered at the west edge
# These outputs promise no more than the hold check itself, so the receiver allows for the clock offset below it.
set westward_inputs [get_ports -filter "direction == input" {east_credit east_busy east_drain_*}]
set westward_outputs [get_ports -filter "direction == output" {west_credit west_busy west_drain_*}]
set_input_delay {*}$core -max 230 $westward_inputs
set_input_delay {*}$core -min -12 $westward_inputs
set_output_delay {*}$core -max 615 $westward_outputs
set_output_delay {*}$core -min 0 $westward_outputs

# scan chains, at 30% of the period as at the top
set scan_inputs [get_ports {west_scan_in east_scan_ret_in}]
set scan_outputs [get_ports {east_scan_out west_scan_ret_out}]
set_input_delay {*}$core -max [expr {0.30 * $core_period}] $scan_inputs
set_input_delay {*}$core -min 3 $scan_inputs
set_output_delay {*}$core -max [expr {0.30 * $core_period}] $scan_outputs
set_output_delay {*}$core -min -15 $scan_outputs
