# libraries of one level
set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set slice_dir [expr {[info exists ::env(SLICE_DIR)] ? $::env(SLICE_DIR) : "build/scw_slice"}]
file mkdir $build_dir
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
if {$level eq "scw_top"} {
  read_lef $slice_dir/scw_slice.lef
}

foreach vt $lib_vts {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*] {
      read_liberty $lib
    }
  }
}
foreach lib $macro_libs { read_liberty $lib }
if {$level eq "scw_top"} {
  read_liberty $slice_dir/scw_slice_${corner}.lib
}
