# scan chains by location
# Each segment takes one horizontal band of equal flop count and crosses it once, in its own direction.
set block [ord::get_db_block]

proc terminal {block name} {
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "scan_stitch: no instance $inst_name"
    }
    return [$inst findITerm $pin]
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

proc net_of {block term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# clock port of a flop
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# segments: name, clock, source, sink, direction
set segments {}
if {$level eq "scw_slice"} {
  for {set i 0} {$i < 4} {incr i} {
    lappend segments [list east$i core_clk "west_scan_in\[$i\]" "east_scan_out\[$i\]" east]
    lappend segments [list return$i core_clk "east_scan_ret_in\[$i\]" "west_scan_ret_out\[$i\]" west]
  }
} else {
  # The top's flops join each core chain after the slices, so that the slices' scan inputs stay
  # wired to the scan input pins as in the RTL, and equivalence can compare them.
  for {set i 0} {$i < 4} {incr i} {
    lappend segments [list back$i core_clk "u_slice0/west_scan_ret_out\[$i\]" "scan_out\[$i\]" west]
  }
  lappend segments [list fabric fabric_clk "scan_in\[4\]" "scan_out\[4\]" west]
}

# scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan_stitch: no clock port found for [$inst getName]"
    }
    dict lappend flops $root $inst
  }
}

foreach clock [dict keys $flops] {
  set members {}
  foreach segment $segments {
    if {[lindex $segment 1] eq $clock} {
      lappend members $segment
    }
  }
  if {[llength $members] == 0} {
    error "scan_stitch: flops on $clock but no chain for it"
  }

  # equal bands by height
  set by_height [lsort -real -index 1 [lmap inst [dict get $flops $clock] {
    list $inst [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }]]
  set count [llength $by_height]
  set bands [llength $members]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {($band * $count) / $bands}]
    set last [expr {(($band + 1) * $count) / $bands - 1}]
    set members_band [lrange $by_height $first $last]
    lassign [lindex $members $band] name _ source sink direction
    if {$direction eq "east"} {
      set ordered [lsort -integer -increasing -index 2 $members_band]
    } else {
      set ordered [lsort -integer -decreasing -index 2 $members_band]
    }

    # Move a synchronizer's first stage off the chain end, where its unsettled value would reach a port.
    for {set last [expr {[llength $ordered] - 1}]} {$last > 0} {incr last -1} {
      if {![regexp $sync_first_stage_regexp [[lindex $ordered $last 0] getName]]} {
        break
      }
    }
    set tail_index [expr {[llength $ordered] - 1}]
    if {$last != $tail_index} {
      set moved [lindex $ordered $last]
      set ordered [lreplace $ordered $last $last]
      lappend ordered $moved
    }

    set previous [net_of $block [terminal $block $source] scan_${name}_in]
    set index 0
    foreach entry $ordered {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set previous [net_of $block [$flop findITerm QN] scan_${name}_$index]
      incr index
    }

    # sink off its tie or source
    set sink_term [terminal $block $sink]
    set old [$sink_term getNet]
    if {$old ne "NULL"} {
      $sink_term disconnect
    }
    $sink_term connect $previous
    if {$old ne "NULL"} {
      set loads 0
      foreach term [$old getITerms] {
        if {[$term isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$old getBTerms]]
      if {$loads == 0} {
        foreach term [$old getITerms] {
          set tie [$term getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
          }
        }
        odb::dbNet_destroy $old
      }
    }
    puts "scan_stitch: chain $name $source -> $sink with [llength $ordered] flops"
  }
}
