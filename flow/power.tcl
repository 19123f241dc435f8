source flow/settings.tcl
source flow/read.tcl
source flow/clock_tree.tcl
read_db $build_dir/4_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.func.sdc"}]
read_layout_constraints $sdc 1
source $platform_dir/setRC.tcl
if {$level eq "scw_top"} {
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
# port budgets count from the mean arrival on these wires
read_layout_constraints $sdc 1
set scenes [lmap scene [sta::scenes] {$scene name}]

proc timing_figures {} {
  set figures {}
  foreach scene $::scenes {
    dict set figures $scene setup [worst_slack -max -scene $scene]
    dict set figures $scene hold [worst_slack -min -scene $scene]
  }
  with_scan_enable_free {
    foreach scene $::scenes {
      dict set figures $scene shift_hold [worst_slack -min -scene $scene]
    }
  }
  return $figures
}

proc leakage {scene} {
  with_output_to_variable text { report_power -scene $scene -format json -digits 4 }
  set watts {}
  foreach group {Total Macro} {
    if {![regexp [format {"%s":\s*\{[^\}]*"leakage":\s*([-+0-9.eE]+)} $group] $text -> value]} {
      error "power: no $group leakage in the power report of $scene"
    }
    dict set watts $group $value
  }
  return $watts
}

proc limit_figures {} {
  return [list \
    slew_violations [sta::max_slew_violation_count] cap_violations [sta::max_capacitance_violation_count] \
    slew_room [sta::max_slew_check_slack_limit] cap_room [sta::max_capacitance_check_slack_limit]]
}

# late clock arrivals of the registers, and of the port registers against the mean of their clock
proc clock_arrivals {} {
  set registers [port_registers $::block $::port_skew_free_ports]
  set figures {}
  foreach clock [all_clocks] {
    lassign [register_mean $::block $clock] mean names
    set spread 0.0
    foreach name $names {
      set arrival [clock_arrival $name/CLK]
      dict set figures registers $name $arrival
      if {[dict exists $registers $name]} {
        set spread [expr {max($spread, abs($arrival - $mean))}]
      }
    }
    dict set figures clocks [get_name $clock] [list $mean $spread]
  }
  return $figures
}

proc report_figures {label timing limits arrivals leak} {
  foreach scene $::scenes {
    set total [dict get $leak $scene Total]
    puts [format "power: %s %s setup %.1f hold %.1f hold with scan_en free %.1f, leakage %.1f uW of which %.1f uW in standard cells" \
      $label $scene [dict get $timing $scene setup] [dict get $timing $scene hold] [dict get $timing $scene shift_hold] \
      [expr {$total * 1e6}] [expr {($total - [dict get $leak $scene Macro]) * 1e6}]]
  }
  puts [format "power: %s slew violations %d, load violations %d, least room to the slew limit %.1f%%, to the load limit %.1f%%" \
    $label [dict get $limits slew_violations] [dict get $limits cap_violations] \
    [expr {100 * [dict get $limits slew_room]}] [expr {100 * [dict get $limits cap_room]}]]
  dict for {clock figures} [dict get $arrivals clocks] {
    lassign $figures mean spread
    puts [format "power: %s %s mean register clock arrival %.2f ps, port registers within %.2f ps of it" $label $clock $mean $spread]
  }
}

# starting figures
set start_timing [timing_figures]
set start_limits [limit_figures]
set start_arrivals [clock_arrivals]
set start_leakage {}
foreach scene $scenes {
  dict set start_leakage $scene [leakage $scene]
}
report_figures before $start_timing $start_limits $start_arrivals $start_leakage
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_power -scene [lindex $scenes 0]

# floors
# Setup keeps its floor for the level, and an end that starts under it may not lose more.
# Hold may not fall below its starting worst slack in either mode.
set setup_floor [expr {$level eq "scw_top" ? $top_power_setup_floor : $slice_power_setup_floor}]
set end_floors {}
foreach scene $scenes {
  foreach end [find_timing_paths -path_delay max -scenes $scene -slack_max $setup_floor \
      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set end_floors $scene [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
}
set slew_floor [expr {min([dict get $start_limits slew_room], $slew_margin / 100.0)}]
set cap_floor [expr {min([dict get $start_limits cap_room], $cap_margin / 100.0)}]
# Floors sit 0.01 ps under the starting slacks, because a path search keeps the paths at its bound.
set tolerance 0.01

proc setup_floor {scene pin} {
  if {[dict exists $::end_floors $scene $pin]} {
    return [expr {min($::setup_floor, [dict get $::end_floors $scene $pin])}]
  }
  return $::setup_floor
}

proc failing_paths {} {
  set failing {}
  foreach scene $::scenes {
    foreach end [find_timing_paths -path_delay max -scenes $scene -slack_max $::setup_floor \
        -group_path_count 1000000 -endpoint_path_count 1] {
      if {[get_property $end slack] < [setup_floor $scene [get_full_name [get_property $end endpoint]]] - $::tolerance} {
        lappend failing $end
      }
    }
    set hold_floor [expr {[dict get $::start_timing $scene hold] - $::tolerance}]
    lappend failing {*}[find_timing_paths -path_delay min -scenes $scene -slack_max $hold_floor \
      -group_path_count 1000000 -endpoint_path_count 1]
  }
  return $failing
}

proc failing_shift_paths {} {
  set failing {}
  with_scan_enable_free {
    foreach scene $::scenes {
      set hold_floor [expr {[dict get $::start_timing $scene shift_hold] - $::tolerance}]
      lappend failing {*}[find_timing_paths -path_delay min -scenes $scene -slack_max $hold_floor \
        -group_path_count 1000000 -endpoint_path_count 1]
    }
  }
  return $failing
}

proc limits_hold {} {
  return [expr {[sta::max_slew_violation_count] <= [dict get $::start_limits slew_violations] &&
    [sta::max_capacitance_violation_count] <= [dict get $::start_limits cap_violations] &&
    [sta::max_slew_check_slack_limit] >= $::slew_floor - 1e-6 &&
    [sta::max_capacitance_check_slack_limit] >= $::cap_floor - 1e-6}]
}

# cells on the nets of a path, with both registers' clock nets
# A side input counts too, because the worst input slew sets the output slew.
proc path_cells {end} {
  set pins {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      lappend pins $pin
    } else {
      lappend pins {*}[get_pins -of_objects [get_property $pin instance]]
    }
  }
  set start [get_property $end startpoint]
  if {![get_property $start is_port]} {
    lappend pins {*}[get_pins -of_objects [get_property $start instance]]
  }
  return [lmap cell [get_cells -quiet -of_objects [get_nets -quiet -of_objects $pins]] { get_full_name $cell }]
}

# size, pins and metal blockages, which a swap must keep so that the wires stay as routed
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  set boxes {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] in {ROUTING CUT}} {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lappend shapes [lsort $boxes]
  return $shapes
}

# next flavor up: SL to L, L to R
set higher {}
proc higher_vt {master} {
  global higher
  set name [$master getName]
  if {![dict exists $higher $name]} {
    dict set higher $name ""
    if {[regexp {^(.+_ASAP7_75t_)(SL|L)$} $name -> stem vt]} {
      set target [$::db findMaster $stem[dict get {SL L L R} $vt]]
      if {$target ne "NULL" && [footprint $target] eq [footprint $master]} {
        dict set higher $name $target
      } elseif {$target ne "NULL"} {
        puts "power: [$target getName] differs from $name in size, pins or metal, and is not used"
      }
    }
  }
  return [dict get $higher $name]
}

proc cell_slack {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [dict get $::cells $name]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# cells that may change flavor
# Registers are swapped too. A step up lowers a clock pin's load by about 3%, so the tree's
# arrivals barely move, and they are reported before and after with the port registers' distance
# from the mean.
set fixed_masters {ICG* TAPCELL* FILLER* DECAP*}
set fixed_instances {sram_clock* slice_clock*}

# The functional constraints hold scan_en at 0, which hides the slews of its tree, so the tree's
# buffers keep the flavor that routing gave them.
set scan_enable_tree {}
foreach name [dict get [walk_scan_enable $block] buffers] {
  dict set scan_enable_tree $name 1
}
set cells {}
set insts {}
set movable {}
set first_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [higher_vt $master] eq ""} {
    continue
  }
  if {[lsearch -glob $fixed_masters [$master getName]] >= 0 || [lsearch -glob $fixed_instances [$inst getName]] >= 0
      || [dict exists $scan_enable_tree [$inst getName]]} {
    continue
  }
  set clock_cell 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  set cell [get_cells [$inst getName]]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clock_cell 1
    }
  }
  if {!$clock_cell} {
    set name [get_full_name $cell]
    lappend movable $name
    dict set cells $name $cell
    dict set insts $name $inst
    dict set first_master $name [$master getName]
  }
}
puts "power: [llength $movable] cells below R may change flavor"

