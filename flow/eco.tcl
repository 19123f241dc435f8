# edits of a routed database for the revisions
# New cells and nets take the revision's prefix, and a gate's output net adds _y to its name,
# because a netlist reader takes a cell and a net of one name for a clash. Every net whose pins change is kept in a list,
# and only those nets lose their wires before the incremental route.
set eco_prefix $::env(ECO)
set start_db $::env(START_DB)
set ::eco_new_insts {}
set ::eco_touched_nets {}
set ::eco_scan_previous ""
set ::eco_used_spares {}

proc touch_net {net} {
  if {[lsearch -exact $::eco_touched_nets $net] < 0} {
    lappend ::eco_touched_nets $net
  }
}

proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch_net $net
  return $net
}

# nets found by function
proc roots_of {name} {
  if {![info exists ::eco_roots($name)]} {
    error "$::eco_prefix: no function $name among the nets found"
  }
  return $::eco_roots($name)
}

proc net_of_polarity {name polarity} {
  if {![info exists ::eco_nets($name)]} {
    error "$::eco_prefix: no function $name among the nets found"
  }
  foreach root $::eco_nets($name) {
    lassign $root net_name net_polarity
    if {$net_polarity == $polarity} {
      return [[ord::get_db_block] findNet $net_name]
    }
  }
  error "$::eco_prefix: no net holds $name at polarity $polarity"
}

proc single_root {name polarity} {
  set roots [roots_of $name]
  if {[llength $roots] != 1 || [lindex $roots 0 1] != $polarity} {
    error "$::eco_prefix: $name has roots $roots, and the patch expects one at polarity $polarity"
  }
  return [[ord::get_db_block] findNet [lindex $roots 0 0]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "$::eco_prefix: net [$net getName] has no driver"
}

# start of an edit round
proc eco_start {} {
  set_routing_layers -signal $::top_signal_layers -clock $::clock_layers_top
  set_global_routing_layer_adjustment $::top_signal_layers $::route_adjustment
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  remove_fillers
  global_route -start_incremental
}

# the room held for the revision's flops, freed for them
proc flop_room {block} {
  lassign $::flop_room width height
  set dbu [$block getDbUnitsPerMicron]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box getDX] == int($width * $dbu) && [$box getDY] == int($height * $dbu)} {
      set room [list [$box xMin] [$box yMin]]
      odb::dbBlockage_destroy $blockage
      return $room
    }
  }
  error "$::eco_prefix: no room of $width x $height um left for flops"
}

# spare gates beside the router, in name order
proc take_spares {block master_name count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match "${::spare_prefix}*" [$inst getName]] && [[$inst getMaster] getName] eq $master_name
        && ![info exists ::eco_spare_used([$inst getName])]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {[llength $found] < $count} {
    error "$::eco_prefix: [llength $found] spare $master_name left, $count needed"
  }
  set taken {}
  foreach name [lrange $found 0 [expr {$count - 1}]] {
    set ::eco_spare_used($name) 1
    lappend taken [$block findInst $name]
  }
  return $taken
}

proc connect_inputs {inst pins} {
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$::eco_prefix: [[$inst getMaster] getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      touch_net $old
    }
    $iterm connect $net
    touch_net $net
  }
}

# a gate wired to the given input nets, driving a new net of its name
proc eco_gate {master_name name pins {output Y}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "$::eco_prefix: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend ::eco_new_insts $inst
  connect_inputs $inst $pins
  set out [eco_net ${name}_y]
  [$inst findITerm $output] connect $out
  return $out
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "$::eco_prefix: no net $name"
  }
  return $net
}

# a gate that drives an existing net
proc eco_gate_to {master_name name pins out} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  lappend ::eco_new_insts $inst
  connect_inputs $inst $pins
  [$inst findITerm Y] connect $out
  touch_net $out
  return $out
}

# a spare gate put to use where it stands
proc use_spare {inst name pins} {
  $inst setDoNotTouch 0
  connect_inputs $inst $pins
  set out [eco_net ${name}_y]
  [$inst findITerm Y] connect $out
  lappend ::eco_used_spares $inst
  return $out
}

# a net taken from its driver, which then drives a new net of the given name
proc cut_driver {net name} {
  set driver [driver_of $net]
  $driver disconnect
  touch_net $net
  set moved [eco_net $name]
  $driver connect $moved
  return $moved
}

