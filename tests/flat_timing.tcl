source flow/settings.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set view $::env(VIEW)
set out $::env(OUT)
file mkdir $out

# a revision's top replaces the base's, the slice is shared; a speed grade brings both levels and
# its own functional constraints
set top_build build/scw_top
if {[info exists ::env(TOP_BUILD)] && $::env(TOP_BUILD) ne ""} {
  set top_build $::env(TOP_BUILD)
}
set slice_build build/scw_slice
if {[info exists ::env(SLICE_BUILD)] && $::env(SLICE_BUILD) ne ""} {
  set slice_build $::env(SLICE_BUILD)
}
set sdc constraints/scw_top.$mode.sdc
if {$mode eq "func" && [info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc $::env(SDC)
}

# libraries of one corner
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach vt $lib_vts {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*] {
      read_liberty $lib
    }
  }
}
foreach lib $macro_libs { read_liberty $lib }

# netlists
# The flat view links the four slices as netlists, the abstract view takes the slice's timing view.
if {$view eq "flat"} {
  read_verilog $slice_build/$stage.v
} else {
  read_lef $slice_build/scw_slice.lef
  read_liberty $slice_build/scw_slice_${corner}.lib
}
read_verilog $top_build/$stage.v
link_design -hier scw_top

# parasitics
# Placed netlists have no extraction, so each level brings the placement estimate written from its own database.
proc parasitics_of {level} {
  if {$::stage eq "2_place"} {
    return $::out/${level}_estimate.spef
  }
  set folder [expr {$level eq "scw_top" ? $::top_build : $::slice_build}]
  return $folder/${::stage}_$::corner.spef
}
read_spef [parasitics_of scw_top]
if {$view eq "flat"} {
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice [parasitics_of scw_slice]
  }
}
report_parasitic_annotation

# constraints
# Before the tree the clocks are ideal, so arrivals are left out.
set built [expr {$stage ne "2_place"}]
set ::clock_tree_built $built
read_sdc $sdc
if {$built} {
  set_propagated_clock [all_clocks]
}

# slack
set name ${view}_${mode}_$corner
set setup [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/$name.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$name.hold.rpt
set result [open $out/$name.txt w]
puts $result "setup_wns_ps $setup"
puts $result "setup_tns_ps $tns"
puts $result "hold_wns_ps $hold"
foreach {delay label} {max setup min hold} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst ne ""} {
    puts $result "worst_$label [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"
  }
}

# register clock arrivals by level, late and derated
if {$built && $view eq "flat"} {
  foreach clock [all_clocks] {
    set arrivals [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
      set pin_name [get_full_name $pin]
      if {![regexp {/CLK$} $pin_name]} {
        continue
      }
      set group [expr {[regexp {^(u_slice\d)/} $pin_name -> slice] ? $slice : "top"}]
      dict lappend arrivals $group [get_property $pin arrival_max_rise]
    }
    dict for {group values} $arrivals {
      set sum 0.0
      foreach value $values {
        set sum [expr {$sum + $value}]
      }
      set mean [expr {$sum / [llength $values]}]
      puts $result "arrival [get_name $clock] $group [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]"
    }
  }
}
close $result
puts "flat_timing: $view $mode $corner setup [format %.1f $setup] ps, tns [format %.1f $tns] ps, hold [format %.1f $hold] ps"
