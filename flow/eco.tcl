# metal-only edits of a routed database for the revisions
# Every gate of a revision is a spare of the base, wired where it stands. New nets take the
# revision's prefix, and a gate's output net adds _y to its name. Every net whose pins change is
# kept in a list, and only those nets lose their wires before the incremental route.
set eco_prefix $::env(ECO)
# the top's functional constraints, a speed grade's where SDC names them
set ::eco_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/scw_top.func.sdc"}]
set start_db $::env(START_DB)
set ::eco_gates {}
set ::eco_touched_nets {}
set ::eco_scan_previous ""
set ::eco_used_spares {}
# rounds of the hold repair, each one more spare delay cell in front of every end still short
set ::eco_hold_rounds 4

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
# The base's fill stays, because a revision changes metal only. Hold is timed on the start's
# extracted wires first, so that the revision is held to the base's own hold where that is under
# the margin.
proc eco_start {} {
  set_routing_layers -signal $::top_signal_layers -clock $::clock_layers_top
  set_global_routing_layer_adjustment $::top_signal_layers $::route_adjustment
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  read_layout_constraints $::eco_sdc 1
  with_scan_enable_free {
    set ::base_hold [worst_slack -min]
  }
  puts "$::eco_prefix: start hold [format %.1f $::base_hold] ps with scan_en free"
  global_route -start_incremental
}

# spares by function
# A function is the cell name without drive and flavor. Buffers and delay cells serve each other.
proc function_of {master_name} {
  if {![regexp {^([A-Z]+[0-9]*?)(x|xp)[0-9]} $master_name -> function]} {
    error "$::eco_prefix: no function in the cell name $master_name"
  }
  return [expr {[regexp {^(BUF|HB[0-9])$} $function] ? "BUF" : $function}]
}

proc is_spare {inst} {
  return [expr {[string match "${::spare_prefix}*" [$inst getName]] && ![string match "${::spare_prefix}tie*" [$inst getName]]}]
}

# a spare is free while every input is on a spare tie and its output drives nothing
proc is_free {inst} {
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] && ![$term isOutputSignal] || [[$term getMTerm] getName] eq "CLK"} {
      continue
    }
    set net [$term getNet]
    if {[$term isOutputSignal] && $net ne "NULL"
        || [$term isInputSignal] && ($net eq "NULL" || ![string match "${::spare_prefix}tie_net*" [$net getName]])} {
      return 0
    }
  }
  return 1
}

