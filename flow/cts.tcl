source flow/settings.tcl
source flow/read.tcl
source flow/clock_tree.tcl
read_db $build_dir/2_place.odb
set block [ord::get_db_block]

set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.func.sdc"}]
read_layout_constraints $sdc 0
source $platform_dir/setRC.tcl
# The platform's clock wire value is that of thin layers, and the tree is routed on M5 and above.
set_wire_rc -clock -layer $clock_wire_layer
if {$level eq "scw_top"} {
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set signal_layers $top_signal_layers
  set clock_layers $clock_layers_top
} else {
  set signal_layers $slice_signal_layers
  set clock_layers $clock_layers_slice
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* TAPCELL* DECAP* FILLER*}

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked apart from the
# registers that they talk to, so their pins join the register tree after it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_clock_masters} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match *clk [[$term getMTerm] getName]]} {
      continue
    }
    lappend sram_clocks [list $term [$net getName]]
    $term disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none

# late clock gates
# A gate is clocked a subtree's delay before its registers, so an enable that comes late, as
# one from a port does, misses its setup there. Such gates take the fastest gate cell, and the
# tree is built again so that the faster gates are balanced with the rest.
read_layout_constraints $sdc 1
estimate_parasitics -placement
set swapped 0
foreach inst [$block getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  if {[string is double -strict $slack] && $slack < 0} {
    $inst swapMaster [[ord::get_db] findMaster $late_gate_master]
    incr swapped
    puts "cts: clock gate [$inst getName] to $late_gate_master, enable slack [format %.1f $slack] ps"
  }
}
if {$swapped} {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none
}

# spare flops on the leaves
# Each group's spare flops join the leaf of the nearest chain flop of their clock on an ungated
# branch, so that a group's flops share one leaf and a revision that uses them never changes the
# tree. Where no such flop stands within reach, as among the slice's gated datapath, the long
# leaf wire would slow the leaf's clock edges, so the group keeps no flop.
proc ungated_clock {net} {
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

set spare_groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^(${spare_prefix}\\w+_g\\d+)_\\d+\$" [$inst getName] -> group] && [$inst findITerm CLK] ne "NULL"} {
    dict lappend spare_groups $group $inst
  }
}

set chain_flops {}
set leaf_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match "${spare_prefix}*" [$inst getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_clock [$leaf getName]]} {
    dict set leaf_clock [$leaf getName] [ungated_clock $leaf]
  }
  set clock [dict get $leaf_clock [$leaf getName]]
  if {$clock ne ""} {
    lappend chain_flops [list $leaf $clock {*}[$inst getLocation]]
  }
}

set dbu [$block getDbUnitsPerMicron]
set spare_flops_removed 0
set left {}
dict for {group flops} $spare_groups {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $flops]}]
  set y [expr {$sum_y / [llength $flops]}]
  regexp "^${spare_prefix}(\\w+)_g\\d+\$" $group -> kind
  set clock [spare_clock $kind]
  set leaf ""
  set nearest_distance 1e18
  foreach entry $chain_flops {
    lassign $entry leaf_net leaf_port flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$leaf_port eq $clock && $distance < $nearest_distance} {
      set leaf $leaf_net
      set nearest_distance $distance
    }
  }
  set distance_um [expr {$nearest_distance / double($dbu)}]
  if {$leaf eq "" || $distance_um > $spare_clock_reach} {
    foreach flop $flops {
      lappend left [[$flop findITerm CLK] getNet]
      set ties {}
      foreach term [$flop getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] isDoNotTouch]} {
          lappend ties [$term getNet]
          [$term getNet] setDoNotTouch 0
        }
      }
      $flop setDoNotTouch 0
      odb::dbInst_destroy $flop
      foreach tie [lsort -unique $ties] {
        $tie setDoNotTouch 1
      }
      incr spare_flops_removed
    }
    puts "cts: [llength $flops] spare flops of $group removed, the nearest ungated chain flop of $clock [format %.1f $distance_um] um away"
    continue
  }
  foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    lappend left [$clock_pin getNet]
    $flop setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $leaf
    $flop setDoNotTouch 1
  }
  puts "cts: [llength $flops] spare flops of $group on [$leaf getName], [format %.1f $distance_um] um from its nearest chain flop"
}

# The tree built leaf buffers for the spare flops too, and one that now drives nothing goes.
set emptied 0
foreach net [lsort -unique $left] {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "cts: $emptied tree buffers left without load by the spare flops removed"

source flow/scan_order.tcl

# tree walks
proc is_register_clock {term} {
  set master [[[$term getInst] getMaster] getName]
  return [expr {[[$term getMTerm] getName] eq "CLK" && ([string match {*DFF*} $master] || [string match {SDF*} $master])}]
}

# ungated buffers of a tree
# These are the tree's buffers reached from the root through buffers alone, so a copy of one
# carries the clock as the registers get it, with no clock gate on the way.
proc ungated_buffers {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set name [[$inst getMaster] getName]
      if {[string match {*INV*} $name]} {
        error "cts: inverter $name in the tree of [$root getName]; the SRAM clocks assume buffers"
      }
      if {[string match {BUF*} $name] && ![string match {sram_clock*} [$inst getName]] && [output_net $inst] ne ""} {
        lappend found $inst
        lappend pending [output_net $inst]
      }
    }
  }
  return $found
}

