source flow/settings.tcl
set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out

read_db build/$level/2_place.odb
foreach vt $lib_vts {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*] {
      read_liberty $lib
    }
  }
}
foreach lib $macro_libs { read_liberty $lib }
if {$level eq "scw_top"} {
  read_liberty build/scw_slice/scw_slice_SS.lib
}

# wire estimate of the placement stage
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $out/${level}_estimate.spef