proc free_spares {function} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst] && [function_of [[$inst getMaster] getName]] eq $function && [is_free $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc flavor_of {master_name} {
  regexp {_(R|L|SL)$} $master_name -> flavor
  return $flavor
}

proc distance_um {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {double(abs($inst_x - $x) + abs($inst_y - $y)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A spare of another flavor than the one asked for counts as farther by a fixed penalty, so that
# a gate on a late net takes a fast spare from the group beside it.
proc nearest_spare {function flavor x y {pattern *}} {
  set best ""
  set best_cost 1e18
  set best_distance 0
  foreach inst [free_spares $function] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set distance [distance_um $inst $x $y]
    set cost [expr {$distance + ([flavor_of [[$inst getMaster] getName]] eq $flavor ? 0 : $::spare_flavor_penalty)}]
    if {$cost < $best_cost || $cost == $best_cost && [$inst getName] < [$best getName]} {
      set best $inst
      set best_cost $cost
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "$::eco_prefix: no free spare of function $function"
  }
  if {$best_distance > $::spare_reach} {
    error "$::eco_prefix: the nearest free spare of function $function, [$best getName], is [format %.1f $best_distance] um away, beyond the reach of $::spare_reach um"
  }
  return [list $best $best_distance]
}

# a spare's pins taken off its tie and its floating output
proc claim_spare {inst} {
  lappend ::eco_used_spares $inst
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term isInputSignal] && [string match "${::spare_prefix}tie_net*" [$net getName]]} {
      $net setDoNotTouch 0
      $term disconnect
      touch_net $net
    }
  }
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
# The gate is only noted here, and takes a spare of its function when every gate is known.
proc eco_gate {master_name name pins {output Y}} {
  set out [eco_net ${name}_y]
  lappend ::eco_gates [list $master_name $name $pins $output $out]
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
  touch_net $out
  lappend ::eco_gates [list $master_name $name $pins Y $out]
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
# A revision's flops are spare flops of one ungated leaf of their clock. They join a top chain after the core-domain
# flop of that leaf nearest them whose successor is on the same leaf, and take its scan enable, so
# that the chain keeps its order by leaf. The chains invert at every flop, and an even number of
# new flops keeps each chain's polarity.
proc clock_port {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc spare_flops {count clock x y} {
  set leaves [dict create]
  foreach inst [free_spares SDFH] {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne "NULL" && [clock_port $leaf] eq $clock} {
      dict lappend leaves [$leaf getName] $inst
    }
  }
  set best ""
  set best_distance 1e18
  dict for {leaf flops} $leaves {
    if {[llength $flops] < $count} {
      continue
    }
    set flops [lsort -real -index 1 [lmap inst $flops {list $inst [distance_um $inst $x $y]}]]
    set distance [lindex $flops [expr {$count - 1}] 1]
    if {$distance < $best_distance} {
      set best [lmap item [lrange $flops 0 [expr {$count - 1}]] {lindex $item 0}]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "$::eco_prefix: no ungated leaf of $clock holds $count free spare flops"
  }
  puts "$::eco_prefix: spare flops [join [lmap inst $best {$inst getName}]] on [[[[lindex $best 0] findITerm CLK] getNet] getName], the farthest [format %.1f $best_distance] um away"
  return $best
}

# the chain's link after a flop's output: the next flop's SI pin on the net, or, with buffered=1,
# the SI pin at the end of a string of buffers from it (the shift paths' hold buffers); gives the
# net that the new flops take first, the SI pin that then takes their last output, and the next
# flop, or nothing
proc scan_successor {out buffered} {
  foreach iterm [$out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $out $iterm [$iterm getInst]]
    }
  }
  if {!$buffered} {
    return {}
  }
  foreach iterm [$out getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
      set loads {}
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          lappend loads $term
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set load [lindex $loads 0]
      if {[[$load getMTerm] getName] eq "SI"} {
        return [list $net $load [$load getInst]]
      }
      if {[[$load getMTerm] getName] ne "A" || ![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
        break
      }
      set net [[[$load getInst] findITerm Y] getNet]
    }
  }
  return {}
}

# The anchor is the flop whose successor's SI pin is on its own net. On a leaf where every link
# passes through hold buffers, the new flops go after the buffers, which keep the link into them,
# and the hold repair then mends the link out of them.
proc scan_anchor {block flops} {
  set leaf [[[lindex $flops 0] findITerm CLK] getNet]
  lassign [[lindex $flops 0] getLocation] x y
  set best ""
  foreach buffered {0 1} {
    set best_distance 1e18
    foreach term [$leaf getITerms] {
      set inst [$term getInst]
      if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} {
        continue
      }
      lassign [scan_successor [[$inst findITerm QN] getNet] $buffered] previous successor next
      if {$successor eq "" || [[$next findITerm CLK] getNet] ne $leaf} {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$distance < $best_distance} {
        set best [list $previous $successor $leaf [[$inst findITerm SE] getNet] [$inst getName]]
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "$::eco_prefix: no scan flop on [$leaf getName] with a successor on that leaf"
  }
  set ::eco_scan_previous [lindex $best 0]
  puts "$::eco_prefix: new flops join the chain after [lindex $best 4] on [$leaf getName][expr {$buffered ? ", after its hold buffers" : ""}]"
  return $best
}

# a spare flop put to use; gives its output net and its data input net
proc eco_flop {name inst scan} {
  claim_spare $inst
  connect_inputs $inst [list SE [lindex $scan 3] SI $::eco_scan_previous]
  set out [eco_net "${name}_qn"]
  [$inst findITerm QN] connect $out
  set data [eco_net "${name}_d"]
  [$inst findITerm D] connect $data
  set ::eco_scan_previous $out
  puts "$::eco_prefix: [$inst getName] holds $name"
  return [list $out $data]
}

proc close_scan {scan} {
  set successor [lindex $scan 1]
  touch_net [$successor getNet]
  $successor disconnect
  $successor connect $::eco_scan_previous
}

# spares for the noted gates
# A gate takes the nearest free spare of its function to the pins of the nets that it reads (their
# drivers alone where a net is wide) and the loads of the net that it drives. Gates whose neighbours are all still unplaced wait for a
# later pass.
proc placed_at {inst} {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  return [list [$inst getLocation]]
}

proc net_points {net role} {
  set points {}
  set whole [expr {$role eq "read" && [llength [$net getITerms]] <= 30}]
  foreach term [$net getITerms] {
    if {$whole || $role eq "read" && [$term isOutputSignal] || $role eq "drive" && [$term isInputSignal]} {
      lappend points {*}[placed_at [$term getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {$whole || $role eq "read" && [$bterm getIoType] eq "INPUT" || $role eq "drive" && [$bterm getIoType] eq "OUTPUT"} {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  return $points
}

proc map_to_spares {} {
  set waiting $::eco_gates
  while {[llength $waiting]} {
    set still {}
    foreach gate $waiting {
      lassign $gate master_name name pins output out
      set points {}
      foreach net [dict values $pins] {
        lappend points {*}[net_points $net read]
      }
      lappend points {*}[net_points $out drive]
      if {![llength $points]} {
        lappend still $gate
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      lassign [nearest_spare [function_of $master_name] [flavor_of $master_name] $x $y] spare distance
      claim_spare $spare
      connect_inputs $spare $pins
      [$spare findITerm $output] connect $out
      puts "$::eco_prefix: [$spare getName] ([[$spare getMaster] getName]) is $name, [format %.1f $distance] um from its pins"
    }
    if {[llength $still] == [llength $waiting]} {
      error "$::eco_prefix: [join [lmap gate $still {lindex $gate 1}]] have no placed neighbour"
    }
    set waiting $still
  }
}

proc eco_report {label} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts "$::eco_prefix: $label $name setup [format %.1f [worst_slack -max -scene $name]] hold [format %.1f [worst_slack -min -scene $name]]"
  }
}

# the touched nets lose their wires and are routed again
proc route_touched {} {
  foreach net $::eco_touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $::build_dir/eco_drc.rpt -verbose 1
}

# hold on extracted wires
# The revision is timed at both corners on its extracted wires with scan_en free. Every end whose
# hold falls under the base's routed margin, or under the start's own hold if that is lower, gets
# the nearest free spare delay cell in front of its pin where its setup allows, and the router
# mends the split nets.
proc hold_ends {target} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $target] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend ends [get_full_name $pin]
    }
  }
  return [lsort -unique $ends]
}

proc eco_hold {block} {
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  read_layout_constraints $::eco_sdc 1
  eco_report "routed"
  set target [expr {min($::hold_margin, $::base_hold)}]
  with_scan_enable_free {
    eco_report "routed, scan_en free,"
    set ends [expr {[worst_slack -min] < $target ? [hold_ends $target] : {}}]
  }
  if {![llength $ends]} {
    puts "$::eco_prefix: hold holds [format %.1f $target] ps, no repair"
    return
  }

  # A delay cell and its wire cost one end 63 ps of setup, and a buffer 18 um away cost another 74 ps,
  # so only an end with the setup to spare takes a delay cell. An end that a new flop of the
  # fabric clock reaches may need more than one, since that clock's hold uncertainty is 75 ps:
  # each round puts one more in front of every end still under the target.
  set index 0
  for {set round 1} {[llength $ends] && $round <= $::eco_hold_rounds} {incr round} {
    global_route -start_incremental
    set delayed_ends 0
    foreach end $ends {
      set setup [get_property [get_pins $end] slack_max]
      if {$setup <= $::eco_delay_setup_min} {
        puts "$::eco_prefix: $end left as it is, setup [format %.1f $setup] ps"
        continue
      }
      set inst [$block findInst [file dirname $end]]
      set term [$inst findITerm [file tail $end]]
      set net [$term getNet]
      lassign [$inst getLocation] x y
      # a delay cell, or a buffer where no delay cell is in reach
      if {[catch {nearest_spare BUF R $x $y HB*} found]} {
        set found [nearest_spare BUF R $x $y BUF*]
      }
      lassign $found spare distance
      claim_spare $spare
      $term disconnect
      touch_net $net
      connect_inputs $spare [list A $net]
      set delayed [eco_net ${::eco_prefix}_hold${index}_y]
      [$spare findITerm Y] connect $delayed
      $term connect $delayed
      puts "$::eco_prefix: [$spare getName] ([[$spare getMaster] getName]) delays $end, [format %.1f $distance] um from it, setup [format %.1f $setup] ps"
      incr index
      incr delayed_ends
    }
    puts "$::eco_prefix: round $round, [llength $ends] ends under [format %.1f $target] ps, $delayed_ends of them behind a spare delay cell"
    route_touched
    extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
    read_layout_constraints $::eco_sdc 1
    eco_report "routed after hold repair,"
    with_scan_enable_free {
      eco_report "routed after hold repair, scan_en free,"
      set ends [expr {$delayed_ends && [worst_slack -min] < $target ? [hold_ends $target] : {}}]
    }
  }
  with_scan_enable_free {
    if {[worst_slack -min] < 0} {
      error "$::eco_prefix: hold still fails by [format %.1f [worst_slack -min]] ps after the spares' repair"
    }
  }
}

# end of an edit round: spares for the gates, route what changed, and write the revision's database
proc eco_finish {} {
  set block [ord::get_db_block]
  set build_dir $::build_dir
  map_to_spares
  puts "$::eco_prefix: [llength [lsort -unique $::eco_used_spares]] spares used, [llength $::eco_touched_nets] nets touched"
  route_touched
  eco_hold $block
  detailed_route -check_only

  check_placement -verbose
  write_db $build_dir/6_final.odb
  write_def $build_dir/6_final.def
  write_verilog $build_dir/6_final.v

  read_layout_constraints $::eco_sdc 1
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  foreach spef_corner {SS TT FF} {
    write_spef $build_dir/6_final_$spef_corner.spef
  }
  read_layout_constraints $::eco_sdc 1
  eco_report "final"
  set used [lmap inst [lsort -unique $::eco_used_spares] {$inst getName}]
  puts "$::eco_prefix: spares used: [join $used]"
  set used_file [open $build_dir/spares_used.txt w]
  puts $used_file [join $used "\n"]
  close $used_file
  puts "$::eco_prefix: nets rerouted: [llength $::eco_touched_nets]"
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}
