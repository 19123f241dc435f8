source tools/layout.tcl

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

# one corner, or several for repair (TIMING_CORNERS="SS FF")
set corners [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach lib_corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
  foreach vt $lib_vts {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${lib_corner}_nldm_*] {
        read_liberty {*}$scene $lib
      }
    }
  }
  # the SRAM views are typical only and serve every corner
  foreach lib $macro_libs { read_liberty {*}$scene $lib }
  if {$level eq "scw_top"} {
    read_liberty {*}$scene $slice_dir/scw_slice_${lib_corner}.lib
  }
}

# constraints of the stages from the clock tree on
# The functional SDC holds scan_en and scan_mode at 0. Hold repair frees scan_en, so that shift
# paths get their hold buffers too, but timing and setup repair keep it, because free it opens
# false paths into every scan enable pin and across the clock domains.
proc read_layout_constraints {sdc built} {
  set ::clock_tree_built $built
  read_sdc $sdc
  if {$built} {
    set_propagated_clock [all_clocks]
  }
}

# clock of a kind of spare group: the one that spare_clocks names, else core_clk
proc spare_clock {kind} {
  if {[dict exists $::spare_clocks $kind]} {
    return [dict get $::spare_clocks $kind]
  }
  return core_clk
}

proc with_scan_enable_free {body} {
  unset_case_analysis [get_ports scan_en]
  uplevel 1 $body
  set_case_analysis 0 [get_ports scan_en]
}
