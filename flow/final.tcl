source flow/settings.tcl
source flow/read.tcl
read_db $build_dir/5_power.odb
set block [ord::get_db_block]

# fill and supplies
# Plain fillers only, because decap cells laid after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# parasitics
# The platform has one set of extraction rules, so every corner's SPEF holds the same values.
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.func.sdc"}]
read_layout_constraints $sdc 1
if {$level eq "scw_top"} {
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach spef_corner {SS TT FF} {
  write_spef $build_dir/6_final_$spef_corner.spef
}
read_spef $build_dir/6_final_SS.spef
# port budgets count from the mean arrival on these wires
read_layout_constraints $sdc 1

# extracted timing
foreach scene [sta::scenes] {
  set name [$scene name]
  puts "final: $name setup [format %.1f [worst_slack -max -scene $name]] hold [format %.1f [worst_slack -min -scene $name]]"
}
with_scan_enable_free {
  foreach scene [sta::scenes] {
    puts "final: [$scene name] hold with scan_en free [format %.1f [worst_slack -min -scene [$scene name]]]"
  }
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_tns
report_clock_skew
report_design_area
