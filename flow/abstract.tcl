# slice views for the top
source flow/settings.tcl
source flow/read.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "2_place"}]
read_db $build_dir/$stage.odb

# Drop set_driving_cell, which write_timing_model would count into every arc. Scan paths stay
# in the view because the top's shift mode times through them.
set ::scw_no_driver 1
set ::scw_scan_free 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.func.sdc"}]
read_sdc $sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -cell_name scw_slice -library_name scw_slice_$corner $build_dir/scw_slice_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/scw_slice.lef
}
