source flow/settings.tcl
source flow/read.tcl

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth.v"}]
read_verilog $netlist
link_design $level

# outline
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
set slice_height [expr {$slice_rows * $row_height}]
if {$level eq "scw_slice"} {
  set die_width $slice_width
  set die_height $slice_height
} else {
  set slice0_x [expr {[snap_up $top_west_width $x_grid] + $slice_channel}]
  set slice_step [expr {$slice_width + $slice_channel}]
  set die_width [expr {$slice0_x + 3 * $slice_step + $slice_width + $top_east_margin}]
  set die_height [expr {$top_rows * $row_height}]
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
puts "floorplan: $level die [format %.3f $die_width] x [format %.3f $die_height] um"

source flow/scan_swap.tcl
source flow/macros.tcl

# taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_min_width

# Remove rows and taps from the channels, where the hops run as plain wires. The east margin
# keeps its rows for the tie cells of u_slice3's east inputs.
if {$level eq "scw_top"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channels {}
  for {set index 0} {$index < 3} {incr index} {
    set channel_x [expr {$slice0_x + $index * $slice_step + $slice_width}]
    lappend channels [list [expr {round($channel_x * $dbu)}] [expr {round(($channel_x + $slice_channel) * $dbu)}]]
  }
  proc in_channel {box channels} {
    foreach channel $channels {
      if {[$box xMin] >= [lindex $channel 0] && [$box xMax] <= [lindex $channel 1]} {
        return 1
      }
    }
    return 0
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master && [in_channel [$inst getBBox] $channels]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach row [$block getRows] {
    if {[in_channel [$row getBBox] $channels]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  puts "floorplan: $removed row pieces removed from the channels"
}

source flow/pdn.tcl

# pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $build_dir/ports.txt w]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    puts $out "[$bterm getName] [$bterm getIoType]"
  }
}
close $out
set out [open $build_dir/supply_shapes.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "[$net getName] [[$box getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]"
      }
    }
  }
}
close $out
exec $::env(PYTHON) flow/pins.py --level $level --ports $build_dir/ports.txt \
  --supply $build_dir/supply_shapes.txt --die $die_width $die_height --out $build_dir/pins.tcl
source $build_dir/pins.tcl

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
