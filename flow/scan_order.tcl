# scan chains by clock leaf
# Each chain keeps the flops, ports and direction that the stitch by location gave it, and only its
# order changes. The flops of a chain are grouped by the clock net at their CLK pin, the groups are
# taken in the order of their mean x along the chain's direction, and the flops of one group in x
# order, so that the chain crosses between leaves about once per leaf.
set block [ord::get_db_block]

proc scan_terminal {block name} {
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "scan_order: no instance $inst_name"
    }
    return [$inst findITerm $pin]
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_order: no port $name"
  }
  return $bterm
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc repeater_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# scan inputs and the tail reached from a net through buffers and inverters
# Gives the SI pins with the number of inversions on the way, and the inversions to the tail, or -1.
proc scan_loads {net tail} {
  set found {}
  set tail_parity -1
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending current parity]
    if {[lsearch -exact [$current getBTerms] $tail] >= 0} {
      set tail_parity $parity
    }
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      if {$term eq $tail} {
        set tail_parity $parity
        continue
      }
      set inst [$term getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[[$term getMTerm] getName] eq "SI"} {
          lappend found [list $term $parity]
        }
        continue
      }
      if {![is_repeater $inst]} {
        continue
      }
      set output [repeater_output $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        set inverting [string match INV* [[$inst getMaster] getName]]
        lappend pending [$output getNet] [expr {$parity ^ $inverting}]
      }
    }
  }
  return [list $found $tail_parity]
}

proc leaf_crossings {flops} {
  set crossings 0
  set previous ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings
    }
    set previous $leaf
  }
  return $crossings
}

# segments: name, clock, source, sink, direction
set segments {}
if {$level eq "scw_slice"} {
  for {set i 0} {$i < 4} {incr i} {
    lappend segments [list east$i core_clk "west_scan_in\[$i\]" "east_scan_out\[$i\]" east]
    lappend segments [list return$i core_clk "east_scan_ret_in\[$i\]" "west_scan_ret_out\[$i\]" west]
  }
} else {
  for {set i 0} {$i < 4} {incr i} {
    lappend segments [list back$i core_clk "u_slice0/west_scan_ret_out\[$i\]" "scan_out\[$i\]" west]
  }
  lappend segments [list fabric fabric_clk "scan_in\[4\]" "scan_out\[4\]" west]
}

# chains as stitched
# A port buffer stays at its port, so the chain starts at the input buffer's output and ends at the
# output buffer's input. Buffers that repair put on the links are dropped with the old links.
set chains {}
set on_chain [dict create]
foreach segment $segments {
  lassign $segment name clock source sink direction
  set head [[scan_terminal $block $source] getNet]
  if {$head eq "NULL"} {
    error "scan_order: $source is not connected"
  }
  set loads [$head getITerms]
  if {![string match */* $source] && [llength $loads] == 1 \
      && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set head [[repeater_output [[lindex $loads 0] getInst]] getNet]
  }
  set tail [scan_terminal $block $sink]
  set sink_net [$tail getNet]
  if {![string match */* $sink] && $sink_net ne "NULL"} {
    foreach term [$sink_net getITerms] {
      if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
        set tail [[$term getInst] findITerm A]
      }
    }
  }

  set flops {}
  set net $head
  while {1} {
    lassign [scan_loads $net $tail] found tail_parity
    if {[llength $found] == 0 && $tail_parity >= 0} {
      break
    }
    if {[llength $found] != 1} {
      error "scan_order: chain $name: net [$net getName] reaches [llength $found] scan inputs and no tail"
    }
    lassign [lindex $found 0] term parity
    set flop [$term getInst]
    if {$parity} {
      error "scan_order: chain $name: odd inversions into [$flop getName]/SI"
    }
    if {[dict exists $on_chain [$flop getName]]} {
      error "scan_order: chain $name: [$flop getName] is reached twice"
    }
    dict set on_chain [$flop getName] $name
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$tail_parity} {
    error "scan_order: chain $name: odd inversions into $sink"
  }
  lappend chains [list $name $clock $source $sink $direction $head $tail $flops]
}

# every scan flop on one chain, with the balance of the stitch
# spare flops stay off the chains until a revision uses one
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match "${spare_prefix}*" [$inst getName]]} {
    if {![dict exists $on_chain [$inst getName]]} {
      error "scan_order: [$inst getName] is on no chain"
    }
  }
}
foreach clock [lsort -unique [lmap chain $chains {lindex $chain 1}]] {
  set members [lsearch -all -inline -exact -index 1 $chains $clock]
  set count [tcl::mathop::+ {*}[lmap chain $members {llength [lindex $chain 7]}]]
  set bands [llength $members]
  for {set band 0} {$band < $bands} {incr band} {
    set expected [expr {(($band + 1) * $count) / $bands - ($band * $count) / $bands}]
    set chain [lindex $members $band]
    if {[llength [lindex $chain 7]] != $expected} {
      error "scan_order: chain [lindex $chain 0] holds [llength [lindex $chain 7]] flops, its band $expected"
    }
  }
}

foreach chain $chains {
  lassign $chain name clock source sink direction head tail flops
  set order [expr {$direction eq "east" ? "-increasing" : "-decreasing"}]

  # leaves along the direction, flops of a leaf in x order
  # Names sort first, so that equal places keep one order from run to run.
  set by_leaf [dict create]
  foreach item [lsort -index 0 [lmap flop $flops {list [$flop getName] $flop}]] {
    set flop [lindex $item 1]
    dict lappend by_leaf [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set leaves {}
  foreach leaf [lsort [dict keys $by_leaf]] {
    set members [dict get $by_leaf $leaf]
    set xs [lmap flop $members {lindex [$flop getLocation] 0}]
    lappend leaves [list $leaf [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs]}]]
  }
  set ordered {}
  foreach entry [lsort -real $order -index 1 $leaves] {
    set members [lmap flop [dict get $by_leaf [lindex $entry 0]] {list $flop [lindex [$flop getLocation] 0]}]
    foreach item [lsort -integer $order -index 1 $members] {
      lappend ordered [lindex $item 0]
    }
  }

  # Move a synchronizer's first stage off the chain end, where its unsettled value would reach a port.
  for {set last [expr {[llength $ordered] - 1}]} {$last > 0} {incr last -1} {
    if {![regexp $sync_first_stage_regexp [[lindex $ordered $last] getName]]} {
      break
    }
  }
  if {$last != [llength $ordered] - 1} {
    set moved [lindex $ordered $last]
    set ordered [lreplace $ordered $last $last]
    lappend ordered $moved
  }

  # links anew
  set old_nets [dict create]
  foreach flop $flops {
    set term [$flop findITerm SI]
    dict set old_nets [$term getNet] 1
    $term disconnect
  }
  dict set old_nets [$tail getNet] 1
  $tail disconnect
  set previous $head
  foreach flop $ordered {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail connect $previous

  # old link buffers and nets without loads
  set removed 0
  set pending [dict keys $old_nets]
  set destroyed [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $destroyed $net]} {
      continue
    }
    set driver ""
    set loaded [expr {[llength [$net getBTerms]] > 0}]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    if {$driver ne "" && ![is_repeater $driver]} {
      error "scan_order: chain $name leaves [$driver getName] driving nothing"
    }
    if {$driver ne ""} {
      foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend pending [$term getNet]
        }
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    dict set destroyed $net 1
    odb::dbNet_destroy $net
  }

  puts "scan_order: chain $name $source -> $sink with [llength $ordered] flops,\
    leaf crossings [leaf_crossings $flops] before and [leaf_crossings $ordered] after, $removed link buffers removed"
}
