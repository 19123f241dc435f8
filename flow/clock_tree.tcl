# tree walks
proc signal_term {inst direction} {
  foreach term [$inst getITerms] {
    if {$direction eq "output" && [$term isOutputSignal] || $direction eq "input" && [$term isInputSignal]} {
      return $term
    }
  }
  return ""
}

proc output_net {inst} {
  set term [signal_term $inst output]
  return [expr {$term eq "" || [$term getNet] eq "NULL" ? "" : [$term getNet]}]
}

proc term_xy {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  return [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : 1e9}]
}

# port registers near the mean arrival
# Port budgets count from the mean register arrival, and a register that talks to a port must be
# clocked within 5% of the period of it. Routed clock wires leave some branches late that the
# estimates had balanced, so on extracted wires each late port register's clock path is walked up
# to the root, and the buffers on it whose output slew shows a weak drive are sized up one step.
proc port_registers {block free_ports} {
  set data_ports {}
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $free_ports} {
      lappend data_ports $port
    }
  }
  set pins [concat \
    [get_fanout -from [get_ports -quiet -filter "direction == input" $data_ports] -endpoints_only -flat] \
    [get_fanin -to [get_ports -quiet -filter "direction == output" $data_ports] -startpoints_only -flat]]
  set found {}
  foreach pin $pins {
    if {![get_property $pin is_port]} {
      set inst [$block findInst [file dirname [get_full_name $pin]]]
      if {$inst ne "NULL" && [regexp {DFF|SDF} [[$inst getMaster] getName]]} {
        dict set found [$inst getName] $inst
      }
    }
  }
  return $found
}

# mean late arrival at the flip-flops of one clock
proc register_mean {block clock} {
  set latencies {}
  set names {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [file dirname [get_full_name $pin]]]
    if {$inst eq "NULL" || ![regexp {DFF|SDF} [[$inst getMaster] getName]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $late] && abs($late) < 1e6} {
      lappend latencies $late
      lappend names [$inst getName]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] $names]
}

proc mean_arrivals {block} {
  set means {}
  foreach clock [all_clocks] {
    lassign [register_mean $block $clock] mean names
    foreach name $names {
      dict set means $name $mean
    }
  }
  return $means
}

proc speed_late_branches {block free_ports tolerance ladder slew_limit} {
  set registers [port_registers $block $free_ports]
  set means [mean_arrivals $block]
  set sized {}
  set late_count 0
  foreach {name inst} $registers {
    if {![dict exists $means $name]} {
      continue
    }
    set mean [dict get $means $name]
    if {[clock_arrival $name/CLK] <= $mean + $tolerance} {
      continue
    }
    incr late_count
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
        break
      }
      set buffer [$driver getName]
      set output [signal_term $driver output]
      set step [lsearch -exact $ladder [[$driver getMaster] getName]]
      set slew [get_property [get_pins $buffer/[[$output getMTerm] getName]] slew_max]
      if {![dict exists $sized $buffer] && $step >= 0 && $step < [llength $ladder] - 1 && $slew > $slew_limit} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
        dict set sized $buffer 1
      }
      set net [[signal_term $driver input] getNet]
    }
  }
  puts "clock: [dict size $registers] port registers, $late_count late, [dict size $sized] tree buffers sized up"
  return [dict size $sized]
}

# scan enable tree
# The buffers and inverters that carry scan_en from its port (their names), the pins that the tree
# reaches, and the largest fanout of any of its nets.
proc walk_scan_enable {block} {
  set buffers {}
  set sinks 0
  set widest 0
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set fanout 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      incr fanout
      set inst [$term getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        set out [output_net $inst]
        if {$out ne ""} {
          lappend pending $out
        }
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  return [dict create buffers $buffers sinks $sinks widest $widest]
}