# SRAM clock pins on the register tree
# Each pin gets its own copy of a nearby tree buffer, fed from that buffer's input net and
# placed at the pin, so that it is clocked within a buffer's delay of the registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set sram_reach [expr {$sram_clock_reach * $dbu}]
set latencies {}
foreach pin [all_registers -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $late] && abs($late) < 1e6} {
    lappend latencies $late
  }
}
set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts "cts: mean register clock latency [format %.1f $target] ps"
foreach item $sram_clocks {
  lassign $item term root_name
  set root [$block findNet $root_name]
  lassign [term_xy $term] x y
  set best ""
  set best_cost 1e18
  foreach buffer [ungated_buffers $root] {
    set box [$buffer getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set output [signal_term $buffer output]
    set late [clock_arrival [$buffer getName]/[[$output getMTerm] getName]]
    set cost [expr {abs($late - $target) + ($distance > $sram_reach ? $distance / double($dbu) : 0)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $buffer
    }
  }
  $term connect [[signal_term $best input] getNet]
  set inst [$term getInst]
  set pin_name "[$inst getName]/[[$term getMTerm] getName]"
  set box [$inst getBBox]
  set outward [expr {2 * $x > [$box xMin] + [$box xMax] ? 1 : -1}]
  set place_x [expr {double($x) / $dbu + $outward * $sram_buffer_offset}]
  set place_y [expr {min(double($y) / $dbu, double([[$block getCoreArea] yMax]) / $dbu - 1.0)}]
  set copy [insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins $pin_name] \
    -location [list $place_x $place_y] -buffer_name sram_clock -net_name sram_clock]

  # The copy's input wire runs from its tree net to the pin, so a late copy is fed one level higher.
  for {set step 0} {$step < 4} {incr step} {
    estimate_parasitics -placement
    set late [clock_arrival $pin_name]
    set feed [[signal_term $copy input] getNet]
    set driver ""
    foreach other [$feed getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$late <= $target + $sram_clock_tolerance || $driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      break
    }
    [signal_term $copy input] disconnect
    [signal_term $copy input] connect [[signal_term $driver input] getNet]
  }
  puts "cts: $pin_name by a copy of [$best getName] ([[$best getMaster] getName]),\
    [format %.1f [clock_arrival $pin_name]] ps against [format %.1f $target] ps, $step levels up"
}

# slice clock pins against the top's registers
# The tree builder balances a slice's clock pin against the latest path of the slice's view, so
# the slice's registers, which sit near their own mean, came out about 55 ps before the top's.
# Each slice pin gets buffers until its mean register arrival, from the slice's own run, meets
# the top's within the tolerance.
if {$level eq "scw_top"} {
  set handle [open $slice_dir/clock_mean_SS.txt]
  set slice_mean [string trim [read $handle]]
  close $handle
  estimate_parasitics -placement
  lassign [register_mean $block core_clk] top_mean
  foreach inst [$block getInsts] {
    if {![regexp $slice_instances_regexp [$inst getName]]} {
      continue
    }
    set pin_name [$inst getName]/core_clk
    set added 0
    while {$added < $slice_clock_buffers_max} {
      set early [expr {$top_mean - [clock_arrival $pin_name] - $slice_mean}]
      if {$early <= $slice_clock_tolerance} {
        break
      }
      lassign [term_xy [$inst findITerm core_clk]] x y
      insert_buffer -buffer_cell $slice_clock_buffer -load_pins [get_pins $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2.0}]] \
        -buffer_name slice_clock -net_name slice_clock
      incr added
      estimate_parasitics -placement
    }
    puts "cts: $pin_name with $added buffers, slice registers [format %.1f [expr {[clock_arrival $pin_name] + $slice_mean}]] ps against the top's [format %.1f $top_mean] ps"
  }
}

# trunk rule at the top
# Nets of the tree that drive no register get double width and spacing, which keeps the
# long spine wires fast and clear of their neighbours.
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || [is_register_clock $term]} {
        continue
      }
      if {![regexp {^(BUF|CKINV|INV|ICG)} [[[$term getInst] getMaster] getName]]} {
        continue
      }
      foreach other [[$term getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return $nets
}

if {$level eq "scw_top"} {
  create_ndr -name $clock_ndr -width *2 -spacing *2
  set ruled 0
  foreach clock_port {core_clk fabric_clk} {
    foreach net [tree_nets [$block findNet $clock_port]] {
      set drives_register 0
      foreach term [$net getITerms] {
        if {![$term isOutputSignal] && ([is_register_clock $term] || [[[$term getInst] getMaster] getName] in $sram_clock_masters)} {
          set drives_register 1
          break
        }
      }
      if {!$drives_register} {
        assign_ndr -ndr $clock_ndr -net [$net getName]
        incr ruled
      }
    }
  }
  puts "cts: $ruled trunk nets under $clock_ndr"
}

# port budgets at the mean arrival of the tree
read_layout_constraints $sdc 1
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# repair at the slow and fast corners
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
with_scan_enable_free {
  repair_hold $estimate_hold_margin
}
detailed_placement
check_placement -verbose

# Repair again, because legalization moves the new buffers.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
with_scan_enable_free {
  repair_hold $estimate_hold_margin
}
detailed_placement
check_placement -verbose
global_connect

# scan enable tree
# Every scan flop and clock gate takes scan_en, so the port must reach them through a tree of buffers.
set scan_enable [walk_scan_enable $block]
puts "cts: scan_en reaches [dict get $scan_enable sinks] pins through [llength [dict get $scan_enable buffers]] buffers,\
  largest fanout [dict get $scan_enable widest]"

# clock tree timing
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_clock_min_period
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
foreach scene $corners {
  puts "cts: $scene setup [format %.1f [worst_slack -max -scene $scene]] hold [format %.1f [worst_slack -min -scene $scene]]"
}
with_scan_enable_free {
  foreach scene $corners {
    puts "cts: $scene hold with scan_en free [format %.1f [worst_slack -min -scene $scene]]"
  }
}
report_wns
report_tns
report_worst_slack -min
report_design_area

write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def