# swaps in rounds
# Each round takes every cell at most one step up. Batches go from the largest slack at SS
# down and are timed again. On every path that then falls below its floor, the swapped cell with
# the least slack before the batch goes back, and after a few passes every swapped cell on it.
# A cell sent back keeps its flavor.
set batch_size 400
set rounds 3
set single_passes 8
set undo_passes 20
set refused {}
proc undo {name} {
  global batch refused
  set inst [dict get $::insts $name]
  $inst swapMaster [lindex [dict get $batch $name] 0]
  dict set refused $name [[$inst getMaster] getName]
  dict unset batch $name
}

proc settle {label} {
  global batch
  for {set pass 1} {$pass <= $::undo_passes} {incr pass} {
    set failing [failing_paths]
    if {![llength $failing]} {
      set failing [failing_shift_paths]
    }
    if {![llength $failing] && [limits_hold]} {
      return
    }
    set chosen {}
    set unexplained 0
    foreach end $failing {
      set members {}
      foreach name [path_cells $end] {
        if {[dict exists $batch $name]} {
          dict set members $name [lindex [dict get $batch $name] 1]
        }
      }
      if {![dict size $members]} {
        set unexplained 1
        break
      }
      set members [lsort -real -index 1 -stride 2 $members]
      if {$pass <= $::single_passes} {
        set members [lrange $members 0 1]
      }
      foreach {name slack} $members {
        dict set chosen $name 1
      }
    }
    # slews at the outputs of the batch, against the limit of the worst pin
    if {![llength $failing]} {
      set over [expr {(1 - $::slew_floor) * [sta::max_slew_check_limit]}]
      foreach name [dict keys $batch] {
        set nets [get_nets -quiet -of_objects [get_pins -of_objects [dict get $::cells $name] -filter "direction == output"]]
        foreach pin [expr {[llength $nets] ? [get_pins -of_objects $nets] : {}}] {
          if {[get_property $pin slew_max] > $over} {
            dict set chosen $name 1
          }
        }
      }
    }
    if {$unexplained || ![dict size $chosen]} {
      break
    }
    foreach name [dict keys $chosen] {
      undo $name
    }
  }
  puts "power: $label: [dict size $batch] swaps sent back whole, because what still fails after $pass passes is not traced to them"
  foreach name [dict keys $batch] {
    undo $name
  }
}