# scan
# The new flops join a top chain after the core-domain flop nearest the room whose successor is on
# the same clock leaf, and take that leaf and scan enable, so that the chain keeps its order by leaf. The chains invert at every flop, and an even number of new flops
# keeps each chain's polarity.
proc scan_anchor {block room} {
  lassign $room x y
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_core_clk$} [$clock getName]]} {
      continue
    }
    set out [[$inst findITerm QN] getNet]
    set successor ""
    foreach iterm [$out getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set successor $iterm
      }
    }
    if {$successor eq "" || [[[$successor getInst] findITerm CLK] getNet] ne $clock} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $out $successor $clock [[$inst findITerm SE] getNet] [$inst getName]]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "$::eco_prefix: no core-domain scan flop with a successor"
  }
  set ::eco_scan_previous [lindex $best 0]
  puts "$::eco_prefix: new flops join the chain after [lindex $best 4] on [[lindex $best 2] getName]"
  return $best
}

# a scan flop in the room; gives its output net and its data input net
proc eco_flop {name room index scan} {
  set block [ord::get_db_block]
  lassign $room x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] $name]
  lappend ::eco_new_insts $inst
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  $inst setLocation $x [expr {$y + $index * $row_height}]
  $inst setPlacementStatus PLACED
  connect_inputs $inst [list CLK [lindex $scan 2] SE [lindex $scan 3] SI $::eco_scan_previous]
  set out [eco_net "${name}_qn"]
  [$inst findITerm QN] connect $out
  set data [eco_net "${name}_d"]
  [$inst findITerm D] connect $data
  set ::eco_scan_previous $out
  return [list $out $data]
}

proc close_scan {scan} {
  set successor [lindex $scan 1]
  touch_net [$successor getNet]
  $successor disconnect
  $successor connect $::eco_scan_previous
}

# placement of the new gates beside the pins they join, legalised with every other cell locked
# A gate whose neighbours are all new waits for a later pass, when they have places.
proc unplaced {inst} {
  return [expr {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"}]
}

proc place_new {block} {
  set waiting [lmap inst $::eco_new_insts { expr {[unplaced $inst] ? $inst : [continue]} }]
  while {[llength $waiting]} {
    set still {}
    foreach inst $waiting {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 30} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [unplaced $other_inst]} {
            continue
          }
          lassign [$other_inst getLocation] other_x other_y
          incr sum_x $other_x
          incr sum_y $other_y
          incr count
        }
      }
      if {$count == 0} {
        lappend still $inst
        continue
      }
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
    if {[llength $still] == [llength $waiting]} {
      error "$::eco_prefix: [join [lmap inst $still {$inst getName}]] have no placed neighbour"
    }
    set waiting $still
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::eco_new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc eco_report {label} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts "$::eco_prefix: $label $name setup [format %.1f [worst_slack -max -scene $name]] hold [format %.1f [worst_slack -min -scene $name]]"
  }
}

# hold on extracted wires, as the base's routed repair keeps it
# The edits and the incremental route move the wires and the port budgets' reference register,
# so an end that the base left a few ps above the hold margin can fall under it. The revision is
# timed at both corners on its extracted wires with scan_en free, and where hold falls under the
# base's routed margin, delay buffers go in at the failing ends. Every cell that was placed before
# stays locked, so that only the new buffers are legalised, and the router mends the nets that
# the repair split.
proc eco_hold {block} {
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  read_layout_constraints constraints/scw_top.func.sdc 1
  eco_report "routed"
  with_scan_enable_free {
    eco_report "routed, scan_en free,"
    if {[worst_slack -min] >= $::hold_margin} {
      puts "$::eco_prefix: hold holds the margin of $::hold_margin ps, no repair"
      return
    }
    set before [dict create]
    set locked {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    global_route -start_incremental
    repair_hold $::hold_margin
    set added {}
    foreach inst [$block getInsts] {
      if {![dict exists $before [$inst getName]]} {
        lappend added $inst
        lappend ::eco_new_insts $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -end_incremental
    global_connect
    puts "$::eco_prefix: [llength $added] hold buffers: [join [lmap inst $added {$inst getName}]]"
    detailed_route -output_drc $::build_dir/eco_drc.rpt -verbose 1
    extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
    read_layout_constraints constraints/scw_top.func.sdc 1
    eco_report "routed after hold repair, scan_en free,"
  }
}

# end of an edit round: place, route what changed, fill, and write the revision's database
proc eco_finish {} {
  set block [ord::get_db_block]
  set build_dir $::build_dir
  puts "$::eco_prefix: [llength $::eco_new_insts] new cells, [llength [lsort -unique $::eco_used_spares]] spares used, [llength $::eco_touched_nets] nets touched"
  place_new $block
  foreach net $::eco_touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
  eco_hold $block
  detailed_route -check_only

  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  write_db $build_dir/6_final.odb
  write_def $build_dir/6_final.def
  write_verilog $build_dir/6_final.v

  read_layout_constraints constraints/scw_top.func.sdc 1
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  foreach spef_corner {SS TT FF} {
    write_spef $build_dir/6_final_$spef_corner.spef
  }
  read_layout_constraints constraints/scw_top.func.sdc 1
  eco_report "final"
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}
