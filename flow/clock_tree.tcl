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
# clocked within 5% of the period of it. Where such a register sits on a late branch, its clock
# pin is moved up to the input net of its tree buffer, one level at a time. Repair changes the
# tree too, so this runs again after each repair.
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

proc hang_late_port_registers {block free_ports tolerance estimate} {
  if {$estimate ne ""} {
    estimate_parasitics $estimate
  }
  set registers [port_registers $block $free_ports]
  set means [mean_arrivals $block]
  set moved 0
  set late_left 0
  foreach {name inst} $registers {
    if {![dict exists $means $name]} {
      continue
    }
    set mean [dict get $means $name]
    set term [$inst findITerm CLK]
    set late [clock_arrival $name/CLK]
    for {set step 0} {$step < 2 && $late > $mean + $tolerance} {incr step} {
      set driver ""
      foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
        break
      }
      # the buffer's input arrival stands for the pin's new one, and no move may overshoot the mean
      set input [signal_term $driver input]
      set up [clock_arrival [$driver getName]/[[$input getMTerm] getName]]
      if {$up < $mean - $tolerance} {
        break
      }
      $term disconnect
      $term connect [$input getNet]
      incr moved
      if {$estimate ne ""} {
        estimate_parasitics $estimate
        set late [clock_arrival $name/CLK]
      } else {
        set late $up
      }
    }
    if {$late > $mean + $tolerance} {
      incr late_left
      puts "clock: port register $name still at [format %.1f $late] ps against [format %.1f $mean] ps"
    }
  }
  puts "clock: [dict size $registers] port registers, $moved clock pins moved up the tree, $late_left still late"
  return $moved
}