for {set round 1} {$round <= $rounds} {incr round} {
  set moved {}
  set round_swaps 0
  while 1 {
    set ranked {}
    foreach name $movable {
      if {[dict exists $moved $name]} {
        continue
      }
      set master [[dict get $insts $name] getMaster]
      if {[higher_vt $master] eq "" || [dict exists $refused $name] && [dict get $refused $name] eq [$master getName]} {
        continue
      }
      set slack [cell_slack $name]
      if {$slack > $setup_floor} {
        lappend ranked [list $name $slack]
      }
    }
    if {![llength $ranked]} {
      break
    }
    set batch {}
    foreach item [lrange [lsort -real -decreasing -index 1 [lsort -index 0 $ranked]] 0 [expr {$batch_size - 1}]] {
      lassign $item name slack
      set inst [dict get $insts $name]
      dict set batch $name [list [$inst getMaster] $slack]
      dict set moved $name 1
      $inst swapMaster [higher_vt [$inst getMaster]]
    }
    settle "round $round"
    incr round_swaps [dict size $batch]
  }
  puts "power: round $round swapped $round_swaps cells, [dict size $refused] refused so far"
  if {!$round_swaps} {
    break
  }
}

# port budgets follow the register arrivals of the new flavors
# A port path's slack moves with the mean arrival that its budget counts from, and no swap on the
# path explains that, so each path may now lose as much as the mean has moved.
read_layout_constraints $sdc 1
dict for {clock figures} [dict get [clock_arrivals] clocks] {
  set moved [expr {abs([lindex $figures 0] - [lindex [dict get $start_arrivals clocks $clock] 0])}]
  set tolerance [expr {max($tolerance, $moved)}]
}
puts [format "power: port budgets moved with the mean arrival by %.2f ps at most" $tolerance]
set batch {}
foreach name $movable {
  set inst [dict get $insts $name]
  if {[[$inst getMaster] getName] ne [dict get $first_master $name]} {
    dict set batch $name [list [$db findMaster [dict get $first_master $name]] [cell_slack $name]]
  }
}
settle "new port budgets"
set failing [concat [failing_paths] [failing_shift_paths]]
if {[llength $failing] || ![limits_hold]} {
  error "power: after the swaps [llength $failing] paths are below their floors, or slews or loads are past their limits"
}
set end_arrivals [clock_arrivals]
dict for {clock figures} [dict get $end_arrivals clocks] {
  # a lighter clock pin moves a register by a fraction of a ps, which must not fail the stage
  set allowed [expr {max([lindex [dict get $start_arrivals clocks $clock] 1], $port_clock_tolerance) + 1.0}]
  if {[lindex $figures 1] > $allowed} {
    error "power: after the swaps a port register of $clock is [format %.2f [lindex $figures 1]] ps from the mean arrival, beyond $allowed ps"
  }
}

