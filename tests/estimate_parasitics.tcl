source flow/settings.tcl
set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set slice_build [expr {[info exists ::env(SLICE_BUILD)] ? $::env(SLICE_BUILD) : "build/scw_slice"}]
read_db $build_dir/2_place.odb
foreach vt $lib_vts {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*] {
      read_liberty $lib
    }
  }
}
foreach lib $macro_libs { read_liberty $lib }
if {$level eq "scw_top"} {
  read_liberty $slice_build/scw_slice_SS.lib
}

# wire estimate of the placement stage
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $out/${level}_estimate.spef
