source flow/settings.tcl
source flow/read.tcl
source flow/clock_tree.tcl
read_db $build_dir/3_cts.odb
set block [ord::get_db_block]

set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.func.sdc"}]
read_layout_constraints $sdc 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$level eq "scw_top"} {
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set signal_layers $top_signal_layers
  set clock_layers $clock_layers_top
} else {
  set signal_layers $slice_signal_layers
  set clock_layers $clock_layers_slice
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* TAPCELL* DECAP* FILLER*}

proc report_stage {label} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts "route: $label $name setup [format %.1f [worst_slack -max -scene $name]] hold [format %.1f [worst_slack -min -scene $name]]"
  }
}

# global route
# Without -allow_congestion the router stops on overflow, so no detailed route starts on one.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 30 -congestion_report_file $build_dir/4_route_congestion.rpt -verbose
estimate_parasitics -global_routing
# port budgets count from the mean arrival on these wires
read_layout_constraints $sdc 1
report_stage "global route"

# repair on global routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
  with_scan_enable_free {
    repair_hold $estimate_hold_margin
  }
}
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_stage "repaired global route"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Detailed routing starts only near timing closure, because repair on routed wires mends small misses only.
set worst [worst_slack -max]
if {$worst < $route_start_slack} {
  error "route: setup misses by [format %.1f [expr {-$worst}]] ps at global route, beyond the $route_start_slack ps at which detailed routing starts"
}

# detailed route
global_connect
detailed_route -output_drc $build_dir/4_route_drc.rpt -verbose 1

# port registers on extracted wires
# Branches of the tree come out later once routed, and the estimates do not show which, so the
# weak buffers above late port registers are sized up on extracted wires, and routed again.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_layout_constraints $sdc 1
global_route -start_incremental
set sized [speed_late_branches $block $port_skew_free_ports $port_clock_tolerance $clock_buffers $clock_branch_slew]
if {$sized} {
  detailed_placement
  check_placement -verbose
}
global_route -end_incremental
if {$sized} {
  detailed_route -output_drc $build_dir/4_route_drc.rpt -verbose 1
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
report_stage "late branches sized up,"

# repair on extracted wires
# Hold at the ports moves most from the estimates, once the clock nets are routed.
set routed_setup_margin [expr {$level eq "scw_top" ? $top_routed_setup_margin : $slice_routed_setup_margin}]
repair_extracted $routed_setup_margin $hold_margin [list -slew_margin $slew_margin -cap_margin $cap_margin] \
  [list -ext_model_file $platform_dir/rcx_patterns.rules] [list -output_drc $build_dir/4_route_drc.rpt]
report_stage "routed"

# shift hold and scan-enable slews on extracted wires
# The repair above times the functional mode alone, with scan_en held, which hides the slews of
# the scan-enable tree as well as the scan paths' hold, so both get a pass of their own.
with_scan_enable_free {
  report_stage "routed, scan_en free,"
  set shift_slews [sta::max_slew_violation_count]
  puts "route: $shift_slews slew violations with scan_en free"
  set shift_hold [expr {[worst_slack -min] < $hold_margin}]
  if {$shift_hold || $shift_slews > 0} {
    global_route -start_incremental
    if {$shift_slews > 0} {
      repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    if {$shift_hold} {
      repair_hold $hold_margin
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build_dir/4_route_drc.rpt -verbose 1
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    report_stage "routed after shift hold repair, scan_en free,"
    puts "route: [sta::max_slew_violation_count] slew violations with scan_en free after repair"
  }
}
detailed_route -check_only

write_db $build_dir/4_route.odb
write_def $build_dir/4_route.def