# summary
set end_timing [timing_figures]
set end_limits [limit_figures]
set end_leakage {}
foreach scene $scenes {
  dict set end_leakage $scene [leakage $scene]
}
set steps {}
set registers {}
foreach name $movable {
  set from [dict get $first_master $name]
  set master [[dict get $insts $name] getMaster]
  if {$from ne [$master getName]} {
    regexp {_(SL|L)$} $from -> from_vt
    regexp {_(L|R)$} [$master getName] -> to_vt
    dict incr steps "$from_vt->$to_vt"
    dict incr registers "$from_vt->$to_vt" [$master isSequential]
  }
}
foreach step {SL->L SL->R L->R} {
  if {[dict exists $steps $step]} {
    puts "power: swapped $step [dict get $steps $step] cells, [dict get $registers $step] of them registers"
  }
}
report_figures before $start_timing $start_limits $start_arrivals $start_leakage
report_figures after $end_timing $end_limits $end_arrivals $end_leakage
set moved_most 0.0
dict for {name arrival} [dict get $start_arrivals registers] {
  if {[dict exists $end_arrivals registers $name]} {
    set moved_most [expr {max($moved_most, abs([dict get $end_arrivals registers $name] - $arrival))}]
  }
}
puts [format "power: register clock arrivals moved by %.2f ps at most" $moved_most]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_power -scene [lindex $scenes 0]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db $build_dir/5_power.odb
