source flow/settings.tcl
source flow/read.tcl
read_db $build_dir/1_floorplan.odb

# Read the functional constraints with scan_mode held, because a free scan_mode shows false
# paths through the reset bypass to every register.
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.func.sdc"}]
read_sdc $sdc
source $platform_dir/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops a drop analysis.
if {$level eq "scw_top"} {
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}
if {$level eq "scw_slice"} {
  set signal_layers $slice_signal_layers
  set clock_layers $clock_layers_slice
} else {
  set signal_layers $top_signal_layers
  set clock_layers $clock_layers_top
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* TAPCELL* DECAP* FILLER*}

# ties of the east end
# Repair gives every tied pin a tie cell of its own, which made 553 at the last slice's east edge. Neighbouring
# pins there share one tie instead, held by dont_touch as the spares' ties are, so that repair leaves them.
# This comes ahead of placement, which otherwise puts the synthesized tie and the constant outputs' buffers
# beside these pins, 650 um from the AXI pins that they drive.
if {$level eq "scw_top"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set east_slice [$block findInst $east_slice_instance]
  set east_x [expr {[[$east_slice getBBox] xMax] + round($top_east_margin * $dbu / 2)}]
  set tied {}
  foreach term [$east_slice getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$other isOutputSignal] && [string match TIE* [$master getName]]} {
        dict lappend tied [$master getName] [list $term [[$term getBBox] yMin]]
        $term disconnect
        break
      }
    }
  }
  set ties 0
  dict for {master terms} $tied {
    set terms [lsort -integer -index 1 $terms]
    for {set first 0} {$first < [llength $terms]} {incr first $east_inputs_per_tie} {
      set group [lrange $terms $first [expr {$first + $east_inputs_per_tie - 1}]]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group]}]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] east_tie$ties]
      $tie setLocation $east_x $y
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block east_tie_net$ties]
      [$tie findITerm [expr {[string match TIEHI* $master] ? "H" : "L"}]] connect $net
      foreach entry $group {
        [lindex $entry 0] connect $net
      }
      $tie setDoNotTouch 1
      incr ties
    }
  }
  puts "placement: [tcl::mathop::+ {*}[lmap {master terms} $tied { llength $terms }]] tied pins of $east_slice_instance on $ties ties"
}

# global placement
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

source flow/scan_stitch.tcl
source flow/spares.tcl

# port buffers
# buffer_ports leaves out the inputs under case analysis, so those get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port -net_name ${port}_port
}

# outputs beside their registers
# A register within reach of its output pin, or the inverter behind it, drives the port load itself, and the port
# buffer is taken out again. The hold at the port and the slew limit are left to the repair after the tree.
proc driver_inst {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set unbuffered 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $port_net eq "NULL" || [llength [$port_net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  if {![string match output* [$buffer getName]]} {
    continue
  }
  set inner [[$buffer findITerm A] getNet]
  set driver [driver_inst $inner]
  if {$driver eq "" || [llength [$inner getITerms]] != 2 || [llength [$inner getBTerms]]} {
    continue
  }
  set register $driver
  if {[string match INV* [[$driver getMaster] getName]]} {
    set register [driver_inst [[$driver findITerm A] getNet]]
  }
  if {$register eq "" || ![is_register $register]} {
    continue
  }
  lassign [$register getLocation] register_x register_y
  set pin [$bterm getBBox]
  set reach [expr {abs([$pin xMin] - $register_x) + abs([$pin yMin] - $register_y)}]
  if {$reach > $port_register_reach * $dbu} {
    continue
  }
  $bterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $port_net
  $inner rename [$bterm getName]
  $bterm connect $inner
  incr unbuffered
}
puts "placement: $unbuffered output ports driven by their register without a port buffer"

# Setup repair took the buffer off contrib1_valid at the top and off 44 lane inputs of the slice, whose
# paths are among the latest, so every port net that reaches a buffer alone is kept as it is.
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$term getName] ni {core_clk fabric_clk}
      && [llength [$net getITerms]] == 1 && [string match BUF* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

# hops between slices
# Keep the hops as wires, because the channels have no rows for a repeater.
if {$level eq "scw_top"} {
  set hops 0
  foreach net [[ord::get_db_block] getNets] {
    set terms [$net getITerms]
    if {[llength [$net getBTerms]] > 0 || [llength $terms] < 2} {
      continue
    }
    set between_slices 1
    foreach term $terms {
      if {[[[$term getInst] getMaster] getName] ne "scw_slice"} {
        set between_slices 0
        break
      }
    }
    if {$between_slices} {
      $net setDoNotTouch 1
      incr hops
    }
  }
  puts "placement: $hops hop nets between slices kept as wires"
}

# repair and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement

# Repair setup again, because legalization moves port buffers off the macros.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# supplies of new cells
global_connect

# placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_wns
report_tns
report_design_area

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def
write_verilog $build_dir/2_place.v

# routing probe, not saved
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $build_dir/2_place_congestion.rpt -verbose
